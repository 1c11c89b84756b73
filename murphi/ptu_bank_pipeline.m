const
  FRAME: 8;
  COMMIT_CYCLE: FRAME / 2;
  ANCHORS: 4;
  STREAM_ANCHORS: 3;
  SLOTS: 4;
  COLUMNS: 2;
  LAST_READ: 4 * (STREAM_ANCHORS - 1) + 1;

  -- a stream runs one frame past its last modelled read, so that streams start more than a frame apart as real ones do
  STREAM_END: LAST_READ + FRAME;
  RESET_MIN: 13;
  TAGS: 4;

  -- a reset lets every liveness check escape, so each model also runs with CORE_RESET false
  CORE_RESET: true;

type
  frame_t: 0..FRAME - 1;
  anchor_t: 0..ANCHORS - 1;
  slot_t: 0..SLOTS - 1;
  column_t: 0..COLUMNS - 1;
  word_t: 0..1;
  tag_t: 0..TAGS - 1;
  edge_t: 0..STREAM_END + 1;
  count_t: 0..SLOTS;
  op_t: enum { IDLE, READ, WRITE };

  access_t: record
    op: op_t;
    anchor: anchor_t;
    word: word_t;
    slot: slot_t;
    data: tag_t;
  end;

  read_data_t: record
    valid: boolean;
    anchor: anchor_t;
    slot: slot_t;
    word: word_t;
    data: tag_t;
  end;

  column_state_t: record
    port: access_t;
    captured: read_data_t;
    buffer: array [slot_t] of array [word_t] of tag_t;
    buffer_anchor: array [slot_t] of anchor_t;
    sequence: edge_t;
    first_word: tag_t;
    sreset: boolean;
    sram: array [anchor_t] of array [word_t] of tag_t;
  end;

  decision_t: record
    start: boolean;
    read: boolean;
    read_slot: slot_t;
    read_anchor: anchor_t;
    commit: boolean;
    commit_slot: slot_t;
    commit_anchor: anchor_t;
  end;

  entry_t: record
    slot: slot_t;
    anchor: anchor_t;
    done: boolean;
  end;

var
  -- bank columns
  column: array [column_t] of column_state_t;

  -- ptu_hazard
  frame: frame_t;
  owned: array [slot_t] of boolean;
  running: boolean;
  stream_edge: edge_t;
  strobe_reg: boolean;
  sync_first: boolean;
  sync_second: boolean;
  burst_reset: boolean;

  -- ptu_engine
  queue: array [slot_t] of entry_t;
  queued: count_t;
  next_anchor: anchor_t;
  read_request: boolean;
  read_anchor: anchor_t;
  commit_request: boolean;
  commit_slot: slot_t;
  commit_anchor: anchor_t;
  held: boolean;
  core_first: boolean;
  core_second: boolean;

  -- rst_core_n
  pin_low: boolean;
  pin_changed: boolean;
  low_edges: 0..RESET_MIN;

  -- reference
  expected: array [anchor_t] of tag_t;
  late_grant: array [anchor_t] of boolean;

function read_edge(a: anchor_t): edge_t;
begin
  if a = 0 then
    return 2;
  end;
  return 4 * a;
end;

function is_read(e: edge_t): boolean;
begin
  if e = 2 | e = 3 then
    return true;
  end;
  return e >= 4 & e % 4 <= 1 & e / 4 < STREAM_ANCHORS;
end;

function stream_anchor(e: edge_t): anchor_t;
begin
  if e <= 3 then
    return 0;
  end;
  return e / 4;
end;

function burst_on(c: column_t; a: anchor_t): boolean;
begin
  return column[c].port.op = WRITE & column[c].port.anchor = a;
end;

-- the broadcast is combinational in ptu_hazard and is captured by every column at the coming edge
function decide(): decision_t;
var
  d: decision_t;
  next_frame: frame_t;
  g: edge_t;
begin
  d.start := false;
  d.read := false;
  d.commit := false;
  if burst_reset then
    return d;
  end;
  next_frame := (frame + 1) % FRAME;
  d.start := strobe_reg & !running;

  if next_frame = 0 & read_request then
    for s: slot_t do
      if !d.read & !owned[s] then
        d.read := true;
        d.read_slot := s;
        d.read_anchor := read_anchor;
      end;
    end;
  end;

  -- hold rule at g = r_a - 1
  if next_frame = COMMIT_CYCLE & commit_request then
    if d.start then
      g := 1;
    elsif running then
      g := stream_edge + 1;
    else
      g := 0;
    end;
    if !(g > 0 & g + 1 = read_edge(commit_anchor)) then
      d.commit := true;
      d.commit_slot := commit_slot;
      d.commit_anchor := commit_anchor;
    end;
  end;
  return d;
