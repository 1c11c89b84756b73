  localparam int MAX_BEATS = 24576;
  localparam int MAX_RECORDS = 192;
  localparam int READY_ANY = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_SET = 2;
  localparam int RELEASE_EDGES = 6;

  // extra cycles that a pass may take beyond one frame an anchor: start, fill and drain
  localparam int PASS_FILL = 64;

  // record flags, beside each beat
  localparam int FLAG_LAST = 0;
  localparam int FLAG_END = 1;
  localparam int FLAG_SET = 2;
  localparam int FLAG_EOF = 7;

  logic [71:0] beat_mem [MAX_BEATS];
  int          record_start [MAX_RECORDS];
  int          records;

  int     ready_mode;
  longint set_edge;
  int     set_transition;
  int     set_strobes;
  int     passes_timed;
  int     pass_length_last;
  bit     align_set_beat;
  int     align_phase;
  bit     pass_timing;
  realtime pass_end_time;

  initial begin
    records = 0;
    ready_mode = READY_ANY;
    set_edge = 0;
    set_transition = -1;
    set_strobes = 0;
    passes_timed = 0;
    pass_length_last = 0;
    align_set_beat = 1'b0;
    align_phase = 0;
    pass_timing = 1'b1;
    pass_end_time = 0;
  end

  function automatic void index_records();
    int p;
    p = 0;
    records = 0;
    record_start[0] = 0;
    while (p < MAX_BEATS && !beat_mem[p][64 + FLAG_EOF]) begin
      if (beat_mem[p][64 + FLAG_END]) begin
        records = records + 1;
        record_start[records] = p + 1;
      end
      p = p + 1;
    end
  endfunction

  // one report record as written by the generator, bubbles in percent; inputs change 1 ns after an edge
  task automatic send_report(input int index, input int bubbles);
    int p;
    int resets_at_start;
    bit final_beat;
    bit taken;
    logic [71:0] beat;
    if (index >= records) begin
      fail($sformatf("report record %0d does not exist (%0d loaded)", index, records));
      return;
    end
    resets_at_start = core_resets;
    p = record_start[index];
    final_beat = 1'b0;
    @(posedge clk_core);
    #1;
    while (!final_beat) begin
      beat = beat_mem[p];
      final_beat = beat[64 + FLAG_END];
      if (bubbles > 0 && random_below(100) < bubbles) begin
        bc_err_valid = 1'b0;
        bc_err_last = 1'b0;
        bc_err_data = 64'h0;
        @(posedge clk_core);
        #1;
      end

      // a set-completing beat may be placed at one phase of the frame, which restarts with every core reset
      if (final_beat && beat[64 + FLAG_SET] && align_set_beat) begin
        while ((cycle - core_release_edge) % frame_cycles != align_phase) begin
          bc_err_valid = 1'b0;
          bc_err_last = 1'b0;
          @(posedge clk_core);
          #1;
        end
      end

      bc_err_valid = 1'b1;
      bc_err_data = beat[63:0];
      bc_err_last = beat[64 + FLAG_LAST];
      taken = 1'b0;
      while (!taken) begin
        @(posedge clk_core);
        if (core_resets != resets_at_start) begin
          #1;
          bc_err_valid = 1'b0;
          bc_err_last = 1'b0;
          bc_err_data = 64'h0;
          return;
        end
        taken = rst_core_n && bc_err_ready;
      end
      if (final_beat) begin
        if (beat[64 + FLAG_SET]) set_taken();
      end
      #1;
      p = p + 1;
    end
    bc_err_valid = 1'b0;
    bc_err_last = 1'b0;
    bc_err_data = 64'h0;
  endtask

  task automatic send_reports(input int first, input int count, input int bubbles);
    for (int r = first; r < first + count; r++) send_report(r, bubbles);
  endtask

  // the beat was taken at this edge
  function automatic void set_taken();
    set_edge = cycle;
    set_strobes = 0;
    set_transition = transition_begin();
    ready_mode = READY_SET;
  endfunction

  // ready monitor
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (bc_err_ready) fail("bc_err_ready high during a core reset");
    end else if (cycle > core_release_edge + RELEASE_EDGES) begin
      if (ready_mode == READY_HIGH && !bc_err_ready) begin
        fail("bc_err_ready low with no set latched");
        ready_mode = READY_ANY;
      end else if (ready_mode == READY_SET && cycle == set_edge + 2 && bc_err_ready) begin
        fail("bc_err_ready still high two edges after the beat that completed a set");
        ready_mode = READY_ANY;
      end else if (ready_mode == READY_SET && cycle > set_edge + 2 && bc_err_ready) begin
        pass_finished(int'(cycle - 1 - set_edge));
        ready_mode = READY_HIGH;
      end
    end
  end

  // ready rose after this edge: the set's last errors are read
  function automatic void pass_finished(input int length);
    real per_anchor;
    int limit;
    per_anchor = real'(length) / real'(ANCHORS);
    limit = ANCHORS * frame_cycles + frame_cycles * set_strobes + PASS_FILL;
    pass_end_time = $realtime;
    pass_length_last = length;
    passes_timed = passes_timed + 1;
    note($sformatf("ready back %0d cycles after the set-completing beat, %0.3f an anchor, %0d streams started meanwhile",
                   length, per_anchor, set_strobes));
    if (per_anchor > figure_anchor_update) figure_anchor_update = per_anchor;
    if (pass_timing && length > limit)
      fail($sformatf("pass took %0d cycles, over %0d for %0d-cycle frames", length, limit, frame_cycles));
    if (pass_timing && length < (ANCHORS - 1) * frame_cycles)
      fail($sformatf("pass took %0d cycles, under one %0d-cycle frame an anchor", length, frame_cycles));
    if (set_transition >= 0) transition_done(set_transition, cycle + drain_cycles());
    set_transition = -1;
  endfunction

  task automatic wait_ready_high(input int limit);
    int waited;
    waited = 0;
    while (!(rst_core_n && bc_err_ready) && waited < limit) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (waited >= limit) fail($sformatf("bc_err_ready stayed low for %0d cycles", limit));
  endtask

  task automatic wait_pass_done(input int limit);
    int waited;
    waited = 0;
    while (ready_mode == READY_SET && waited < limit) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (waited >= limit) fail($sformatf("no pass finished in %0d cycles", limit));
  endtask
