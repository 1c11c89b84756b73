const
  ANCHORS: 4;
  SLOTS: 4;
  COLUMNS: 2;

  -- grants of one anchor during one stream that the tags still tell apart from an old value
  LATE_MAX: 3;
  TAGS: LATE_MAX + 2;

  -- a reset lets every liveness check escape, so each model also runs with CORE_RESET false
  CORE_RESET: true;

type
  anchor_t: 0..ANCHORS - 1;
  slot_t: 0..SLOTS - 1;
  column_t: 0..COLUMNS - 1;
  word_t: 0..1;
  tag_t: 0..TAGS - 1;
  count_t: 0..SLOTS;
  job_t: enum { NO_JOB, PASS, RING_COMMIT, RING_READ };
  stage_t: enum { FETCHING, CORRECTING, COMPLETE, STAGED };
  stream_t: enum { STREAM_IDLE, AT_WORD0, AT_WORD1 };
  answer_t: enum { NO_ANSWER, ANSWER_OK, ANSWER_RESET };

  entry_t: record
    slot: slot_t;
    anchor: anchor_t;
    stage: stage_t;
  end;

  read_request_t: record
    valid: boolean;
    anchor: anchor_t;
    noread: boolean;
  end;

  commit_request_t: record
    valid: boolean;
    slot: slot_t;
    anchor: anchor_t;
  end;

  release_t: record
    valid: boolean;
    slot: slot_t;
  end;

  burst_t: record
    active: boolean;
    anchor: anchor_t;
    word: word_t;
    data: tag_t;
    taken: array [column_t] of boolean;
  end;

var
  -- ring node and registers
  ring_waiting: boolean;
  ring_job: job_t;
  ring_first: anchor_t;
  ring_last: anchor_t;
  ring_taken: boolean;
  answer: answer_t;

  -- ptu_ingress
  set_latched: boolean;

  -- ptu_engine
  job: job_t;
  job_next: anchor_t;
  job_last: anchor_t;
  job_issued: boolean;
  inflight: array [slot_t] of entry_t;
  inflight_count: count_t;
  read_request: read_request_t;
  commit_request: commit_request_t;
  release: release_t;

  -- ptu_hazard
  owned: array [slot_t] of boolean;
  strobe_reg: boolean;
  stream: stream_t;
  stream_anchor: anchor_t;
  advanced: boolean;
  burst: burst_t;

  -- core reset, at once and on the burst path
  core_reset: boolean;
  burst_path_reset: boolean;

  -- banks
  sram: array [column_t] of array [anchor_t] of array [word_t] of tag_t;
  buffer: array [slot_t] of tag_t;
  buffer_anchor: array [slot_t] of anchor_t;

  -- reference (a tag counts commits back from the last granted one)
  expected: array [anchor_t] of tag_t;
  late_grants: array [anchor_t] of 0..LATE_MAX;
  first_word: array [column_t] of tag_t;
  last_committed: anchor_t;
  behind: boolean;

procedure shift(a: anchor_t);
begin
  for c: column_t do
    for w: word_t do
      sram[c][a][w] := (sram[c][a][w] + TAGS - 1) % TAGS;
    end;
  end;
  for s: slot_t do
    if !isundefined(buffer_anchor[s]) & buffer_anchor[s] = a & !isundefined(buffer[s]) then
      buffer[s] := (buffer[s] + TAGS - 1) % TAGS;
    end;
  end;
  if stream != STREAM_IDLE then
    expected[a] := (expected[a] + TAGS - 1) % TAGS;
    if stream = AT_WORD1 & stream_anchor = a then
      for c: column_t do
        first_word[c] := (first_word[c] + TAGS - 1) % TAGS;
      end;
    end;
  end;
end;

procedure clear_engine();
begin
  job := NO_JOB;
  undefine job_next;
  undefine job_last;
  job_issued := false;
  for s: slot_t do
    undefine inflight[s];
  end;
  inflight_count := 0;
  undefine last_committed;
end;

procedure pop_inflight();
begin
  for i: slot_t do
    if i < SLOTS - 1 & i + 1 < inflight_count then
      inflight[i] := inflight[i + 1];
    end;
  end;
  undefine inflight[inflight_count - 1];
  inflight_count := inflight_count - 1;
end;

procedure end_stream();
begin
  stream := STREAM_IDLE;
  undefine stream_anchor;
  undefine expected;
  undefine first_word;
  for a: anchor_t do
    late_grants[a] := 0;
  end;
  behind := false;