end;

-- a data tag counts commits back from the last granted one (tag 0), so every grant shifts the tags of its anchor
procedure shift(a: anchor_t);
begin
  for c: column_t do
    alias col: column[c] do
      for w: word_t do
        col.sram[a][w] := (col.sram[a][w] + TAGS - 1) % TAGS;
      end;
      if col.captured.valid & col.captured.anchor = a then
        col.captured.data := (col.captured.data + TAGS - 1) % TAGS;
      end;
      for s: slot_t do
        if !isundefined(col.buffer_anchor[s]) & col.buffer_anchor[s] = a then
          for w: word_t do
            if !isundefined(col.buffer[s][w]) then
              col.buffer[s][w] := (col.buffer[s][w] + TAGS - 1) % TAGS;
            end;
          end;
        end;
      end;
      if col.port.op = WRITE & col.port.anchor = a then
        col.port.data := (col.port.data + TAGS - 1) % TAGS;
      end;
      if !isundefined(col.first_word) & stream_anchor(col.sequence) = a then
        col.first_word := (col.first_word + TAGS - 1) % TAGS;
      end;
    end;
  end;
  if running then
    expected[a] := (expected[a] + TAGS - 1) % TAGS;
  end;
end;

procedure clear_engine();
begin
  for i: slot_t do
    undefine queue[i];
  end;
  queued := 0;
  next_anchor := 0;
end;

startstate "after reset"
begin
  for c: column_t do
    column[c].port.op := IDLE;
    undefine column[c].port.anchor;
    undefine column[c].port.word;
    undefine column[c].port.slot;
    undefine column[c].port.data;
    column[c].captured.valid := false;
    undefine column[c].captured.anchor;
    undefine column[c].captured.slot;
    undefine column[c].captured.word;
    undefine column[c].captured.data;
    undefine column[c].buffer;
    undefine column[c].buffer_anchor;
    undefine column[c].sequence;
    undefine column[c].first_word;
    column[c].sreset := false;
    for a: anchor_t do
      for w: word_t do
        column[c].sram[a][w] := 0;
      end;
    end;
  end;

  frame := 0;
  for s: slot_t do
    owned[s] := false;
  end;
  running := false;
  undefine stream_edge;
  strobe_reg := false;
  sync_first := false;
  sync_second := false;
  burst_reset := false;

  clear_engine();
  read_request := false;
  undefine read_anchor;
  commit_request := false;
  undefine commit_slot;
  undefine commit_anchor;
  held := false;
  core_first := true;
  core_second := true;

  pin_low := false;
  pin_changed := false;
  low_edges := 0;

  for a: anchor_t do
    late_grant[a] := false;
  end;
  undefine expected;
end;

-- rst_core_n changes between edges. The engine is cleared at once, but its request registers and the
-- strobe register take the synchronous burst-path reset, so no input of the broadcast changes within a cycle.
rule "rst_core_n falls"
  CORE_RESET & !pin_low & !pin_changed
==>
begin
  pin_low := true;
  pin_changed := true;
  low_edges := 0;
  core_first := false;
  core_second := false;
  clear_engine();
end;

rule "rst_core_n rises"
  pin_low & !pin_changed & low_edges = RESET_MIN
==>
begin
  pin_low := false;
  pin_changed := true;
end;

-- late_core and late_burst let the first stage of a synchronizer miss an asynchronous change by one edge.
-- The burst path synchronizes the output of ptu_reset_sync, so only its assertion is asynchronous.
-- The engine sets a request only where it can be taken next: reads before frame cycle 0, commits before C.
ruleset strobe: boolean; want_read: boolean; finish: boolean; late_core: boolean; late_burst: boolean do
rule "clk_core edge"
  (late_core -> (pin_changed & !pin_low)) & (late_burst -> (pin_changed & pin_low))
  & (want_read -> (!burst_reset & (frame + 1) % FRAME = FRAME - 1))
  & (finish -> (!burst_reset & (frame + 1) % FRAME = COMMIT_CYCLE - 1))
