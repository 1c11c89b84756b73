  localparam int ANCHORS = 256;
  localparam int ENTRIES = 16;
  localparam int STATE_WORDS = ANCHORS * ENTRIES;
  localparam int STREAM_CYCLES = 1024;
  localparam int FIRST_PAIR_EDGE = 8;
  localparam int STREAM_RUN_EDGES = 1032;
  localparam int MAX_ERRORS = 20;

  // minimum reset length: four cycles of the slower clock
  localparam real RESET_MIN_NS = 160.0;
  localparam real TEST_RESET_MIN_NS = 200.0;

  logic          clk_core;
  logic          clk_ring;
  logic          rst_core_n;
  logic          rst_ring_n;
  logic [1023:0] pd_coef_data;
  logic          pd_coef_valid;
  logic          pd_sym_strobe;
  logic [63:0]   bc_err_data;
  logic          bc_err_valid;
  logic          bc_err_last;
  logic          bc_err_ready;
  logic [15:0]   ring_in_data;
  logic          ring_in_valid;
  logic          ring_in_sop;
  logic [15:0]   ring_out_data;
  logic          ring_out_valid;
  logic          ring_out_sop;
  logic          scan_en;
  logic          test_mode;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  real    core_ns;
  real    ring_ns;
  real    ring_phase_ns;
  longint cycle;
  longint ring_cycle;
  int     errors;
  longint watchdog_ns;
  string  test_name;
  int     seed;
  int     frame_cycles;

  // figures
  int  figure_stream_cycles;
  int  figure_first_pair;
  int  figure_anchor_update;
  int  figure_pass_fill;
  int  passes_fitted;
  bit  figures_wanted;

  // reset history, in core edges
  longint core_release_edge;
  int     core_resets;

  initial begin
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    watchdog_ns = 2_000_000;
    figure_stream_cycles = 0;
    figure_first_pair = 0;
    figure_anchor_update = 0;
    figure_pass_fill = 0;
    passes_fitted = 0;
    figures_wanted = 1'b0;
    core_release_edge = 0;
    core_resets = 0;
  end

  // frame length F = ceil(16 / LANES): 16 for the delivered top at one lane, 8 at two, 6 at three
  initial begin
    frame_cycles = 16;
    void'($value$plusargs("frame_cycles=%d", frame_cycles));
  end

  // a pass with its four reports, in core cycles
  function automatic int pass_cycles();
    return ANCHORS * frame_cycles + 600;
  endfunction

  // from the last error read to the last commit: four slots in flight and one held frame
  function automatic int drain_cycles();
    return 5 * frame_cycles + 16;
  endfunction

  function automatic void set_watchdog(input longint cycles);
    watchdog_ns = longint'(real'(cycles) * core_ns);
  endfunction

  // clocks
  initial begin
    clk_core = 1'b0;
    // +core_ns sets the test modes' period ahead of the functional one
    if (!$value$plusargs("core_ns=%f", core_ns))
      if (!$value$plusargs("period_ns=%f", core_ns)) core_ns = 12.0;
    forever #(core_ns / 2.0) clk_core = ~clk_core;
  end

  // the ring clock starts at a phase that is no multiple of the core period
  initial begin
    clk_ring = 1'b0;
    ring_phase_ns = 7.3;
    if (!$value$plusargs("ring_ns=%f", ring_ns)) ring_ns = 40.0;
    #(ring_phase_ns);
    forever #(ring_ns / 2.0) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  // verdict
  function automatic void fail(input string text);
    errors = errors + 1;
    $display("ERROR at %0t ps, core edge %0d: %s", $time, cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  task automatic finish_bench();
    if (figures_wanted) begin
      $display("FIGURE stream_cycles %0d", figure_stream_cycles);
      $display("FIGURE first_pair_cycles %0d", figure_first_pair);
      if (passes_fitted > 0) begin
        $display("FIGURE anchor_update_cycles %0d", figure_anchor_update);
        $display("FIGURE pass_fill_cycles %0d", figure_pass_fill);
      end
    end
    $display("%0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    forever begin
      #10000;
      if ($time > watchdog_ns) begin
        $display("ERROR: watchdog expired after %0d ns in test %s", watchdog_ns, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  int unsigned random_state;

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // resets, asserted between edges and held for the given time
  task automatic core_reset_pulse(input real length_ns);
    rst_core_n = 1'b0;
    core_reset_started();
    #(length_ns);
    rst_core_n = 1'b1;
    core_release_edge = cycle;
  endtask

  task automatic ring_reset_pulse(input real length_ns);
    rst_ring_n = 1'b0;
    ring_reset_started();
    #(length_ns);
    rst_ring_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input real length_ns);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_reset_started();
    ring_reset_started();
    #(length_ns);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    core_release_edge = cycle;
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    pd_sym_strobe = 1'b0;
    bc_err_valid = 1'b0;
    bc_err_last = 1'b0;
    bc_err_data = 64'h0;
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = 16'h0;
    core_reset_started();
    ring_reset_started();
    #(400.0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    core_release_edge = cycle;
    wait_cycles(8);
  endtask
