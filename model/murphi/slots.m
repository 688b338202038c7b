-- LLR slots, engine queue and reorder buffer of one instance

const
  LLR_SLOTS: 3;
  QUEUE_LIMIT: 2;   -- a failure joins the queue while fewer than this many slots wait or load
  ROB_SLOTS: 3;
  IDS: ROB_SLOTS + 2;

type
  slot_t: 0..LLR_SLOTS-1;
  rob_t: 0..ROB_SLOTS-1;
  id_t: 0..IDS-1;
  slot_state_t: enum { Free, Capturing, Predecoding, Waiting, Loading };
  stage_t: enum { Captured, Deciding, Decided, Dropped };
  source_t: enum { FromPredecoder, FromEngine };
  engine_state_t: enum { EngineIdle, EngineLoad, EngineIterate, EngineUnload };

  -- time of a codeword: 0 before its take limit, 1 before its last
  -- iteration start, 2 after it and until its window
  codeword_t: record
    live: boolean;
    stage: stage_t;
    time: 0..2;
    queued: boolean;
    written: boolean;
    expect: source_t;
  end;

  rob_entry_t: record
    full: boolean;
    cw: id_t;
    source: source_t;
    read: boolean;
  end;

var
  slot_state: array [slot_t] of slot_state_t;
  slot_cw: array [slot_t] of id_t;
  cw: array [id_t] of codeword_t;
  rob: array [rob_t] of rob_entry_t;
  next_q: id_t;
  next_read: id_t;
  pre_busy: boolean;
  pre_cw: id_t;
  pre_slot: slot_t;
  engine: engine_state_t;
  engine_cw: id_t;
  engine_slot: slot_t;
  resets_left: 0..1;

function age(q: id_t): id_t;
begin
  return (q + IDS - next_read) % IDS;
end;

function older_time(q: id_t): 0..2;
var p: id_t;
begin
  if q = next_read then
    return 2;
  end;
  p := (q + IDS - 1) % IDS;
  if !cw[p].live then
    return 2;
  end;
  return cw[p].time;
end;

function busy_slots(): 0..LLR_SLOTS;
var n: 0..LLR_SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slot_state[s] = Waiting | slot_state[s] = Loading then
      n := n + 1;
    end;
  end;
  return n;
end;

function capturing(): boolean;
begin
  return exists s: slot_t do slot_state[s] = Capturing endexists;
end;

procedure free_slot(s: slot_t);
begin
  slot_state[s] := Free;
  undefine slot_cw[s];
end;

procedure core_reset();
begin
  for s: slot_t do
    free_slot(s);
  end;
  for q: id_t do
    undefine cw[q];
    cw[q].live := false;
  end;
  for r: rob_t do
    undefine rob[r];
    rob[r].full := false;
  end;
  next_q := 0;
  next_read := 0;
  pre_busy := false;
  undefine pre_cw;
  undefine pre_slot;
  engine := EngineIdle;
  undefine engine_cw;
  undefine engine_slot;
end;

ruleset resets: 0..1 do
  startstate "start"
    core_reset();
    resets_left := resets;
  end;
end;

-- capture
-- An own start within 1,440 cycles of the last beat of the last decoded
-- codeword is captured blank and owns nothing but its window, so it is left
-- out here. The pre-decoder finishes its decision and transfer within those
-- 1,440 cycles, so a start that takes a slot waits for it. Decoded last
-- beats are at least 1,920 cycles apart, so codeword q + ROB_SLOTS + 1
-- starts after the window of q has ended, and at most ROB_SLOTS + 1
-- codewords are numbered at once.
rule "capture start"
  !capturing() & !pre_busy & age(next_q) <= ROB_SLOTS
==>
var found: boolean;
begin
  found := false;
  for s: slot_t do
    if !found & slot_state[s] = Free then
      found := true;
      slot_state[s] := Capturing;
      slot_cw[s] := next_q;
    end;
  end;
  assert found "own start finds no free LLR slot";
  cw[next_q].live := true;
  cw[next_q].stage := Captured;
  cw[next_q].time := 0;
  cw[next_q].queued := false;
  cw[next_q].written := false;
  cw[next_q].expect := FromPredecoder;
  next_q := (next_q + 1) % IDS;
end;

ruleset s: slot_t do
  rule "capture abandoned"
    slot_state[s] = Capturing
  ==>
  begin
    cw[slot_cw[s]].stage := Dropped;
    free_slot(s);
  end;

  rule "capture end"
    slot_state[s] = Capturing
  ==>
  begin
    assert !pre_busy "pre-decoder busy at a last beat";
    slot_state[s] := Predecoding;
    cw[slot_cw[s]].stage := Deciding;
    pre_busy := true;
    pre_cw := slot_cw[s];
    pre_slot := s;
  end;
end;

-- pre-decoder
rule "pre-decoder succeeds"
  pre_busy & cw[pre_cw].stage = Deciding
==>
begin
  assert slot_state[pre_slot] = Predecoding & slot_cw[pre_slot] = pre_cw "pre-decoder slot not its own";
  cw[pre_cw].stage := Decided;
  free_slot(pre_slot);
  undefine pre_slot;
end;

rule "pre-decoder fails"
  pre_busy & cw[pre_cw].stage = Deciding
==>
begin
  assert slot_state[pre_slot] = Predecoding & slot_cw[pre_slot] = pre_cw "pre-decoder slot not its own";
  cw[pre_cw].stage := Decided;
  if busy_slots() < QUEUE_LIMIT then
    slot_state[pre_slot] := Waiting;
    cw[pre_cw].queued := true;
  else
    free_slot(pre_slot);
  end;
  undefine pre_slot;