==>
var
  d: decision_t;
  a: anchor_t;
  w: word_t;
  value: tag_t;
  last: array [column_t] of tag_t;
  read_last: boolean;
  read_anchor_now: anchor_t;
  found: boolean;
  commit_edge: boolean;
begin
  d := decide();
  commit_edge := (frame + 1) % FRAME = COMMIT_CYCLE;
  read_last := false;

  -- commit reference
  if d.commit then
    a := d.commit_anchor;
    for c: column_t do
      for x: word_t do
        assert !isundefined(column[c].buffer[d.commit_slot][x]) "commit of a slot whose words are not in the buffer";
        assert column[c].buffer[d.commit_slot][x] = 1 "commit is not the update of the last granted value";
      end;
    end;
  end;

  -- macros and column registers
  for c: column_t do
    alias col: column[c] do
      if col.captured.valid then
        col.buffer[col.captured.slot][col.captured.word] := col.captured.data;
      end;

      if !isundefined(col.sequence) & is_read(col.sequence + 1) then
        assert running | burst_reset | col.sreset "stream read at a column that ptu_hazard did not start";
        a := stream_anchor(col.sequence + 1);
        w := (col.sequence + 1) % 2;
        assert !(col.port.op = WRITE & col.port.anchor = a & col.port.word = w) "port-0 write and port-1 read of one address in one cycle";
        value := col.sram[a][w];
        if !running then
          undefine col.first_word;
        elsif w = 0 then
          col.first_word := value;
        else
          assert col.first_word = value "symbol sees a split anchor within one bank";
          undefine col.first_word;
          last[c] := value;
          read_last := true;
          read_anchor_now := a;
        end;
      end;

      col.captured.valid := false;
      undefine col.captured.anchor;
      undefine col.captured.slot;
      undefine col.captured.word;
      undefine col.captured.data;
      if col.port.op = READ then
        col.captured.valid := true;
        col.captured.anchor := col.port.anchor;
        col.captured.slot := col.port.slot;
        col.captured.word := col.port.word;
        col.captured.data := col.sram[col.port.anchor][col.port.word];
      elsif col.port.op = WRITE then
        col.sram[col.port.anchor][col.port.word] := col.port.data;
      end;

      if col.sreset then
        col.port.op := IDLE;
        undefine col.port.anchor;
        undefine col.port.word;
        undefine col.port.slot;
        undefine col.port.data;
        undefine col.sequence;
        undefine col.first_word;
      else
        if col.port.op != IDLE & col.port.word = 0 then
          assert !d.read & !d.commit "grant while port 0 is busy";
          col.port.word := 1;
          if col.port.op = WRITE then
            col.port.data := col.buffer[col.port.slot][1];
            undefine col.buffer[col.port.slot];
            undefine col.buffer_anchor[col.port.slot];
          end;
        elsif d.commit then
          col.port.op := WRITE;
          col.port.anchor := d.commit_anchor;
          col.port.word := 0;
          col.port.slot := d.commit_slot;
          col.port.data := col.buffer[d.commit_slot][0];
        elsif d.read then
          col.port.op := READ;
          col.port.anchor := d.read_anchor;
          col.port.word := 0;
          col.port.slot := d.read_slot;
          undefine col.port.data;
          undefine col.buffer[d.read_slot];
          col.buffer_anchor[d.read_slot] := d.read_anchor;
        else
          col.port.op := IDLE;
          undefine col.port.anchor;
          undefine col.port.word;
          undefine col.port.slot;
          undefine col.port.data;
        end;

        if d.start then
          col.sequence := 1;
        elsif !isundefined(col.sequence) then
          if col.sequence = STREAM_END then
            undefine col.sequence;
          else
            col.sequence := col.sequence + 1;
          end;
        end;
      end;
      col.sreset := burst_reset;
    end;
  end;

  -- what the symbol saw
  if read_last then
    a := read_anchor_now;
    for c: column_t do
      assert last[c] = last[0] "symbol sees a split anchor across banks";
    end;
    assert last[0] = expected[a] | (late_grant[a] & last[0] = (expected[a] + 1) % TAGS) "symbol misses a commit granted at or before the strobe edge";
  end;

  -- ptu_hazard
  if burst_reset then
    frame := 0;
    for s: slot_t do
      owned[s] := false;
    end;
    running := false;
    undefine stream_edge;
    strobe_reg := false;
    undefine expected;
    for x: anchor_t do
      late_grant[x] := false;
    end;
    for c: column_t do
      undefine column[c].buffer;
      undefine column[c].buffer_anchor;
    end;
  else
    frame := (frame + 1) % FRAME;
    if d.read then
      owned[d.read_slot] := true;
    end;
    if d.commit then
      owned[d.commit_slot] := false;
    end;
    if d.start then
      running := true;
      stream_edge := 1;
      for x: anchor_t do
        expected[x] := 0;
        late_grant[x] := false;
      end;
    elsif running then
      if stream_edge = STREAM_END then
        running := false;
        undefine stream_edge;
        undefine expected;
        for x: anchor_t do
          late_grant[x] := false;
        end;
      else
        stream_edge := stream_edge + 1;
      end;
    end;
    strobe_reg := strobe & !running;
  end;
  if d.commit then
    a := d.commit_anchor;
    shift(a);
    if running then
      assert !late_grant[a] "two grants of one anchor during one stream";
      late_grant[a] := true;
    end;
  end;
  if burst_reset | d.commit then
    held := false;
  elsif commit_edge & commit_request then
    assert !held "commit held for a second frame";
    held := true;
  end;
  burst_reset := sync_second;
  sync_second := sync_first;
  if !late_burst then
    sync_first := !core_second;
  end;

  -- ptu_engine
  if core_second then
    if d.read then
      assert queued < SLOTS "read grant with every slot of the engine in use";
      queue[queued].slot := d.read_slot;
      queue[queued].anchor := d.read_anchor;
      queue[queued].done := false;
      queued := queued + 1;
      next_anchor := (next_anchor + 1) % ANCHORS;
    end;
    if d.commit then
      assert queued > 0 & queue[0].slot = d.commit_slot "commit grant for a slot the engine does not hold at its head";
      for i: slot_t do
        if i < SLOTS - 1 & i + 1 < queued then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[queued - 1];
      queued := queued - 1;
    end;
    if finish then
      found := false;
      for i: slot_t do
        if !found & i < queued then
          if !queue[i].done then
            found := true;
            if forall c: column_t do forall x: word_t do !isundefined(column[c].buffer[queue[i].slot][x]) end end then
              queue[i].done := true;
              for c: column_t do
                for x: word_t do
                  column[c].buffer[queue[i].slot][x] := (column[c].buffer[queue[i].slot][x] + 1) % TAGS;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- engine request registers
  if burst_reset then
    read_request := false;
    undefine read_anchor;
    commit_request := false;
    undefine commit_slot;
    undefine commit_anchor;
  else
    if d.read then
      read_request := false;
      undefine read_anchor;
    end;
    if d.commit then
      commit_request := false;
      undefine commit_slot;
      undefine commit_anchor;
    end;
    if core_second then
      if !commit_request & queued > 0 then
        if queue[0].done then
          commit_request := true;
          commit_slot := queue[0].slot;
          commit_anchor := queue[0].anchor;
        end;
      end;
      if !read_request & want_read then
        read_request := true;
        read_anchor := next_anchor;
      end;
    end;
  end;

  -- ptu_reset_sync and the pin
  if pin_low then
    core_first := false;
    core_second := false;
    if low_edges < RESET_MIN then
      low_edges := low_edges + 1;
    end;
  else
    core_second := core_first;
    if !late_core then
      core_first := true;
    end;
  end;
  pin_changed := false;
end;
end;

invariant "every bank holds both words of a burst or neither"
  forall c: column_t do
    forall x: anchor_t do
      burst_on(c, x) | column[c].sram[x][0] = column[c].sram[x][1]
    end
  end;

invariant "banks agree on every anchor without a burst in flight"
  forall x: anchor_t do
    (exists c: column_t do burst_on(c, x) end)
    | (forall c: column_t do column[c].sram[x][0] = column[0].sram[x][0] end)
  end;

invariant "slot table matches the engine"
  !core_second | burst_reset | column[0].sreset
  | forall s: slot_t do
      owned[s] = (exists i: slot_t do i < queued & queue[i].slot = s end)
    end;

invariant "no slot held twice"
  forall i: slot_t do
    forall j: slot_t do
      i = j | i >= queued | j >= queued | queue[i].slot != queue[j].slot
    end
  end;

invariant "every column follows the stream of ptu_hazard"
  burst_reset | column[0].sreset
  | forall c: column_t do
      (isundefined(column[c].sequence) & !running)
      | (!isundefined(column[c].sequence) & running & column[c].sequence = stream_edge)
    end;

liveness "engine queue drains" queued = 0;

liveness "stream ends" !running;