end;

function burst_open(a: anchor_t): boolean;
begin
  return burst.active & burst.anchor = a;
end;

-- A commit of the anchor that the stream reads next, or is reading, would meet its reads (g = r_a - 1).
-- With the strobe sampled and the start not yet sent, that is anchor 0.
function hold(a: anchor_t): boolean;
begin
  return (strobe_reg & stream = STREAM_IDLE & a = 0)
       | (stream != STREAM_IDLE & stream_anchor = a);
end;

startstate "after reset"
begin
  ring_waiting := false;
  ring_job := NO_JOB;
  undefine ring_first;
  undefine ring_last;
  ring_taken := false;
  answer := NO_ANSWER;
  set_latched := false;

  clear_engine();
  read_request.valid := false;
  undefine read_request.anchor;
  undefine read_request.noread;
  commit_request.valid := false;
  undefine commit_request.slot;
  undefine commit_request.anchor;
  release.valid := false;
  undefine release.slot;

  for s: slot_t do
    owned[s] := false;
  end;
  strobe_reg := false;
  advanced := false;
  burst.active := false;
  undefine burst.anchor;
  undefine burst.word;
  undefine burst.data;
  undefine burst.taken;

  core_reset := false;
  burst_path_reset := false;

  for c: column_t do
    for a: anchor_t do
      for w: word_t do
        sram[c][a][w] := 0;
      end;
    end;
  end;
  undefine buffer;
  undefine buffer_anchor;
  end_stream();
end;

-- ring node and registers

ruleset kind: job_t; first: anchor_t; last: anchor_t do
rule "ring sends COMMIT or READ"
  !ring_waiting & answer = NO_ANSWER & (kind = RING_COMMIT | kind = RING_READ)
  & first <= last & (kind = RING_READ -> first = last)
==>
begin
  ring_waiting := true;
  if core_reset then
    answer := ANSWER_RESET;
  else
    ring_job := kind;
    ring_first := first;
    ring_last := last;
    ring_taken := false;
  end;
end;
end;

rule "ring takes its answer"
  answer != NO_ANSWER
==>
begin
  assert ring_waiting "answer without a request";
  ring_waiting := false;
  answer := NO_ANSWER;
end;

rule "ingress latches a set"
  !set_latched & !core_reset
==>
begin
  set_latched := true;
end;

-- ptu_engine

rule "engine starts a job"
  job = NO_JOB & !core_reset & (set_latched | (ring_job != NO_JOB & !ring_taken))
==>
begin
  assert inflight_count = 0 "job starts with anchors in flight";
  if set_latched then
    job := PASS;
    job_next := 0;
    job_last := ANCHORS - 1;
    set_latched := false;
  else
    job := ring_job;
    job_next := ring_first;
    job_last := ring_last;
    ring_taken := true;
  end;
  job_issued := false;
  undefine last_committed;
  behind := false;
end;

rule "engine asks for a slot"
  job != NO_JOB & !core_reset & !burst_path_reset & !job_issued & !read_request.valid
==>
begin
  read_request.valid := true;
  read_request.anchor := job_next;
  read_request.noread := job = RING_COMMIT;
end;

rule "engine has the operands"
  !core_reset & inflight_count > 0
  & exists i: slot_t do i < inflight_count & inflight[i].stage = FETCHING end
==>
var
  found: boolean;
begin
  found := false;
  for i: slot_t do
    if !found & i < inflight_count then
      if inflight[i].stage = FETCHING then
        found := true;
        assert !isundefined(buffer[inflight[i].slot]) "operands of a slot that holds no words";
        if job = RING_READ then
          inflight[i].stage := STAGED;
        else
          inflight[i].stage := CORRECTING;
        end;
      end;
    end;
  end;
end;

-- corrections land in order, so only the oldest anchor still correcting completes
rule "engine corrections land"
  !core_reset & inflight_count > 0
  & exists i: slot_t do i < inflight_count & inflight[i].stage = CORRECTING end
==>
var
  found: boolean;
  s: slot_t;
begin
  found := false;
  for i: slot_t do
    if !found & i < inflight_count then
      if inflight[i].stage = CORRECTING then
        found := true;
        s := inflight[i].slot;
        inflight[i].stage := COMPLETE;
        if job = RING_COMMIT then
          buffer[s] := 1;
        else
          buffer[s] := (buffer[s] + 1) % TAGS;
        end;
      end;
    end;
  end;
end;

