  localparam int MAX_PROGRAM_LINES = 4096;
  localparam int MAX_PROGRAMS = 32;
  localparam int SYMBOL_CYCLES = 1733;
  localparam int PASS_WAIT = 20000;

  logic [55:0] program_mem [MAX_PROGRAM_LINES];
  int          program_start [MAX_PROGRAMS];
  int          programs;
  bit          symbols_on;
  bit          symbol_clock_busy;

  initial begin
    programs = 0;
    symbols_on = 1'b0;
    symbol_clock_busy = 1'b0;
  end

  function automatic void index_programs();
    int p;
    p = 0;
    programs = 0;
    program_start[0] = 0;
    while (p < MAX_PROGRAM_LINES && program_mem[p][55:48] != 8'hFF) begin
      if (program_mem[p][55:48] == 8'h00) begin
        programs = programs + 1;
        program_start[programs] = p + 1;
      end
      p = p + 1;
    end
  endfunction

  task automatic load_case(input string name);
    $readmemh({"tests/cases/", name, "_program.hex"}, program_mem);
    $readmemh({"tests/cases/", name, "_reports.hex"}, beat_mem);
    $readmemh({"tests/cases/", name, "_states.hex"}, state_mem);
    state_count = int'(state_mem[0]);
    index_programs();
    index_records();
    note($sformatf("case %s: %0d programs, %0d report records, %0d anchor states", name, programs, records, state_count));
    if (state_count < 1 || state_count > MAX_STATES) fail($sformatf("case %s holds %0d states", name, state_count));
  endtask

  // ring programs of the generator: 01 write, 02 read and compare, 04 mask for the reads that follow
  task automatic run_program(input int index);
    int p;
    logic [31:0] mask;
    logic [7:0] op;
    if (index >= programs) begin
      fail($sformatf("program %0d does not exist", index));
      return;
    end
    mask = 32'hFFFF_FFFF;
    p = program_start[index];
    op = program_mem[p][55:48];
    while (op != 8'h00 && op != 8'hFF) begin
      case (op)
        8'h01: ring_write(program_mem[p][47:32], program_mem[p][31:0]);
        8'h02: ring_check(program_mem[p][47:32], mask, program_mem[p][31:0]);
        8'h04: mask = program_mem[p][31:0];
        default: fail($sformatf("program %0d has op %02h", index, op));
      endcase
      p = p + 1;
      op = program_mem[p][55:48];
    end
  endtask

  // symbol strobes at a fixed spacing until stopped
  task automatic symbol_clock(input int period);
    longint next;
    symbol_clock_busy = 1'b1;
    next = cycle + 8;
    while (symbols_on) begin
      strobe_at(next);
      next = next + period;
    end
    symbol_clock_busy = 1'b0;
  endtask

  task automatic start_symbols(input int period);
    symbols_on = 1'b1;
    fork
      symbol_clock(period);
    join_none
    #1;
  endtask

  task automatic stop_symbols();
    symbols_on = 1'b0;
    while (symbol_clock_busy) @(posedge clk_core);
    wait_stream_idle();
  endtask

  task automatic wait_streams(input int count);
    int target;
    int waited;
    target = streams_checked + count;
    waited = 0;
    while (streams_checked < target && waited < 4 * SYMBOL_CYCLES * count) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (streams_checked < target) fail($sformatf("%0d checked streams expected", count));
  endtask

  // one symbol that starts after everything in flight has settled
  task automatic settled_symbol();
    wait_stream_idle();
    wait_cycles(DRAIN_CYCLES + 8);
    strobe();
    wait_streams(1);
  endtask

  task automatic check_stage(input int state, input int anchor);
    ring_write(A_READ, anchor);
    for (int n = 0; n < ENTRIES; n++) ring_check(A_STAGE + n, 32'hFFFF_FFFF, state_word(state, anchor, n));
  endtask

  task automatic wait_ready_level(input bit level, input int limit, output longint seen);
    int waited;
    waited = 0;
    @(posedge clk_core);
    while (bc_err_ready != level && waited < limit) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    seen = cycle;
    if (bc_err_ready != level) fail($sformatf("bc_err_ready did not go %0d in %0d cycles", level, limit));
  endtask

  // a set latched by a ring write or a line leaving, with no beat to mark it
  task automatic ring_latched_set(input int id);
    longint fell;
    longint rose;
    wait_ready_level(1'b0, 2000, fell);
    wait_ready_level(1'b1, 4 * PASS_WAIT, rose);
    note($sformatf("set latched by the ring: ready low from edge %0d to %0d", fell, rose));
    transition_done(id, rose + DRAIN_CYCLES);
    ready_mode = READY_HIGH;
  endtask

  task automatic wait_leave_done(input int id);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 32'h2;
    while (status[1] && polls < 400) begin
      wait_ring_cycles(40);
      ring_read(A_STATUS, status);
      polls = polls + 1;
    end
    if (status[1]) fail("the Sherman-Morrison pass never finished");
    transition_done(id, cycle + DRAIN_CYCLES);
  endtask

  // row and column k of the last stream are zero in every tone
  function automatic void check_line_zero(input int line);
    int bad;
    bad = 0;
    for (int c = 0; c < STREAM_CYCLES; c++)
      for (int half = 0; half < 2; half++)
        for (int n = 0; n < ENTRIES; n++)
          if ((n / 4 == line || n % 4 == line) && capture[c][512 * half + 32 * n +: 32] != 32'h0) begin
            if (bad < 4) fail($sformatf("line %0d left: cycle %0d tone %0d entry %0d is %08h", line, c, 2 * c + half, n,
                                        capture[c][512 * half + 32 * n +: 32]));
            bad = bad + 1;
          end
  endfunction

  function automatic void check_refusals(input logic [31:0] counted);
    if (counted != ring_refusals)
      fail($sformatf("RING_REFUSED reads %0d, %0d requests were refused", counted, ring_refusals));
  endfunction

  // sustained operation: sets back to back, symbols at their own rate
  task automatic test_workload();
    figures_wanted = 1'b1;
    watchdog_ns = 1_500_000;
    load_case("workload");
    run_program(0);
    scoreboard_start(0);
    $readmemh("tests/cases/workload_stream.hex", model_stream);
    check_model_stream();
    ready_mode = READY_HIGH;
    start_symbols(SYMBOL_CYCLES);
    send_reports(0, 16, 0);
    wait_pass_done(PASS_WAIT);
    wait_cycles(DRAIN_CYCLES);
    wait_streams(2);
    stop_symbols();
    run_program(1);
    ring_check(A_STROBES_IGNORED, 32'hFFFF, strobes_ignored_expected);
    if (streams_checked != streams_started)
      fail($sformatf("%0d streams started, %0d checked", streams_started, streams_checked));
    note($sformatf("%0d streams checked, %0d passes timed", streams_checked, passes_timed));
  endtask

  // commit bursts around the strobe: the grant of anchor 0 is swept across the stream start
  task automatic test_hazard();
    longint set_at;
    int calibration;
    int latency_low;
    int seen_old;
    int seen_new;
    watchdog_ns = 1_500_000;
    load_case("chain");
    run_program(0);
    scoreboard_start(0);
    ready_mode = READY_HIGH;
    align_set_beat = 1'b1;
    align_phase = 0;

    // one stream overtakes the pass: where it turns old gives the grant time of anchor 0
    calibration = 400;
    send_reports(0, 4, 0);
    set_at = set_edge;
    strobe_at(set_at + calibration);
    wait_pass_done(PASS_WAIT);
    wait_stream_idle();
    latency_low = calibration - 4 * new_prefix_last - 1;
    if (new_prefix_last < 2) begin
      fail($sformatf("the stream at set + %0d saw only %0d new anchors", calibration, new_prefix_last));
      latency_low = 32;
    end
    note($sformatf("first grant of a pass estimated at set + %0d to %0d", latency_low, latency_low + 3));

    // strobes from six cycles before to six after that grant; the second stream of each pass
    // starts at or just after the edge where the first one ends
    seen_old = 0;
    seen_new = 0;
    for (int step = 0; step < 16; step++) begin
      int offset;
      int symbol;
      offset = latency_low - 6 + step;
      send_reports(0, 4, 0);
      set_at = set_edge;
      symbol = streams_checked;
      strobe_at(set_at + offset);
      strobe_at(set_at + offset + STREAM_RUN_EDGES + step % 8);
      wait_pass_done(PASS_WAIT);
      wait_stream_idle();
      if (streams_checked < symbol + 2 || symbol_prefix[symbol] < 0) begin
        fail($sformatf("the symbol of the strobe at set + %0d was not checked whole", offset));
      end else begin
        note($sformatf("strobe at set + %0d: anchor 0 %s, %0d anchors new", offset,
                       symbol_zero_new[symbol] ? "new" : "old", symbol_prefix[symbol]));
        if (symbol_zero_new[symbol]) seen_new = seen_new + 1;
        else seen_old = seen_old + 1;
      end
    end
    if (seen_old == 0 || seen_new == 0)
      fail($sformatf("the sweep never crossed the first grant: anchor 0 old %0d times, new %0d times", seen_old, seen_new));

    // streams back to back over three passes, one cycle more than a stream apart so that
    // the point where each overtakes the pass moves through every phase of the frame
    align_set_beat = 1'b0;
    fork
      begin
        longint next;
        next = cycle + 16;
        for (int symbol = 0; symbol < 9; symbol++) begin
          strobe_at(next);
          if (symbol % 2 == 1) strobe_at(next + 500 + symbol);
          next = next + STREAM_RUN_EDGES + 1;
        end
      end
      for (int pass = 0; pass < 3; pass++) send_reports(0, 4, 0);
    join
    wait_pass_done(PASS_WAIT);
    wait_stream_idle();
    settled_symbol();
    ring_check(A_STROBES_IGNORED, 32'hFFFF, strobes_ignored_expected);
    ring_check(A_PASSES, 32'hFFFF, passes_timed);
    if (strobes_ignored_expected == 0) fail("no strobe was ignored");
  endtask

  // core reset in every cycle of the frame while a pass commits, then the next symbol
  task automatic test_bursts();
    watchdog_ns = 1_500_000;
    load_case("chain");
    run_program(0);
    scoreboard_start(0);
    ready_mode = READY_HIGH;
    align_set_beat = 1'b1;
    align_phase = 0;
    for (int step = 0; step < 12; step++) begin
      longint set_at;
      send_reports(0, 4, 0);
      set_at = set_edge;
      while (cycle < set_at + 600 + step) @(posedge clk_core);
      #(0.5 + 3.1 * (step % 4));
      core_reset_pulse(RESET_MIN_NS);
      wait_cycles(RELEASE_EDGES + 2);
      run_program(1);
      settled_symbol();
      note($sformatf("core reset at set + %0d: anchors 0..%0d one pass further", 600 + step, new_prefix_last - 1));
    end
  endtask

  // traffic of every kind in flight: a pass, a stream, a ring request, passing packets
  task automatic start_traffic(output logic [7:0] tag);
    send_reports(0, 4, 0);
    strobe_at(set_edge + 300);
    ring_issue(OP_READ, A_LAST_COUNT, 32'h0, 4, -1, tag);
    fork
      for (int packet = 0; packet < 3; packet++)
        ring_pass({4'h3, OP_WRITE, 8'h10 + 8'(packet), 16'h0001, 32'hCAFE_0000 + 32'(packet)});
    join_none
  endtask

  // after a core reset: registers at their reset values, then the configuration again
  task automatic core_recovery();
    ring_check(A_CONTROL, 32'hF, 32'h0);
    ring_check(A_LINES, 32'hF, 32'hF);
    ring_check(A_PROBE_LENGTH, 32'hFF, 32'h80);
    ring_check(A_PASSES, 32'hFFFF, 32'h0);
    ring_check(A_STAGE, 32'hFFFF_FFFF, 32'h0);
    ring_check(A_PROBE, 32'hFFFF_FFFF, 32'h0);
    ring_check(A_NODE_STATUS, 32'h1, 32'h0);
    run_program(1);
  endtask

  // a request right after a ring reset is either answered once or dropped whole
  task automatic first_ring_request(input logic [15:0] address, input bit must_answer);
    logic [7:0] tag;
    int waited;
    ring_issue(OP_READ, address, 32'h0, 4, -1, tag);
    waited = 0;
    while (response_count[tag] == 0 && waited < 300) begin
      @(posedge clk_ring);
      waited = waited + 1;
    end
    if (response_count[tag] == 0) begin
      if (must_answer) fail($sformatf("request in the first ring cycle after a core reset got no answer"));
      else note("request in the first ring cycle after the ring reset was dropped");
      request_open[tag] = 1'b0;
    end else if (response_status[tag] != ST_OK && response_status[tag] != ST_RESET) begin
      fail($sformatf("request in the first cycle after a reset answered %s", status_name(response_status[tag])));
    end
  endtask

  task automatic collect_refusable(input logic [7:0] tag);
    logic [3:0] status;
    logic [31:0] data;
    ring_collect(tag, RESPONSE_WAIT, status, data);
    if (status != ST_OK && status != ST_RESET)
      fail($sformatf("request in flight at a core reset answered %s", status_name(status)));
  endtask

  task automatic test_resets();
    logic [7:0] tag;
    int kind;
    watchdog_ns = 2_000_000;
    load_case("chain");
    run_program(0);
    scoreboard_start(0);
    ready_mode = READY_HIGH;

    // core reset alone, then a report, a strobe and a ring request in the first cycle after it
    start_traffic(tag);
    while (cycle < set_edge + 700) @(posedge clk_core);
    #(4.3);
    core_reset_pulse(RESET_MIN_NS);
    fork
      send_report(0, 0);
      strobe();
      begin
        @(posedge clk_ring);
        first_ring_request(A_ID, 1'b1);
      end
    join
    collect_refusable(tag);
    wait_stream_idle();
    core_recovery();
    send_reports(1, 3, 0);
    wait_pass_done(PASS_WAIT);
    settled_symbol();

    // ring reset alone: the core goes on, the stream and the pass are untouched
    start_traffic(tag);
    while (cycle < set_edge + 700) @(posedge clk_core);
    #(9.1);
    ring_reset_pulse(RESET_MIN_NS);
    @(posedge clk_ring);
    first_ring_request(A_ID, 1'b0);
    ring_check(A_RING_REFUSED, 32'hFFFF, 32'h0);
    ring_check(A_CONTROL, 32'hF, 32'h4);
    wait_pass_done(PASS_WAIT);
    settled_symbol();

    // both at once
    start_traffic(tag);
    while (cycle < set_edge + 700) @(posedge clk_core);
    #(2.2);
    both_reset_pulse(RESET_MIN_NS);
    fork
      send_report(0, 0);
      strobe();
      begin
        @(posedge clk_ring);
        first_ring_request(A_ID, 1'b0);
      end
    join
    wait_stream_idle();
    core_recovery();
    send_reports(1, 3, 0);
    wait_pass_done(PASS_WAIT);
    settled_symbol();

    // random start states and random reset kinds, each at its minimum length
    for (int round = 0; round < 8; round++) begin
      bit pass_on;
      bit stream_on_now;
      bit request_on;
      pass_on = random_below(2) == 1;
      stream_on_now = random_below(2) == 1;
      request_on = random_below(2) == 1;
      kind = random_below(3);
      if (pass_on) send_reports(0, 4, 10);
      if (stream_on_now) strobe();
      if (request_on) ring_issue(OP_READ, A_PASSES, 32'h0, 4, -1, tag);
      wait_cycles(random_below(1500));
      #(0.1 + 0.37 * real'(random_below(32)));
      note($sformatf("random round %0d: pass %0d, stream %0d, request %0d, reset kind %0d", round, pass_on, stream_on_now, request_on, kind));
      case (kind)
        0: core_reset_pulse(RESET_MIN_NS);
        1: ring_reset_pulse(RESET_MIN_NS);
        default: both_reset_pulse(RESET_MIN_NS);
      endcase
      if (request_on && kind == 0) collect_refusable(tag);
      wait_stream_idle();
      wait_cycles(RELEASE_EDGES + 2);
      if (kind != 1) begin
        core_recovery();
      end else begin
        ring_check(A_RING_REFUSED, 32'hFFFF, 32'h0);
        if (pass_on) wait_pass_done(PASS_WAIT);
      end
      send_reports(0, 4, 0);
      wait_pass_done(PASS_WAIT);
      settled_symbol();
    end
  endtask

  // each reset in each ring cycle of a register write across the bridge
  task automatic test_transfer();
    logic [31:0] control;
    logic [3:0] status;
    logic [31:0] data;
    watchdog_ns = 2_000_000;
    load_case("idle");
    run_program(0);
    control = 32'h1;
    ready_mode = READY_HIGH;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 24; step++) begin
        logic [7:0] tag;
        logic [31:0] value;
        logic [3:0] answer;
        value = 32'(2 + (kind * 24 + step) % 13);
        @(posedge clk_ring);
        fork
          ring_issue(OP_WRITE, A_CONTROL, value, 4, -1, tag);
          begin
            repeat (step + 1) @(posedge clk_ring);
            #(3.1 + 7.3 * real'(step % 5));
            case (kind)
              0: core_reset_pulse(RESET_MIN_NS);
              1: ring_reset_pulse(RESET_MIN_NS);
              default: both_reset_pulse(RESET_MIN_NS);
            endcase
          end
        join

        // an access in the first ring cycle after the reset
        @(posedge clk_ring);
        first_ring_request(A_CONTROL, kind == 0);

        // the write that the reset met: the reset clears the handshake of both halves, so no
        // write can land after it, and a core reset clears CONTROL whether or not it landed before
        answer = ST_OK;
        if (kind == 0) begin
          collect_refusable(tag);
          answer = response_status[tag];
        end
        wait_cycles(RELEASE_EDGES + 4);
        ring_access(OP_READ, A_CONTROL, 32'h0, status, data);
        while (status == ST_RESET) ring_access(OP_READ, A_CONTROL, 32'h0, status, data);
        if (status != ST_OK) fail($sformatf("CONTROL read answered %s", status_name(status)));
        case (kind)
          0: if (data[3:0] != 4'h0)
               fail($sformatf("core reset at ring cycle %0d: CONTROL %0h after a write of %0h answered %s",
                              step, data[3:0], value[3:0], status_name(answer)));
          1: if (!(data[3:0] == control[3:0] || data[3:0] == value[3:0]))
               fail($sformatf("ring reset at ring cycle %0d: CONTROL %0h, neither %0h nor %0h", step, data[3:0], control[3:0], value[3:0]));
          default: if (data[3:0] != 4'h0)
               fail($sformatf("both resets at ring cycle %0d: CONTROL %0h after a write of %0h", step, data[3:0], value[3:0]));
        endcase

        // no phantom of the old write after a fresh one
        ring_write(A_CONTROL, 32'h1);
        wait_ring_cycles(48);
        ring_check(A_CONTROL, 32'hF, 32'h1);
        control = 32'h1;
      end
    end
    ring_check(A_CONTROL, 32'hF, 32'h1);
  endtask

  task automatic test_ring();
    logic [7:0] tag;
    logic [7:0] commit_tag;
    logic [3:0] status;
    logic [31:0] data;
    int id;
    watchdog_ns = 2_000_000;
    load_case("ring");
    ready_mode = READY_HIGH;

    // identity, node registers and reset values
    ring_check(A_ID, 32'hFFFF_FFFF, 32'h5054_0100);
    ring_check(A_NODE_STATUS, 32'h1, 32'h0);
    ring_check(A_CONTROL, 32'hF, 32'h0);
    ring_check(A_LINES, 32'hF, 32'hF);
    ring_check(A_PROBE_LENGTH, 32'hFF, 32'h80);
    ring_check(A_LAST_COUNT, 32'hFFFF, 32'h0);
    for (int counter = 0; counter < 4; counter++) ring_check(A_STROBES_IGNORED + counter, 32'hFFFF, 32'h0);
    ring_check(A_RING_REFUSED, 32'hFFFF, 32'h0);

    // read-write registers hold their fields
    ring_write(A_CONTROL, 32'hFFFF_FFF5);
    ring_check(A_CONTROL, 32'hF, 32'h5);
    ring_write(A_LINES, 32'h6);
    ring_check(A_LINES, 32'hF, 32'h6);
    ring_write(A_LINES, 32'hF);
    ring_write(A_PROBE_LENGTH, 32'h0C);
    ring_check(A_PROBE_LENGTH, 32'hFF, 32'h0C);
    ring_write(A_PROBE_LENGTH, 32'h80);
    for (int n = 0; n < ENTRIES; n++) ring_write(A_STAGE + n, {8'(n), 8'hA5, 8'(255 - n), 8'h3C});
    for (int n = 0; n < ENTRIES; n++) ring_check(A_STAGE + n, 32'hFFFF_FFFF, {8'(n), 8'hA5, 8'(255 - n), 8'h3C});
    for (int w = 0; w < 32; w++) ring_write(A_PROBE + w, {8'(w), 8'h5A, 8'(w * 7), 8'hC3});
    for (int w = 0; w < 32; w++) ring_check(A_PROBE + w, 32'hFFFF_FFFF, {8'(w), 8'h5A, 8'(w * 7), 8'hC3});
    ring_write(A_PASSES, 32'h0);

    // refused accesses change nothing
    ring_expect(OP_WRITE, A_ID, 32'h1, ST_ERROR);
    ring_expect(OP_WRITE, A_STATUS, 32'h1, ST_ERROR);
    ring_expect(OP_WRITE, A_LAST_COUNT, 32'h1, ST_ERROR);
    ring_expect(OP_READ, A_LEAVE, 32'h0, ST_ERROR);
    ring_expect(OP_READ, A_COMMIT, 32'h0, ST_ERROR);
    ring_expect(OP_READ, A_READ, 32'h0, ST_ERROR);
    ring_expect(OP_WRITE, A_NODE_STATUS, 32'h1, ST_ERROR);
    ring_expect(OP_READ, 16'h0007, 32'h0, ST_ERROR);
    ring_expect(OP_READ, 16'h000C, 32'h0, ST_ERROR);
    ring_expect(OP_READ, 16'h00FF, 32'h0, ST_ERROR);
    ring_expect(OP_WRITE, 16'h0112, 32'h0, ST_ERROR);
    ring_expect(OP_READ, 16'h01FF, 32'h0, ST_ERROR);
    ring_expect(OP_WRITE, 16'h0220, 32'h0, ST_ERROR);
    ring_expect(OP_READ, 16'h1000, 32'h0, ST_ERROR);
    ring_expect(OP_READ, 16'h8000, 32'h0, ST_ERROR);
    ring_expect(OP_READ, 16'hFF02, 32'h0, ST_ERROR);
    ring_expect(OP_WRITE, 16'hFFFF, 32'h0, ST_ERROR);
    ring_expect(4'h0, A_ID, 32'h0, ST_ERROR);
    ring_expect(4'h3, A_CONTROL, 32'h7, ST_ERROR);
    ring_expect(4'hF, A_ID, 32'h0, ST_ERROR);
    ring_check(A_CONTROL, 32'hF, 32'h5);
    ring_check(A_PROBE + 31, 32'hFFFF_FFFF, {8'd31, 8'h5A, 8'(31 * 7), 8'hC3});

    // a second request right behind the first is refused or waits, and never replaces it
    ring_issue(OP_WRITE, A_CONTROL, 32'hA, 4, -1, tag);
    ring_issue(OP_WRITE, A_CONTROL, 32'h3, 4, -1, commit_tag);
    ring_collect(tag, RESPONSE_WAIT, status, data);
    if (status != ST_OK) fail($sformatf("first of two requests answered %s", status_name(status)));
    ring_collect(commit_tag, RESPONSE_WAIT, status, data);
    if (status != ST_OK && status != ST_BUSY) fail($sformatf("second of two requests answered %s", status_name(status)));
    ring_check(A_CONTROL, 32'hF, status == ST_OK ? 32'h3 : 32'hA);
    ring_write(A_CONTROL, 32'h5);

    // packets with a gap or a missing word
    ring_issue(OP_READ, A_ID, 32'h0, 4, 2, tag);
    ring_collect(tag, RESPONSE_WAIT, status, data);
    if (status != ST_ERROR) fail($sformatf("packet with a gap answered %s", status_name(status)));
    ring_issue(OP_WRITE, A_CONTROL, 32'h9, 3, -1, tag);
    ring_collect(tag, RESPONSE_WAIT, status, data);
    if (status != ST_ERROR) fail($sformatf("packet of three words answered %s", status_name(status)));
    ring_check(A_CONTROL, 32'hF, 32'h5);

    // passing traffic, also while a response waits for its slot
    ring_pass({4'h0, OP_READ, 8'h01, 16'h0000, 32'h0});
    ring_pass({4'h2, OP_WRITE, 8'h02, 16'h0001, 32'h1234_5678});
    ring_pass({MASTER_ID, ST_OK, 8'h83, 16'h0004, 32'h8765_4321});
    ring_issue(OP_READ, A_ID, 32'h0, 4, -1, tag);
    for (int packet = 0; packet < 6; packet++)
      ring_pass({4'hE, OP_WRITE, 8'h20 + 8'(packet), 16'(packet), 32'hF00D_0000 + 32'(packet)});
    ring_collect(tag, RESPONSE_WAIT, status, data);
    if (status != ST_OK || data != 32'h5054_0100) fail($sformatf("ID read between passing packets gave %s %08h", status_name(status), data));

    // anchors: the generator's loads and reads
    run_program(0);
    scoreboard_start(0);
    run_program(1);
    scoreboard_start(2);
    ring_expect(OP_WRITE, A_COMMIT, {16'h0, 8'd20, 8'd250}, ST_ERROR);
    ring_expect(OP_WRITE, A_COMMIT, 32'h0001_0000 | {8'd0, 8'd7}, ST_ERROR);
    check_stage(2, 250);
    check_stage(2, 7);

    // a commit waits for the pass; a second request meanwhile is refused
    send_reports(0, 4, 0);
    run_program(2);
    id = transition_begin();
    ring_issue(OP_WRITE, A_COMMIT, {16'h0, 8'd3, 8'd100}, 4, -1, commit_tag);
    wait_ring_cycles(20);
    ring_expect(OP_READ, A_ID, 32'h0, ST_BUSY);
    ring_check(A_NODE_STATUS, 32'h2, 32'h2);
    ring_read(A_RING_REFUSED, data);
    check_refusals(data);
    ring_collect(commit_tag, RESPONSE_WAIT, status, data);
    transition_done(id, cycle);
    if (status != ST_OK) fail($sformatf("COMMIT behind a pass answered %s", status_name(status)));
    if (response_time[commit_tag] < pass_end_time || pass_end_time == 0)
      fail("COMMIT answered before the pass had read its last errors");
    run_program(3);

    // every anchor loaded while streams run
    run_program(4);
    start_symbols(SYMBOL_CYCLES);
    wait_cycles(200);
    id = transition_begin();
    ring_access(OP_WRITE, A_COMMIT, {16'h0, 8'd255, 8'd0}, status, data);
    transition_done(id, cycle);
    if (status != ST_OK) fail($sformatf("COMMIT of every anchor answered %s", status_name(status)));
    wait_streams(1);
    stop_symbols();
    settled_symbol();
    run_program(5);

    // ring access while the core is held in reset
    @(posedge clk_core);
    #(5.0);
    rst_core_n = 1'b0;
    core_reset_started();
    wait_ring_cycles(8);
    ring_expect(OP_READ, A_ID, 32'h0, ST_RESET);
    ring_expect(OP_WRITE, A_CONTROL, 32'h7, ST_RESET);
    ring_check(A_NODE_STATUS, 32'h1, 32'h1);
    ring_read(A_RING_REFUSED, data);
    check_refusals(data);
    ring_write(A_RING_REFUSED, 32'h0);
    ring_refusals = 0;
    ring_check(A_RING_REFUSED, 32'hFFFF, 32'h0);
    wait_ring_cycles(4);
    rst_core_n = 1'b1;
    core_release_edge = cycle;
    wait_cycles(RELEASE_EDGES + 4);
    ring_check(A_ID, 32'hFFFF_FFFF, 32'h5054_0100);
    ring_check(A_NODE_STATUS, 32'h1, 32'h0);
    ring_check(A_CONTROL, 32'hF, 32'h0);
    ring_check(A_LINES, 32'hF, 32'hF);
    ring_check(A_STAGE + 3, 32'hFFFF_FFFF, 32'h0);
    ring_check(A_PROBE + 5, 32'hFFFF_FFFF, 32'h0);
    ring_check(A_PASSES, 32'hFFFF, 32'h0);
    ring_check(A_LAST_COUNT, 32'hFFFF, 32'h0);
    check_stage(5, 200);
  endtask

  task automatic test_sherman();
    int leave;
    int update;
    watchdog_ns = 2_000_000;
    load_case("sherman");
    run_program(0);
    scoreboard_start(0);
    ready_mode = READY_HIGH;

    // sets here wait behind Sherman-Morrison passes, so ready stays low for longer than a pass
    pass_timing = 1'b0;
    start_symbols(SYMBOL_CYCLES);

    send_reports(0, 4, 0);
    wait_pass_done(PASS_WAIT);

    // line 1 leaves while the pass of count 31 runs; a second leave is refused while it waits
    send_reports(4, 4, 0);
    wait_cycles(20);
    leave = transition_begin();
    ring_write(A_LEAVE, 32'h1);
    ring_expect(OP_WRITE, A_LEAVE, 32'h2, ST_ERROR);
    ring_check(A_STATUS, 32'h2, 32'h2);
    wait_pass_done(PASS_WAIT);

    // count 32 completes during the Sherman-Morrison pass, count 33 waits behind it
    fork
      send_reports(8, 6, 0);
      wait_leave_done(leave);
    join
    wait_pass_done(4 * PASS_WAIT);
    ring_expect(OP_WRITE, A_LEAVE, 32'h1, ST_ERROR);

    // line 3 leaves and so completes the set of count 34
    send_reports(14, 2, 0);
    wait_cycles(40);
    leave = transition_begin();
    update = transition_begin();
    ready_mode = READY_ANY;
    ring_write(A_LEAVE, 32'h3);
    fork
      ring_latched_set(update);
      wait_leave_done(leave);
    join
    ring_expect(OP_WRITE, A_LEAVE, 32'h3, ST_ERROR);

    // line 2 leaves with nothing waiting, line 0 reports alone, then line 0 leaves as well
    leave = transition_begin();
    ring_write(A_LEAVE, 32'h2);
    wait_leave_done(leave);
    send_report(16, 0);
    wait_pass_done(PASS_WAIT);
    leave = transition_begin();
    ring_write(A_LEAVE, 32'h0);
    wait_leave_done(leave);
    send_report(17, 0);
    wait_cycles(50);

    wait_streams(1);
    stop_symbols();
    settled_symbol();
    for (int line = 0; line < 4; line++) check_line_zero(line);
    run_program(1);
  endtask

  task automatic test_reports();
    int id;
    watchdog_ns = 1_500_000;
    load_case("reports");
    run_program(0);
    scoreboard_start(0);
    ready_mode = READY_HIGH;
    start_symbols(SYMBOL_CYCLES);

    // complete set with bubbles
    send_reports(0, 4, 20);
    wait_pass_done(PASS_WAIT);

    // a short report clears the flag of a line that was complete
    send_reports(4, 5, 10);
    wait_cycles(50);
    run_program(1);
    send_report(9, 0);
    wait_pass_done(PASS_WAIT);

    // a long report, then the line again
    send_reports(10, 4, 0);
    wait_cycles(50);
    send_report(14, 0);
    wait_pass_done(PASS_WAIT);

    // wrong headers and a last beat on the header
    send_reports(15, 4, 5);

    // an inactive line's report is dropped and the set has three lines
    run_program(2);
    send_reports(19, 4, 0);
    wait_pass_done(PASS_WAIT);

    // counts that differ make no set
    send_reports(23, 3, 0);
    wait_cycles(50);
    send_report(26, 0);
    wait_pass_done(PASS_WAIT);

    // a write of LINES completes a set
    run_program(3);
    send_reports(27, 3, 0);
    wait_cycles(50);
    id = transition_begin();
    ready_mode = READY_ANY;
    run_program(4);
    ring_latched_set(id);

    // sets whose lowest active line is 2, then 1
    run_program(5);
    send_reports(30, 2, 0);
    wait_pass_done(PASS_WAIT);
    run_program(6);
    send_reports(32, 3, 0);
    wait_pass_done(PASS_WAIT);

    wait_streams(1);
    stop_symbols();
    settled_symbol();
    run_program(7);
  endtask
