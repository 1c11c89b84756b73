  localparam int MAX_PROGRAM_LINES = 4096;
  localparam int MAX_PROGRAMS = 32;
  localparam int SYMBOL_CYCLES = 1733;

  logic [55:0] program_mem [MAX_PROGRAM_LINES];
  int          program_start [MAX_PROGRAMS];
  int          programs;
  bit          symbols_on;
  bit          symbol_clock_busy;

  // a check gives up on a pass after twice its length
  function automatic int pass_wait();
    return 2 * pass_cycles();
  endfunction

  // a Sherman-Morrison pass issues sixteen corrections an anchor and runs about eight frames an anchor
  function automatic int sherman_wait();
    return 16 * ANCHORS * frame_cycles;
  endfunction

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

  // A record at full rate with a ring program issued after the given number of its beats. The
  // program must be answered before the record's last beat is taken, so that its writes have landed.
  task automatic send_report_around(input int index, input int after_beats, input int ring_program);
    int first;
    longint issued;
    longint answered;
    first = beats_taken;
    issued = 0;
    answered = 0;
    fork
      send_report(index, 0);
      begin
        while (beats_taken < first + after_beats) @(posedge clk_core);
        issued = cycle;
        run_program(ring_program);
        answered = cycle;
      end
    join
    note($sformatf("record %0d: program %0d from edge %0d to %0d, last beat at %0d", index, ring_program, issued,
                   answered, final_beat_edge));
    if (answered >= final_beat_edge)
      fail($sformatf("program %0d was answered at edge %0d, not before the last beat of record %0d at edge %0d",
                     ring_program, answered, index, final_beat_edge));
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
    wait_cycles(drain_cycles() + 8);
    strobe();
    wait_streams(1);
  endtask

  task automatic check_stage(input int state, input int anchor);
    ring_write(A_READ, anchor);
    for (int n = 0; n < ENTRIES; n++) ring_check(A_STAGE + n, 32'hFFFF_FFFF, state_word(state, anchor, n));
  endtask

  // a READ that waited behind the pass that left every anchor at the given state
  task automatic read_after_pass(input logic [7:0] tag, input int state, input int anchor);
    logic [3:0] status;
    logic [31:0] data;
    ring_collect(tag, RESPONSE_WAIT, status, data);
    if (status != ST_OK) fail($sformatf("READ of anchor %0d behind a pass answered %s", anchor, status_name(status)));
    if (response_time[tag] < pass_end_time)
      fail($sformatf("READ of anchor %0d answered before the pass had read its last errors", anchor));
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
    wait_ready_level(1'b1, sherman_wait(), rose);
    note($sformatf("set latched by the ring: ready low from edge %0d to %0d", fell, rose));
    transition_done(id, rose + drain_cycles());
    ready_mode = READY_HIGH;
  endtask

  task automatic wait_leave_done(input int id);
    logic [31:0] status;
    longint started;
    started = cycle;
    status = 32'h2;
    while (status[1] && cycle < started + sherman_wait()) begin
      wait_ring_cycles(40);
      ring_read(A_STATUS, status);
    end
    if (status[1]) fail("the Sherman-Morrison pass never finished");
    transition_done(id, cycle + drain_cycles());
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

  // CONTROL and PROBE written while the second pass runs, which must keep what it latched at its start.
  // STATUS shows the pass running on both sides of the writes.
  task automatic mid_pass_writes();
    while (sets_taken < 2) @(posedge clk_core);
    while (cycle < set_edge + 100) @(posedge clk_core);
    ring_check(A_STATUS, 32'h1, 32'h1);
    run_program(1);
    ring_check(A_STATUS, 32'h1, 32'h1);
    note($sformatf("CONTROL and PROBE written from set + 100 to set + %0d", cycle - set_edge));
  endtask

  // sustained operation: sets back to back, symbols at their own rate
  task automatic test_workload();
    figures_wanted = 1'b1;
    commit_timing = 1'b1;
    set_watchdog(16 * pass_cycles());
    load_case("workload");
    run_program(0);
    scoreboard_start(0);
    $readmemh("tests/cases/workload_stream.hex", model_stream);
    check_model_stream();
    ready_mode = READY_HIGH;
    start_symbols(SYMBOL_CYCLES);
    fork
      send_reports(0, 16, 0);
      mid_pass_writes();
    join
    wait_pass_done(pass_wait());
    wait_cycles(drain_cycles());
    wait_streams(2);
    stop_symbols();
    run_program(2);
    ring_check(A_STROBES_IGNORED, 32'hFFFF, strobes_ignored_expected);
    if (streams_checked != streams_started)
      fail($sformatf("%0d streams started, %0d checked", streams_started, streams_checked));
    fit_passes();
    if (passes_fitted != passes_timed)
      fail($sformatf("%0d of %0d passes timed by their commits", passes_fitted, passes_timed));
  endtask

  // first edge of the stream's reads of anchor a, counted from the strobe edge
  function automatic int stream_read_edge(input int anchor);
    return anchor == 0 ? 2 : 4 * anchor;
  endfunction

  // New anchors of three streams over a pass whose commits are captured one a frame from the first
  // grant. A commit captured one edge before a stream reads its anchor is held, and moves the rest
  // of the pass by a frame. Edges are counted from the set-completing beat.
  function automatic void expected_prefixes(input int first_grant, input int strobes [3], output int prefixes [3]);
    int grant;
    int shift;
    bit open [3];
    bit held;
    shift = 0;
    for (int k = 0; k < 3; k++) begin
      prefixes[k] = 0;
      open[k] = 1'b1;
    end
    for (int a = 0; a < ANCHORS; a++) begin
      grant = first_grant + frame_cycles * a + shift;
      held = 1'b1;
      while (held) begin
        held = 1'b0;
        for (int k = 0; k < 3; k++) held = held || grant == strobes[k] + stream_read_edge(a) - 1;
        if (held) begin
          grant = grant + frame_cycles;
          shift = shift + frame_cycles;
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (open[k] && grant <= strobes[k] + stream_read_edge(a) - 2) prefixes[k] = a + 1;
        else open[k] = 1'b0;
      end
    end
  endfunction

  // commit bursts around the strobe: the grant of anchor 0 is swept across the stream start
  task automatic test_hazard();
    longint set_at;
    int calibrations;
    int grant_low;
    int grant_high;
    int passes;
    int steps;
    int first_grant;
    int sweep_strobes [64][3];
    int sweep_symbol [64];
    set_watchdog(48 * pass_cycles());
    load_case("chain");
    run_program(0);
    scoreboard_start(0);
    ready_mode = READY_HIGH;
    align_set_beat = 1'b1;
    align_phase = 0;
    passes = 0;

    // A stream that overtakes the pass at anchor p bounds the first grant to F - 4 values,
    // because the stream gains F - 4 cycles an anchor on the pass. Strobes four cycles apart
    // in successive passes narrow the bound to four values.
    calibrations = (frame_cycles - 1) / 4;
    if (calibrations < 1) calibrations = 1;
    grant_low = -1000000;
    grant_high = 1000000;
    for (int pass = 0; pass < calibrations; pass++) begin
      int strobe_offset;
      int low;
      strobe_offset = 400 + 4 * pass;
      send_reports(0, 4, 0);
      set_at = set_edge;
      strobe_at(set_at + strobe_offset);
      wait_pass_done(pass_wait());
      wait_stream_idle();
      passes = passes + 1;
      if (new_prefix_last < 2) begin
        fail($sformatf("the stream at set + %0d saw only %0d new anchors", strobe_offset, new_prefix_last));
      end else begin
        low = strobe_offset - (frame_cycles - 4) * new_prefix_last - 1;
        if (low > grant_low) grant_low = low;
        if (low + frame_cycles - 5 < grant_high) grant_high = low + frame_cycles - 5;
      end
    end
    if (grant_low > grant_high) begin
      fail($sformatf("the calibration streams disagree on the first grant (%0d to %0d)", grant_low, grant_high));
      grant_high = grant_low;
    end
    note($sformatf("first grant of a pass estimated at set + %0d to %0d", grant_low, grant_high));

    // Strobes from six cycles before to six after that grant, each followed by two streams that start
    // at or one cycle after the edge where the one before ends. Their prefixes show every commit that
    // was held. A READ arrives in another cycle around the end of each pass and must return the pass's
    // value of the last anchors.
    steps = 0;
    for (int offset = grant_low - 6; offset <= grant_high + 6; offset++) begin
      int symbol;
      int anchor;
      logic [7:0] tag;
      anchor = ANCHORS - 1 - steps % 2;
      sweep_strobes[steps][0] = offset;
      sweep_strobes[steps][1] = offset + STREAM_RUN_EDGES + (steps >= 8 ? 1 : 0);
      sweep_strobes[steps][2] = sweep_strobes[steps][1] + STREAM_RUN_EDGES;
      send_reports(0, 4, 0);
      set_at = set_edge;
      symbol = streams_checked;
      fork
        for (int k = 0; k < 3; k++) strobe_at(set_at + sweep_strobes[steps][k]);
        begin
          while (cycle < set_at + (ANCHORS - 2) * frame_cycles + 5 * steps) @(posedge clk_core);
          ring_issue(OP_WRITE, A_READ, anchor, 4, -1, tag);
        end
      join
      wait_pass_done(pass_wait());
      passes = passes + 1;
      read_after_pass(tag, passes, anchor);
      wait_stream_idle();
      sweep_symbol[steps] = symbol;
      if (streams_checked < symbol + 3 || symbol_prefix[symbol] < 0 || symbol_prefix[symbol + 1] < 0 || symbol_prefix[symbol + 2] < 0) begin
        fail($sformatf("the symbols of the strobes at set + %0d, %0d and %0d were not checked whole",
                       sweep_strobes[steps][0], sweep_strobes[steps][1], sweep_strobes[steps][2]));
        sweep_symbol[steps] = -1;
      end else begin
        note($sformatf("strobes at set + %0d, %0d and %0d: anchor 0 %s, %0d, %0d and %0d anchors new", sweep_strobes[steps][0],
                       sweep_strobes[steps][1], sweep_strobes[steps][2], symbol_zero_new[symbol] ? "new" : "old",
                       symbol_prefix[symbol], symbol_prefix[symbol + 1], symbol_prefix[symbol + 2]));
      end
      steps = steps + 1;
    end

    // the first grant is the earliest strobe that sees anchor 0 new; every other boundary follows from it
    first_grant = -1;
    for (int step = 0; step < steps; step++)
      if (sweep_symbol[step] >= 0 && first_grant < 0 && symbol_zero_new[sweep_symbol[step]]) first_grant = sweep_strobes[step][0];
    if (first_grant < 0 || first_grant == sweep_strobes[0][0]) begin
      fail($sformatf("the sweep from set + %0d to %0d never crossed the first grant", sweep_strobes[0][0], sweep_strobes[steps - 1][0]));
    end else begin
      note($sformatf("first grant of a pass at set + %0d", first_grant));
      for (int step = 0; step < steps; step++) begin
        int expected [3];
        if (sweep_symbol[step] < 0) continue;
        expected_prefixes(first_grant, sweep_strobes[step], expected);
        for (int k = 0; k < 3; k++)
          if (symbol_prefix[sweep_symbol[step] + k] != expected[k])
            fail($sformatf("strobe at set + %0d with the first grant at set + %0d and the pass's earlier strobes at %0d and %0d: %0d anchors new, expected %0d",
                           sweep_strobes[step][k], first_grant, sweep_strobes[step][0], sweep_strobes[step][1],
                           symbol_prefix[sweep_symbol[step] + k], expected[k]));
      end
    end

    // streams back to back over three passes, one cycle more than a stream apart so that
    // the point where each overtakes the pass moves through every phase of the frame
    align_set_beat = 1'b0;
    fork
      begin
        longint next;
        next = cycle + 16;
        for (int symbol = 0; symbol < 3 * pass_cycles() / (STREAM_RUN_EDGES + 1); symbol++) begin
          strobe_at(next);
          if (symbol % 2 == 1) strobe_at(next + 500 + symbol);
          next = next + STREAM_RUN_EDGES + 1;
        end
      end
      for (int pass = 0; pass < 3; pass++) send_reports(0, 4, 0);
    join
    wait_pass_done(pass_wait());
    wait_stream_idle();
    settled_symbol();
    ring_check(A_STROBES_IGNORED, 32'hFFFF, strobes_ignored_expected);
    ring_check(A_PASSES, 32'hFFFF, passes_timed);
    if (strobes_ignored_expected == 0) fail("no strobe was ignored");
  endtask

  // core reset in every cycle of the frame while a pass commits, then the next symbol
  task automatic test_bursts();
    set_watchdog(32 * pass_cycles());
    load_case("chain");
    run_program(0);
    scoreboard_start(0);
    ready_mode = READY_HIGH;
    align_set_beat = 1'b1;
    align_phase = 0;
    for (int step = 0; step < frame_cycles; step++) begin
      longint set_at;
      int boundary;
      send_reports(0, 4, 0);
      set_at = set_edge;
      while (cycle < set_at + 600 + step) @(posedge clk_core);
      #(0.5 + 3.1 * (step % 4));
      core_reset_pulse(RESET_MIN_NS);
      wait_cycles(RELEASE_EDGES + 2);
      run_program(1);
      settled_symbol();
      note($sformatf("core reset at set + %0d: anchors 0..%0d one pass further", 600 + step, new_prefix_last - 1));

      // both sides of the last anchor that the cut pass committed, through port 0
      boundary = new_prefix_last > 0 ? new_prefix_last - 1 : 0;
      check_stage(seen_state[boundary], boundary);
      if (boundary < ANCHORS - 1) check_stage(seen_state[boundary + 1], boundary + 1);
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
    set_watchdog(40 * pass_cycles());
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
    wait_pass_done(pass_wait());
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
    wait_pass_done(pass_wait());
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
    wait_pass_done(pass_wait());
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
      wait_cycles(random_below(ANCHORS * frame_cycles));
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
        if (pass_on) wait_pass_done(pass_wait());
      end
      send_reports(0, 4, 0);
      wait_pass_done(pass_wait());
      settled_symbol();
    end

    // a strobe at each of the first eight edges after a core reset, and another one 41 edges later,
    // which must start a stream exactly when the first did not
    for (int edge_after = 1; edge_after <= 8; edge_after++) begin
      int started;
      wait_stream_idle();
      wait_cycles(20);
      #(0.7 + 0.75 * real'(edge_after));
      core_reset_pulse(RESET_MIN_NS);
      started = early_strobes_started;
      #1;
      repeat (edge_after - 1) begin
        @(posedge clk_core);
        #1;
      end
      pd_sym_strobe = 1'b1;
      @(posedge clk_core);
      #1;
      pd_sym_strobe = 1'b0;
      strobe_at(cycle + 40);
      wait_stream_idle();
      ring_check(A_STROBES_IGNORED, 32'hFFFF, strobes_ignored_expected);
      if (edge_after < STROBE_START_EDGE)
        note($sformatf("strobe at edge %0d after the core reset %s", edge_after,
                       early_strobes_started != started ? "started a stream" : "was ignored"));
    end
    settled_symbol();
  endtask

  // each reset in each ring cycle of a register write across the bridge
  task automatic test_transfer();
    logic [31:0] control;
    logic [3:0] status;
    logic [31:0] data;
    set_watchdog(128000);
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
    cut_commits();
  endtask

  // A COMMIT of anchors 120 to 127 cut by a core reset at twelve points from its request to its
  // answer. After each cut the same entries are staged and committed again, so that every job
  // starts from one state.
  task automatic cut_commits();
    localparam logic [31:0] CUT_RANGE = {16'h0, 8'd7, 8'd120};
    logic [7:0] tag;
    logic [3:0] status;
    logic [31:0] data;
    longint job_start;
    int job_cycles;
    int id;
    load_case("cut");
    run_program(0);
    scoreboard_start(0);
    run_program(1);
    id = transition_begin();
    job_start = cycle;
    ring_access(OP_WRITE, A_COMMIT, CUT_RANGE, status, data);
    transition_done(id, cycle);
    job_cycles = int'(cycle - job_start);
    if (status != ST_OK) fail($sformatf("COMMIT of anchors 120 to 127 answered %s", status_name(status)));
    note($sformatf("COMMIT of anchors 120 to 127 answered %0d core cycles after its request started", job_cycles));

    for (int job = 2; job < programs; job++) begin
      int delay;
      int written;
      delay = (job - 2) * (job_cycles + 24) / (programs - 3);
      run_program(job);
      id = transition_begin();
      job_start = cycle;
      fork
        ring_issue(OP_WRITE, A_COMMIT, CUT_RANGE, 4, -1, tag);
        begin
          while (cycle < job_start + delay) @(posedge clk_core);
          #(1.3 + 2.9 * real'(job % 4));
          core_reset_pulse(RESET_MIN_NS);
        end
      join
      ring_collect(tag, RESPONSE_WAIT, status, data);
      if (status == ST_OK) begin
        tr_aborted[id] = 1'b0;
        tr_done[id] = response_cycle[tag];
      end else if (status != ST_RESET) begin
        fail($sformatf("COMMIT cut by a core reset answered %s", status_name(status)));
      end
      wait_cycles(RELEASE_EDGES + 2);
      settled_symbol();
      written = 0;
      for (int a = 120; a < 128; a++) if (seen_state[a] == job) written = written + 1;
      note($sformatf("core reset %0d cycles into a COMMIT: answered %s, %0d of its 8 anchors written", delay,
                     status_name(status), written));

      run_program(job);
      ring_write(A_COMMIT, CUT_RANGE);
      scoreboard_start(job);
    end
    settled_symbol();
  endtask

  // A write followed with no idle cycle by a read of the node or by a passing packet, in each phase
  // of the core clock. The second packet must not change the access that the core takes.
  task automatic packet_behind_write();
    logic [7:0] tag;
    logic [3:0] status;
    logic [31:0] data;
    for (int round = 0; round < 6; round++) begin
      logic [7:0] second_tag;
      logic [31:0] value;
      value = 32'(6 + round);
      while (ring_cycle % 3 != round % 3) @(posedge clk_ring);
      tag = open_request(OP_WRITE, A_CONTROL);
      if (round < 3) begin
        second_tag = open_request(OP_READ, A_ID);
        ring_send_pair({NODE_ID, OP_WRITE, tag, A_CONTROL, value}, {NODE_ID, OP_READ, second_tag, A_ID, 32'h0}, 1'b0);
        ring_collect(second_tag, RESPONSE_WAIT, status, data);
        if (status != ST_BUSY && !(status == ST_OK && data == 32'h5054_0100))
          fail($sformatf("read right behind a write answered %s with %08h", status_name(status), data));
      end else begin
        ring_send_pair({NODE_ID, OP_WRITE, tag, A_CONTROL, value}, {4'h6, OP_WRITE, 8'h30 + 8'(round), A_LINES, 32'h0}, 1'b1);
      end
      ring_collect(tag, RESPONSE_WAIT, status, data);
      if (status != ST_OK) fail($sformatf("write with a packet right behind it answered %s", status_name(status)));
      ring_check(A_CONTROL, 32'hF, value);
    end
  endtask

  task automatic test_ring();
    logic [7:0] tag;
    logic [7:0] commit_tag;
    logic [3:0] status;
    logic [31:0] data;
    int id;
    set_watchdog(24 * pass_cycles());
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

    packet_behind_write();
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

    // A commit waits for the pass, and a second request meanwhile is refused. The stream starts
    // before the pass reaches anchor 250 and reads it after both commits.
    send_reports(0, 4, 0);
    fork
      strobe_at(set_edge + (ANCHORS - 36) * frame_cycles);
    join_none
    run_program(2);
    id = transition_begin();
    ring_issue(OP_WRITE, A_COMMIT, {16'h0, 8'd3, 8'd250}, 4, -1, commit_tag);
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
    wait_stream_idle();
    note($sformatf("anchor 250 streamed at state %0d (3 after the pass, 4 after the COMMIT)", seen_state[250]));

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
    set_watchdog(5 * sherman_wait());
    load_case("sherman");
    run_program(0);
    scoreboard_start(0);
    ready_mode = READY_HIGH;

    // sets here wait behind Sherman-Morrison passes, so ready stays low for longer than a pass
    pass_timing = 1'b0;
    start_symbols(SYMBOL_CYCLES);

    send_reports(0, 4, 0);
    wait_pass_done(pass_wait());

    // line 1 leaves while the pass of count 31 runs; a second leave is refused while it waits
    send_reports(4, 4, 0);
    wait_cycles(20);
    leave = transition_begin();
    ring_write(A_LEAVE, 32'h1);
    ring_expect(OP_WRITE, A_LEAVE, 32'h2, ST_ERROR);
    ring_check(A_STATUS, 32'h2, 32'h2);
    wait_pass_done(pass_wait());

    // count 32 completes during the Sherman-Morrison pass, count 33 waits behind it
    fork
      send_reports(8, 6, 0);
      wait_leave_done(leave);
    join
    wait_pass_done(sherman_wait());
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
    wait_pass_done(pass_wait());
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

  // the ring programs that make line 2 inactive start after the header and data beat 0
  localparam int INACTIVE_AFTER_BEATS = 2;

  task automatic test_reports();
    int id;
    set_watchdog(24 * pass_cycles() + sherman_wait());
    load_case("reports");
    run_program(0);
    scoreboard_start(0);
    ready_mode = READY_HIGH;
    start_symbols(SYMBOL_CYCLES);

    // complete set with bubbles
    send_reports(0, 4, 20);
    wait_pass_done(pass_wait());

    // a short report clears the flag of a line that was complete
    send_reports(4, 5, 10);
    wait_cycles(50);
    run_program(1);
    send_report(9, 0);
    wait_pass_done(pass_wait());

    // a long report, then the line again
    send_reports(10, 4, 0);
    wait_cycles(50);
    send_report(14, 0);
    wait_pass_done(pass_wait());

    // wrong headers and a last beat on the header
    send_reports(15, 4, 5);

    // an inactive line's report is dropped and the set has three lines
    run_program(2);
    send_reports(19, 4, 0);
    wait_pass_done(pass_wait());

    // counts that differ make no set
    send_reports(23, 3, 0);
    wait_cycles(50);
    send_report(26, 0);
    wait_pass_done(pass_wait());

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
    wait_pass_done(pass_wait());
    run_program(6);
    send_reports(32, 3, 0);
    wait_pass_done(pass_wait());

    wait_streams(1);
    stop_symbols();
    settled_symbol();
    run_program(7);

    // step-size shift 0 with entries near full scale: the terms saturate both ways
    run_program(8);
    scoreboard_start(9);
    send_reports(35, 4, 0);
    wait_pass_done(pass_wait());
    settled_symbol();
    run_program(9);

    // Line 2 goes inactive in the middle of its report and is active again before the last beat,
    // first by two LINES writes, in a report with an early last and in a full one. Neither report
    // completes the line or counts a drop, so line 0's report of the same count makes no set.
    run_program(10);
    scoreboard_start(11);
    send_report_around(39, INACTIVE_AFTER_BEATS, 11);
    send_report_around(40, INACTIVE_AFTER_BEATS, 12);
    run_program(13);
    send_report(41, 0);
    wait_cycles(50);
    run_program(14);
    send_report(42, 0);
    wait_pass_done(pass_wait());
    settled_symbol();

    // then by the start of a LEAVE's Sherman-Morrison pass, with LINES written during the pass
    id = transition_begin();
    send_report_around(43, INACTIVE_AFTER_BEATS, 15);
    run_program(16);
    wait_leave_done(id);
    run_program(17);
    send_report(44, 0);
    wait_cycles(50);
    run_program(18);
    send_report(45, 0);
    wait_pass_done(pass_wait());
    settled_symbol();
    run_program(19);
  endtask

  // Capture mode, run with both clocks at 50 ns. test_mode bypasses both reset synchronizers, so the
  // core and the ring node leave reset two edges earlier than in func mode.
  task automatic test_capture();
    logic [7:0] tag;
    logic [3:0] status;
    logic [31:0] data;
    set_watchdog(20000);
    load_case("idle");

    // core: ready rises at the first edge that samples rst_core_n high
    @(posedge clk_core);
    #(3.0);
    test_mode = 1'b1;
    both_reset_pulse(TEST_RESET_MIN_NS);
    #1;
    if (bc_err_ready) fail("bc_err_ready high before the first edge after the release");
    @(posedge clk_core);
    #1;
    if (!bc_err_ready) fail("bc_err_ready low after the first edge that samples rst_core_n high in capture mode");
    ring_check(A_ID, 32'hFFFF_FFFF, 32'h5054_0100);
    run_program(0);
    ring_check(A_CONTROL, 32'hF, 32'h1);

    // ring: a request whose first word is sampled at the first edge after the release is answered
    wait_ring_cycles(4);
    #(3.0);
    rst_ring_n = 1'b0;
    ring_reset_started();
    #(TEST_RESET_MIN_NS);
    rst_ring_n = 1'b1;
    tag = open_request(OP_READ, A_ID);
    ring_send_now({NODE_ID, OP_READ, tag, A_ID, 32'h0});
    ring_collect(tag, RESPONSE_WAIT, status, data);
    if (status != ST_OK || data != 32'h5054_0100)
      fail($sformatf("read sampled at the first ring edge after the release answered %s with %08h", status_name(status), data));

    // register traffic with the clocks at one to one
    ring_check(A_CONTROL, 32'hF, 32'h1);
    packet_behind_write();
    ring_write(A_PROBE_LENGTH, 32'h21);
    ring_check(A_PROBE_LENGTH, 32'hFF, 32'h21);
    ring_check(A_RING_REFUSED, 32'hFFFF, 32'(ring_refusals));
  endtask