rule "engine asks for its commit"
  !core_reset & !burst_path_reset & inflight_count > 0 & !commit_request.valid
  & inflight[0].stage = COMPLETE
==>
begin
  commit_request.valid := true;
  commit_request.slot := inflight[0].slot;
  commit_request.anchor := inflight[0].anchor;
end;

rule "engine frees a staged slot"
  !core_reset & !burst_path_reset & inflight_count > 0 & !release.valid & inflight[0].stage = STAGED
==>
begin
  release.valid := true;
  release.slot := inflight[0].slot;
  pop_inflight();
end;

rule "engine ends its job"
  !core_reset & job != NO_JOB & job_issued & inflight_count = 0
  & !commit_request.valid & !release.valid & !burst.active
==>
begin
  if job != PASS then
    assert ring_waiting & ring_taken "ring job ends without a request";
    answer := ANSWER_OK;
    ring_job := NO_JOB;
    undefine ring_first;
    undefine ring_last;
    ring_taken := false;
  end;
  clear_engine();
end;

-- ptu_hazard

rule "hazard grants a slot"
  read_request.valid & !burst_path_reset & !burst.active
  & exists s: slot_t do !owned[s] end
==>
var
  slot: slot_t;
  found: boolean;
  a: anchor_t;
begin
  found := false;
  for s: slot_t do
    if !found & !owned[s] then
      found := true;
      slot := s;
    end;
  end;
  a := read_request.anchor;
  owned[slot] := true;
  buffer_anchor[slot] := a;
  if read_request.noread then
    undefine buffer[slot];
  else
    for c: column_t do
      assert sram[c][a][0] = sram[0][a][0] & sram[c][a][1] = sram[0][a][0] "port-0 read of a split anchor";
    end;
    buffer[slot] := sram[0][a][0];
  end;

  if !core_reset then
    assert job != NO_JOB & !job_issued & inflight_count < SLOTS & job_next = a "slot granted for a read the engine did not ask";
    inflight[inflight_count].slot := slot;
    inflight[inflight_count].anchor := a;
    if read_request.noread then
      inflight[inflight_count].stage := CORRECTING;
    else
      inflight[inflight_count].stage := FETCHING;
    end;
    inflight_count := inflight_count + 1;
    if job_next = job_last then
      job_issued := true;
    else
      job_next := job_next + 1;
    end;
  end;
  read_request.valid := false;
  undefine read_request.anchor;
  undefine read_request.noread;
end;

-- A job commits one anchor a frame (six cycles or more) and the stream reads one every four,
-- so the stream moves on between two grants.
rule "hazard grants a commit"
  commit_request.valid & !burst_path_reset & !burst.active
  & !hold(commit_request.anchor)
  & (stream = STREAM_IDLE | advanced)
==>
var
  a: anchor_t;
  s: slot_t;
begin
  a := commit_request.anchor;
  s := commit_request.slot;
  assert owned[s] "commit of a free slot";
  assert buffer_anchor[s] = a "commit of a slot that holds another anchor";
  assert buffer[s] = 1 "commit is not the update of the last granted value";

  shift(a);
  owned[s] := false;
  burst.active := true;
  burst.anchor := a;
  burst.word := 0;
  burst.data := buffer[s];
  for c: column_t do
    burst.taken[c] := true;
  end;
  undefine buffer[s];
  undefine buffer_anchor[s];

  if stream != STREAM_IDLE then
    assert late_grants[a] < LATE_MAX "more grants of one anchor during a stream than the tags tell apart";
    late_grants[a] := late_grants[a] + 1;
    if a < stream_anchor then
      behind := true;
    else
      assert !behind "stream sees a later anchor of a job new after an earlier one old";
    end;
  end;
  advanced := false;

  if !core_reset then
    assert inflight_count > 0 & inflight[0].slot = s "commit granted for a slot not at the head of the engine";
    assert isundefined(last_committed) | last_committed + 1 = a "commits of a job out of anchor order";
    last_committed := a;
    pop_inflight();
  end;
  commit_request.valid := false;
  undefine commit_request.slot;
  undefine commit_request.anchor;
end;

rule "hazard frees a released slot"
  release.valid & !burst_path_reset
==>
begin
  assert owned[release.slot] "release of a free slot";
  owned[release.slot] := false;
  undefine buffer[release.slot];
  undefine buffer_anchor[release.slot];
  release.valid := false;
  undefine release.slot;
end;

rule "bank ports write a burst word"
  burst.active
