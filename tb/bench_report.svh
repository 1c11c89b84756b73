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
  int          beats_taken;
  longint      final_beat_edge;

  int     ready_mode;
  longint set_edge;
  int     set_transition;
  int     set_strobes;
  int     sets_taken;
  int     passes_timed;
  int     pass_length_last;
  bit     align_set_beat;
  int     align_phase;
  bit     pass_timing;
  realtime pass_end_time;

  // commit timeline of each pass, fitted to the streams that cross it
  localparam int MAX_TIMED_PASSES = 16;
  localparam int MAX_CROSSINGS = 16;
  localparam int MAX_STARTS = 64;

  bit     commit_timing;
  int     timed_passes;
  longint timed_set_edge [MAX_TIMED_PASSES];
  longint timed_release_edge [MAX_TIMED_PASSES];
  int     timed_state [MAX_TIMED_PASSES];
  int     crossings [MAX_TIMED_PASSES];
  longint crossing_strobe [MAX_TIMED_PASSES][MAX_CROSSINGS];
  int     crossing_prefix [MAX_TIMED_PASSES][MAX_CROSSINGS];
  longint start_edges [MAX_STARTS];
  int     starts_recorded;

  initial begin
    records = 0;
    beats_taken = 0;
    final_beat_edge = 0;
    ready_mode = READY_ANY;
    set_edge = 0;
    set_transition = -1;
    set_strobes = 0;
    sets_taken = 0;
    passes_timed = 0;
    pass_length_last = 0;
    align_set_beat = 1'b0;
    align_phase = 0;
    pass_timing = 1'b1;
    pass_end_time = 0;
    commit_timing = 1'b0;
    timed_passes = 0;
    starts_recorded = 0;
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
      beats_taken = beats_taken + 1;
      if (final_beat) begin
        final_beat_edge = cycle;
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
    sets_taken = sets_taken + 1;
    set_transition = transition_begin();
    ready_mode = READY_SET;
    if (commit_timing && timed_passes < MAX_TIMED_PASSES) begin
      timed_set_edge[timed_passes] = cycle;
      timed_release_edge[timed_passes] = core_release_edge;
      timed_state[timed_passes] = pin_base[0] + set_transition - tr_pinned + 1;
      crossings[timed_passes] = 0;
      timed_passes = timed_passes + 1;
    end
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
    int limit;
    limit = ANCHORS * frame_cycles + frame_cycles * set_strobes + PASS_FILL;
    pass_end_time = $realtime;
    pass_length_last = length;
    passes_timed = passes_timed + 1;
    note($sformatf("ready back %0d cycles after the set-completing beat, %0d streams started meanwhile", length, set_strobes));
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

  // edges from an anchor's read grant to its commit grant
  function automatic int commit_latency();
    case (frame_cycles)
      16: return 40;
      8: return 28;
      6: return 21;
      default: return 0;
    endcase
  endfunction

  function automatic void stream_started(input longint edge_start);
    if (starts_recorded < MAX_STARTS) begin
      start_edges[starts_recorded] = edge_start;
      starts_recorded = starts_recorded + 1;
    end else if (commit_timing) begin
      fail("too many streams to time the passes");
    end
  endfunction

  // the anchors that a checked symbol shows at each pass's state or later, counted from anchor 0
  function automatic void crossing_seen(input longint start);
    for (int p = 0; p < timed_passes; p++) begin
      int prefix;
      if (start + STREAM_RUN_EDGES < timed_set_edge[p] || start > timed_set_edge[p] + 2 * pass_cycles()) continue;
      if (crossings[p] >= MAX_CROSSINGS) continue;
      prefix = 0;
      while (prefix < ANCHORS && seen_state[prefix] >= timed_state[p]) prefix = prefix + 1;
      crossing_strobe[p][crossings[p]] = start;
      crossing_prefix[p][crossings[p]] = prefix;
      crossings[p] = crossings[p] + 1;
    end
  endfunction

  // Commit grants of a pass, captured from the edge first on, one a frame. A grant that would be
  // captured at r_a - 1 of a running stream is held a frame, and the rest of the pass follows it.
  function automatic void commit_timeline(input longint first, output longint edges [ANCHORS], output int held);
    longint grant;
    held = 0;
    grant = first;
    for (int a = 0; a < ANCHORS; a++) begin
      for (int s = 0; s < starts_recorded; s++)
        if (grant == start_edges[s] + stream_read_edge(a) - 1) begin
          grant = grant + frame_cycles;
          held = held + 1;
        end
      edges[a] = grant;
      grant = grant + frame_cycles;
    end
  endfunction

  function automatic int predicted_prefix(input longint edges [ANCHORS], input longint strobe_edge);
    int prefix;
    prefix = 0;
    while (prefix < ANCHORS && edges[prefix] <= strobe_edge + stream_read_edge(prefix) - 2) prefix = prefix + 1;
    return prefix;
  endfunction

  // A commit is not seen at the pins, only through the symbols that overtake a pass: each one shows
  // the anchors committed before it read them, which bounds the first grant to F - 4 edges. Grants
  // are captured only one edge after frame cycle C, counted from the fifth edge after the release of
  // the core reset, and that picks one edge in the bound. Exactly one such edge must fit every
  // symbol, and it must be the edge that the set latch and the pipeline give.
  function automatic void fit_passes();
    longint edges [ANCHORS];
    longint fitted [ANCHORS];
    for (int p = 0; p < timed_passes; p++) begin
      int fits;
      int held;
      int fitted_held;
      int worst;
      int fill;
      longint first;
      longint first_read;
      longint expected;
      longint window_low;
      longint window_high;
      fits = 0;
      fitted_held = 0;
      first = 0;
      window_low = 0;
      window_high = 0;
      for (longint candidate = timed_set_edge[p] + 1; candidate <= timed_set_edge[p] + 16 * frame_cycles + 100; candidate++) begin
        bit agrees;
        commit_timeline(candidate, edges, held);
        agrees = 1'b1;
        for (int c = 0; c < crossings[p]; c++)
          if (predicted_prefix(edges, crossing_strobe[p][c]) != crossing_prefix[p][c]) agrees = 1'b0;
        if (agrees) begin
          if (window_low == 0) window_low = candidate;
          window_high = candidate;
        end
        if (agrees && (candidate - timed_release_edge[p] - 5 - frame_cycles / 2) % frame_cycles == 0) begin
          fits = fits + 1;
          if (fits == 1) begin
            first = candidate;
            fitted = edges;
            fitted_held = held;
          end
        end
      end
      if (fits == 0) begin
        fail($sformatf("no timeline of one commit a frame fits the %0d symbols over the pass of the set at edge %0d",
                       crossings[p], timed_set_edge[p]));
        continue;
      end
      if (fits > 1) begin
        note($sformatf("pass of the set at edge %0d: %0d first grants fit its %0d symbols, so it is not timed",
                       timed_set_edge[p], fits, crossings[p]));
        continue;
      end

      worst = 0;
      for (int a = 1; a < ANCHORS; a++)
        if (int'(fitted[a] - fitted[a - 1]) > worst) worst = int'(fitted[a] - fitted[a - 1]);
      fill = int'(first - timed_set_edge[p]) + 2;
      note($sformatf("pass of the set at edge %0d: first commit grant at %0d (symbols alone allow +%0d to +%0d), word 1 written at +%0d, last grant at %0d, %0d held, worst interval %0d",
                     timed_set_edge[p], first, window_low - timed_set_edge[p], window_high - timed_set_edge[p], fill,
                     fitted[ANCHORS - 1], fitted_held, worst));

      // set latch, sixteen division steps, pass start at +20, request sampled at +21, first read grant
      // captured in frame cycle 0 from +22 on
      first_read = timed_set_edge[p] + 22;
      while ((first_read - timed_release_edge[p] - 5) % frame_cycles != 0) first_read = first_read + 1;
      expected = first_read + commit_latency();
      if (first != expected)
        fail($sformatf("pass of the set at edge %0d: first commit grant at +%0d, expected at +%0d",
                       timed_set_edge[p], first - timed_set_edge[p], expected - timed_set_edge[p]));

      passes_fitted = passes_fitted + 1;
      if (worst > figure_anchor_update) figure_anchor_update = worst;
      if (fill > figure_pass_fill) figure_pass_fill = fill;
    end
    if (commit_timing && passes_fitted == 0) fail("no pass was timed by a symbol that overtook it");
  endfunction
