  localparam int MAX_STATES = 40;
  localparam int MAX_TRANSITIONS = 256;
  localparam int MODEL_LINES = 64;
  localparam int MAX_SYMBOLS = 512;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // A strobe at the seventh rising edge after rst_core_n rises, or later, must start a stream,
  // because the core and burst-path resets have both been released by then. One at an earlier
  // edge either starts a whole stream or is ignored and not counted.
  localparam int STROBE_START_EDGE = 7;

  // expected anchor states: word 0 holds the count, state k anchor a entry n at 1 + 4096k + 16a + n
  logic [31:0]   state_mem [1 + MAX_STATES * STATE_WORDS];
  int            state_count;

  // the model's stream of state 0 at a few cycles: {cycle, words}
  logic [1039:0] model_stream [MODEL_LINES];

  // transitions of the anchor array since the last pin
  longint tr_begin [MAX_TRANSITIONS];
  longint tr_done [MAX_TRANSITIONS];
  bit     tr_aborted [MAX_TRANSITIONS];
  int     tr_count;
  int     tr_pinned;
  int     pin_base [ANCHORS];
  int     seen_low [ANCHORS];
  int     seen_state [ANCHORS];
  bit     scoreboard_on;

  // stream monitor
  logic [1023:0] capture [STREAM_CYCLES];
  logic [31:0]   observed [ANCHORS][ENTRIES];
  bit     stream_expected;
  bit     stream_maybe;
  bit     stream_on;
  longint strobe_edge;
  longint stream_strobe;
  longint last_start_edge;
  int     stream_length;
  int     streams_started;
  int     streams_checked;
  int     strobes_ignored_expected;
  int     early_strobes_started;
  int     new_prefix_last;
  bit     anchor_zero_new;

  // per checked symbol: anchors at the later state, anchor 0 among them
  int     symbol_prefix [MAX_SYMBOLS];
  bit     symbol_zero_new [MAX_SYMBOLS];

  initial begin
    state_count = 0;
    tr_count = 0;
    tr_pinned = 0;
    scoreboard_on = 1'b0;
    stream_expected = 1'b0;
    stream_maybe = 1'b0;
    stream_on = 1'b0;
    strobe_edge = 0;
    stream_strobe = 0;
    last_start_edge = -100000;
    stream_length = 0;
    streams_started = 0;
    streams_checked = 0;
    strobes_ignored_expected = 0;
    early_strobes_started = 0;
    new_prefix_last = 0;
    anchor_zero_new = 1'b0;
    for (int a = 0; a < ANCHORS; a++) begin
      pin_base[a] = 0;
      seen_low[a] = 0;
      seen_state[a] = 0;
    end
  end

  function automatic logic [31:0] state_word(input int state, input int anchor, input int entry);
    return state_mem[1 + state * STATE_WORDS + anchor * ENTRIES + entry];
  endfunction

  // tone t = 8a + u between anchors a and a+1, both parts
  function automatic logic [31:0] interpolate_word(input logic [31:0] low, input logic [31:0] high, input int offset, input bit last);
    logic [31:0] result;
    for (int part = 0; part < 2; part++) begin
      int base;
      int step;
      int value;
      base = int'($signed(low[16 * part +: 16]));
      step = last ? 0 : int'($signed(high[16 * part +: 16])) - base;
      value = (8 * base + 4 + offset * step) >>> 3;
      result[16 * part +: 16] = value[15:0];
    end
    return result;
  endfunction

  function automatic logic [1023:0] expected_cycle(input int state, input int stream_cycle);
    logic [1023:0] words;
    for (int half = 0; half < 2; half++) begin
      int tone;
      int anchor;
      tone = 2 * stream_cycle + half;
      anchor = tone / 8;
      for (int n = 0; n < ENTRIES; n++)
        words[512 * half + 32 * n +: 32] = interpolate_word(state_word(state, anchor, n),
            state_word(state, anchor == ANCHORS - 1 ? anchor : anchor + 1, n), tone % 8, anchor == ANCHORS - 1);
    end
    return words;
  endfunction

  // the bench's interpolation against the model's stream
  function automatic void check_model_stream();
    int checked;
    checked = 0;
    for (int line = 0; line < MODEL_LINES; line++) begin
      int stream_cycle;
      stream_cycle = int'(model_stream[line][1039:1024]);
      if (stream_cycle >= STREAM_CYCLES) break;
      if (expected_cycle(0, stream_cycle) !== model_stream[line][1023:0])
        fail($sformatf("bench interpolation of state 0 differs from the model at stream cycle %0d", stream_cycle));
      checked = checked + 1;
    end
    if (checked == 0) fail("no model stream cycles were loaded");
    else note($sformatf("bench interpolation agrees with the model on %0d stream cycles", checked));
  endfunction

  function automatic int transition_begin();
    int id;
    id = tr_count;
    if (id >= MAX_TRANSITIONS) begin
      fail("too many transitions");
      return 0;
    end
    tr_begin[id] = cycle;
    tr_done[id] = NEVER;
    tr_aborted[id] = 1'b0;
    tr_count = tr_count + 1;
    return id;
  endfunction

  function automatic void transition_done(input int id, input longint edge_done);
    tr_done[id] = edge_done;
  endfunction

  // every anchor stands at state k
  function automatic void scoreboard_start(input int state);
    for (int a = 0; a < ANCHORS; a++) begin
      pin_base[a] = state;
      seen_low[a] = state;
      seen_state[a] = state;
    end
    tr_pinned = tr_count;
    scoreboard_on = 1'b1;
  endfunction

  function automatic void transitions_abort();
    for (int id = tr_pinned; id < tr_count; id++)
      if (tr_done[id] > cycle) tr_aborted[id] = 1'b1;
  endfunction

  function automatic bit anchor_matches(input int state, input int anchor);
    for (int n = 0; n < ENTRIES; n++)
      if (observed[anchor][n] !== state_word(state, anchor, n)) return 1'b0;
    return 1'b1;
  endfunction

  // why anchor a fits no allowed state: gone back, out of prefix order, mixed, or unknown
  function automatic void report_anchor(input longint start, input int anchor, input int low, input int high, input int bound_low);
    int whole;
    int old_words;
    int new_words;
    whole = -1;
    for (int state = 0; state < state_count && whole < 0; state++)
      if (anchor_matches(state, anchor)) whole = state;
    old_words = 0;
    new_words = 0;
    for (int n = 0; n < ENTRIES; n++) begin
      if (observed[anchor][n] === state_word(low, anchor, n)) old_words = old_words + 1;
      else if (observed[anchor][n] === state_word(high, anchor, n)) new_words = new_words + 1;
    end
    if (whole >= 0 && whole < seen_low[anchor])
      fail($sformatf("symbol of edge %0d: anchor %0d shows state %0d after an earlier symbol showed state %0d",
                     start, anchor, whole, seen_low[anchor]));
    else if (whole >= 0 && whole < low)
      fail($sformatf("symbol of edge %0d: anchor %0d shows state %0d, but state %0d was complete before the strobe",
                     start, anchor, whole, low));
    else if (whole >= low && whole <= high)
      fail($sformatf("symbol of edge %0d: anchor %0d shows state %0d, but an anchor before it shows state %0d or older",
                     start, anchor, whole, bound_low));
    else if (old_words + new_words == ENTRIES && high > low)
      fail($sformatf("symbol of edge %0d: anchor %0d is mixed, %0d entries of state %0d and %0d of state %0d",
                     start, anchor, old_words, low, new_words, high));
    else
      fail($sformatf("symbol of edge %0d: anchor %0d matches no allowed state %0d to %0d", start, anchor, low, high));
    for (int n = 0; n < ENTRIES; n++)
      if (observed[anchor][n] !== state_word(low, anchor, n))
        $display("  entry %2d seen %08h, state %0d %08h, state %0d %08h", n, observed[anchor][n],
                 low, state_word(low, anchor, n), high, state_word(high, anchor, n));
  endfunction

  function automatic void record_symbol(input longint start, input int prefix, input bit zero_new);
    if (streams_checked < MAX_SYMBOLS) begin
      symbol_prefix[streams_checked] = prefix;
      symbol_zero_new[streams_checked] = zero_new;
    end
    new_prefix_last = prefix;
    anchor_zero_new = zero_new;
    streams_checked = streams_checked + 1;
  endfunction

  // each anchor shows one state whole; the transitions in flight have reached a prefix each
  function automatic void check_symbol(input longint start);
    int done_count;
    int moving;
    bit settled;
    int bound;
    int new_prefix;
    int interpolation_errors;

    done_count = 0;
    moving = 0;
    settled = 1'b1;
    for (int id = tr_pinned; id < tr_count; id++) begin
      if (!tr_aborted[id] && tr_done[id] <= start) done_count = done_count + 1;
      else begin
        if (tr_aborted[id] || tr_begin[id] <= start + STREAM_RUN_EDGES) moving = moving + 1;
        if (!tr_aborted[id]) settled = 1'b0;
      end
    end

    for (int a = 0; a < ANCHORS; a++)
      for (int n = 0; n < ENTRIES; n++)
        observed[a][n] = capture[4 * a][32 * n +: 32];

    bound = moving;
    new_prefix = 0;
    for (int a = 0; a < ANCHORS; a++) begin
      int chosen;
      int low;
      chosen = -1;
      low = pin_base[a] + done_count;
      for (int d = bound; d >= 0 && chosen < 0; d--)
        if (low + d < state_count && low + d >= seen_low[a] && anchor_matches(low + d, a)) chosen = d;
      if (chosen < 0) begin
        report_anchor(start, a, low, low + moving < state_count ? low + moving : state_count - 1, low + bound);
        record_symbol(start, -1, 1'b0);
        return;
      end
      bound = chosen;
      if (chosen > 0) new_prefix = a + 1;
      if (a == 0) anchor_zero_new = chosen > 0;
      seen_state[a] = low + chosen;
      seen_low[a] = low + chosen;
    end

    interpolation_errors = 0;
    for (int c = 0; c < STREAM_CYCLES && interpolation_errors < 4; c++)
      for (int half = 0; half < 2; half++) begin
        int tone;
        int anchor;
        tone = 2 * c + half;
        anchor = tone / 8;
        for (int n = 0; n < ENTRIES; n++) begin
          logic [31:0] expected;
          expected = interpolate_word(observed[anchor][n], observed[anchor == ANCHORS - 1 ? anchor : anchor + 1][n],
                                      tone % 8, anchor == ANCHORS - 1);
          if (capture[c][512 * half + 32 * n +: 32] !== expected && interpolation_errors < 4) begin
            fail($sformatf("symbol of edge %0d, cycle %0d, tone %0d, entry %0d: seen %08h, interpolated %08h",
                           start, c, tone, n, capture[c][512 * half + 32 * n +: 32], expected));
            interpolation_errors = interpolation_errors + 1;
          end
        end
      end

    crossing_seen(start);
    record_symbol(start, new_prefix, anchor_zero_new);
    note($sformatf("symbol of edge %0d: %0d transitions in flight, %0d anchors ahead of the last, anchor 0 at state %0d, 255 at %0d",
                     start, moving, new_prefix, seen_state[0], seen_state[ANCHORS - 1]));
    if (settled) begin
      for (int a = 0; a < ANCHORS; a++) pin_base[a] = seen_state[a];
      tr_pinned = tr_count;
    end
  endfunction

  function automatic bit stream_running(input longint edge_now);
    return edge_now - last_start_edge >= 1 && edge_now - last_start_edge < STREAM_RUN_EDGES;
  endfunction

  function automatic void take_strobe();
    if (cycle - core_release_edge + 1 < STROBE_START_EDGE) begin
      strobe_edge = cycle;
      stream_maybe = 1'b1;
    end else if (stream_running(cycle)) begin
      strobes_ignored_expected = strobes_ignored_expected + 1;
    end else begin
      strobe_edge = cycle;
      stream_expected = 1'b1;
      last_start_edge = cycle;
      streams_started = streams_started + 1;
      set_strobes = set_strobes + 1;
      stream_started(cycle);
    end
  endfunction

  function automatic void end_stream();
    if (stream_length != STREAM_CYCLES)
      fail($sformatf("stream of edge %0d was valid for %0d cycles", stream_strobe, stream_length));
    if (figure_stream_cycles == 0 || stream_length != STREAM_CYCLES) figure_stream_cycles = stream_length;
    if (scoreboard_on && stream_length == STREAM_CYCLES) check_symbol(stream_strobe);
    stream_on = 1'b0;
  endfunction

  // monitor: a value sampled at edge e was driven after edge e-1
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (pd_coef_valid) fail("pd_coef_valid high during a core reset");
      if (pd_coef_data != '0) fail("pd_coef_data not zero during a core reset");
      stream_on = 1'b0;
      stream_expected = 1'b0;
      stream_maybe = 1'b0;
      last_start_edge = -100000;
    end else begin
      if (pd_sym_strobe) take_strobe();
      if (pd_coef_valid) begin
        if (!stream_on) begin
          if (stream_expected || stream_maybe) begin
            int first;
            first = int'(cycle - 1 - strobe_edge);
            if (first != FIRST_PAIR_EDGE)
              fail($sformatf("first pair of the strobe at edge %0d valid after edge %0d, expected %0d", strobe_edge, first, FIRST_PAIR_EDGE));
            if (first > figure_first_pair) figure_first_pair = first;
            if (stream_maybe) begin
              last_start_edge = strobe_edge;
              early_strobes_started = early_strobes_started + 1;
              stream_started(strobe_edge);
            end
            stream_on = 1'b1;
            stream_length = 0;
            stream_strobe = strobe_edge;
            stream_expected = 1'b0;
            stream_maybe = 1'b0;
          end else begin
            fail("pd_coef_valid rose with no strobe taken");
          end
        end
        if (stream_on) begin
          if (stream_length < STREAM_CYCLES) capture[stream_length] = pd_coef_data;
          stream_length = stream_length + 1;
        end
      end else begin
        if (pd_coef_data != '0) fail("pd_coef_data not zero while pd_coef_valid is low");
        if (stream_on) end_stream();
        if (stream_expected && cycle > strobe_edge + FIRST_PAIR_EDGE + 5) begin
          fail($sformatf("no stream after the strobe at edge %0d", strobe_edge));
          stream_expected = 1'b0;
        end
        if (stream_maybe && cycle > strobe_edge + FIRST_PAIR_EDGE + 5) stream_maybe = 1'b0;
      end
    end
  end

  // inputs change 1 ns after an edge, so the strobe is sampled at the next one
  task automatic strobe();
    @(posedge clk_core);
    #1;
    pd_sym_strobe = 1'b1;
    @(posedge clk_core);
    #1;
    pd_sym_strobe = 1'b0;
  endtask

  // a strobe sampled exactly at the given edge
  task automatic strobe_at(input longint edge_wanted);
    @(posedge clk_core);
    #1;
    if (cycle > edge_wanted) begin
      fail($sformatf("strobe for edge %0d asked at edge %0d", edge_wanted, cycle));
      return;
    end
    while (cycle < edge_wanted) begin
      @(posedge clk_core);
      #1;
    end
    pd_sym_strobe = 1'b1;
    @(posedge clk_core);
    #1;
    pd_sym_strobe = 1'b0;
  endtask

  task automatic wait_stream_idle();
    while (stream_on || stream_expected || stream_maybe) @(posedge clk_core);
    @(posedge clk_core);
  endtask

  function automatic void core_reset_started();
    core_resets = core_resets + 1;
    strobes_ignored_expected = 0;
    transitions_abort();
    ring_mark_core_reset();
    set_transition = -1;
    ready_mode = READY_HIGH;
  endfunction