==>
begin
  for c: column_t do
    if burst.taken[c] then
      sram[c][burst.anchor][burst.word] := burst.data;
    end;
  end;
  if burst.word = 0 then
    burst.word := 1;
  else
    burst.active := false;
    undefine burst.anchor;
    undefine burst.word;
    undefine burst.data;
    undefine burst.taken;
  end;
end;

-- stream
-- A burst takes two edges and the stream four an anchor, so a burst granted before the stream
-- reaches its anchor is written before the stream reads it.

rule "strobe sampled"
  !strobe_reg & stream = STREAM_IDLE & !burst_path_reset
==>
begin
  strobe_reg := true;
end;

rule "hazard starts the stream"
  strobe_reg & stream = STREAM_IDLE & !burst_path_reset & !burst_open(0)
==>
begin
  strobe_reg := false;
  stream := AT_WORD0;
  stream_anchor := 0;
  for a: anchor_t do
    expected[a] := 0;
    late_grants[a] := 0;
  end;
  behind := false;
  advanced := true;
end;

rule "stream reads word 0"
  stream = AT_WORD0
==>
begin
  for c: column_t do
    first_word[c] := sram[c][stream_anchor][0];
  end;
  stream := AT_WORD1;
end;

rule "stream reads word 1"
  stream = AT_WORD1
  & (stream_anchor < ANCHORS - 1 -> !burst_open(stream_anchor + 1))
==>
var
  value: tag_t;
  a: anchor_t;
begin
  a := stream_anchor;
  value := sram[0][a][1];
  for c: column_t do
    assert sram[c][a][1] = first_word[c] "symbol sees a split anchor within one bank";
    assert sram[c][a][1] = value "symbol sees a split anchor across banks";
  end;
  assert (value + TAGS - expected[a]) % TAGS <= late_grants[a] "symbol misses a commit granted before the strobe";
  undefine first_word;
  if a = ANCHORS - 1 then
    end_stream();
  else
    stream := AT_WORD0;
    stream_anchor := a + 1;
    advanced := true;
  end;
end;

-- core reset

rule "core reset asserted"
  CORE_RESET & !core_reset
==>
begin
  core_reset := true;
  clear_engine();
  set_latched := false;
  if ring_waiting & answer = NO_ANSWER then
    answer := ANSWER_RESET;
  end;
  ring_job := NO_JOB;
  undefine ring_first;
  undefine ring_last;
  ring_taken := false;
end;

rule "burst path reset"
  core_reset & !burst_path_reset
==>
begin
  burst_path_reset := true;
  for s: slot_t do
    owned[s] := false;
  end;
  undefine buffer;
  undefine buffer_anchor;
  strobe_reg := false;
  end_stream();
  advanced := false;
  read_request.valid := false;
  undefine read_request.anchor;
  undefine read_request.noread;
  commit_request.valid := false;
  undefine commit_request.slot;
  undefine commit_request.anchor;
  release.valid := false;
  undefine release.slot;
end;

-- the burst-path reset comes from the core reset synchronizer, so it is released after the rest of the core
rule "core reset released"
  core_reset & burst_path_reset & !burst.active
==>
begin
  core_reset := false;
end;

rule "burst path released"
  !core_reset & burst_path_reset
==>
begin
  burst_path_reset := false;
end;

invariant "every bank holds both words of a burst or neither"
  forall c: column_t do
    forall a: anchor_t do
      burst_open(a) | sram[c][a][0] = sram[c][a][1]
    end
  end;

invariant "banks agree on every anchor without a burst in flight"
  forall a: anchor_t do
    burst_open(a) | forall c: column_t do sram[c][a][0] = sram[0][a][0] end
  end;

invariant "every owned slot belongs to exactly one anchor in flight"
  core_reset
  | forall s: slot_t do
      owned[s] = ((exists i: slot_t do i < inflight_count & inflight[i].slot = s end)
                  | (release.valid & release.slot = s))
    end;

invariant "no two anchors in flight share a slot"
  forall i: slot_t do
    forall j: slot_t do
      i = j | i >= inflight_count | j >= inflight_count | inflight[i].slot != inflight[j].slot
    end
  end;

invariant "ring job waits while a pass runs"
  job = PASS -> !(ring_taken & ring_job != NO_JOB);

liveness "commit requests are granted" !commit_request.valid;

liveness "passes end" job != PASS;

liveness "ring requests are answered" !ring_waiting;

liveness "streams end" stream = STREAM_IDLE;