end;

rule "pre-decoder transfer"
  pre_busy & cw[pre_cw].stage = Decided
  & (!rob[pre_cw % ROB_SLOTS].full | rob[pre_cw % ROB_SLOTS].read)
==>
var r: rob_t;
begin
  r := pre_cw % ROB_SLOTS;
  rob[r].full := true;
  rob[r].cw := pre_cw;
  rob[r].source := FromPredecoder;
  rob[r].read := false;
  cw[pre_cw].written := true;
  pre_busy := false;
  undefine pre_cw;
end;

-- engine
ruleset s: slot_t do
  rule "engine takes the oldest"
    engine = EngineIdle & slot_state[s] = Waiting & cw[slot_cw[s]].time = 0
    & forall t: slot_t do
        slot_state[t] != Waiting | age(slot_cw[s]) <= age(slot_cw[t])
      endforall
  ==>
  begin
    engine := EngineLoad;
    engine_cw := slot_cw[s];
    engine_slot := s;
    slot_state[s] := Loading;
    cw[engine_cw].queued := false;
  end;

  rule "engine refuses the oldest"
    engine = EngineIdle & slot_state[s] = Waiting & cw[slot_cw[s]].time > 0
    & forall t: slot_t do
        slot_state[t] != Waiting | age(slot_cw[s]) <= age(slot_cw[t])
      endforall
  ==>
  begin
    cw[slot_cw[s]].queued := false;
    free_slot(s);
  end;
end;

rule "load ends"
  engine = EngineLoad
==>
begin
  assert slot_state[engine_slot] = Loading & slot_cw[engine_slot] = engine_cw "engine slot not its own";
  free_slot(engine_slot);
  undefine engine_slot;
  engine := EngineIterate;
end;

rule "engine stops"
  engine = EngineIterate
==>
begin
  engine := EngineUnload;
end;

-- Load and one iteration take 1,960 cycles, longer than the transfer
-- bound of 1,440 cycles after L, so the transfer always comes first.
rule "engine unload"
  engine = EngineUnload & cw[engine_cw].written
  & (rob[engine_cw % ROB_SLOTS].read = false)
==>
var r: rob_t;
begin
  r := engine_cw % ROB_SLOTS;
  assert rob[r].full & rob[r].cw = engine_cw & rob[r].source = FromPredecoder "unload into a slot that is not its own";
  rob[r].source := FromEngine;
  cw[engine_cw].expect := FromEngine;
  engine := EngineIdle;
  undefine engine_cw;
end;

-- deadlines, in codeword order
ruleset q: id_t do
  rule "take limit passes"
    cw[q].live & cw[q].time = 0 & older_time(q) >= 1
    & (cw[q].stage = Decided | cw[q].stage = Dropped)
  ==>
  begin
    cw[q].time := 1;
  end;

  -- a load that has not ended by then is abandoned, with no unload
  rule "iteration limit passes"
    cw[q].live & cw[q].time = 1 & older_time(q) >= 2
  ==>
  begin
    cw[q].time := 2;
    if engine = EngineIterate & engine_cw = q then
      engine := EngineUnload;
    end;
    if engine = EngineLoad & engine_cw = q then
      free_slot(engine_slot);
      undefine engine_slot;
      undefine engine_cw;
      engine := EngineIdle;
    end;
  end;
end;

-- windows, in order
rule "window"
  cw[next_read].live & cw[next_read].time = 2
  & cw[next_read].stage != Dropped
  & cw[next_read].written & !cw[next_read].queued
  & (engine = EngineIdle | engine_cw != next_read)
==>
var r: rob_t;
begin
  r := next_read % ROB_SLOTS;
  assert rob[r].full & !rob[r].read "window finds no result";
  assert rob[r].cw = next_read "window reads another codeword";
  assert rob[r].source = cw[next_read].expect "window reads a stale result";
  rob[r].read := true;
  undefine cw[next_read];
  cw[next_read].live := false;
  next_read := (next_read + 1) % IDS;
end;

rule "idle window"
  cw[next_read].live & cw[next_read].time = 2 & cw[next_read].stage = Dropped
==>
begin
  undefine cw[next_read];
  cw[next_read].live := false;
  next_read := (next_read + 1) % IDS;
end;

rule "core reset"
  resets_left > 0
==>
begin
  core_reset();
  resets_left := resets_left - 1;
end;

-- ownership
invariant "one owner per slot"
  forall s: slot_t do
    forall t: slot_t do
      s = t | slot_state[s] = Free | slot_state[t] = Free | slot_cw[s] != slot_cw[t]
    endforall
  endforall;

invariant "slot owner is in flight"
  forall s: slot_t do
    slot_state[s] = Free | cw[slot_cw[s]].live
  endforall;

invariant "queue limit"
  busy_slots() <= QUEUE_LIMIT;

invariant "queued codeword holds a waiting slot"
  forall q: id_t do
    !cw[q].live | !cw[q].queued
    | exists s: slot_t do slot_state[s] = Waiting & slot_cw[s] = q endexists
  endforall;

invariant "engine slot"
  engine != EngineLoad
  | (slot_state[engine_slot] = Loading & slot_cw[engine_slot] = engine_cw);

invariant "in-flight numbers stay apart"
  age(next_q) = 0 | cw[next_read].live;

invariant "number free at a start"
  capturing() | pre_busy | age(next_q) > ROB_SLOTS | !cw[next_q].live;

liveness "slots drain"
  forall s: slot_t do slot_state[s] = Free endforall
  & engine = EngineIdle & !pre_busy;
