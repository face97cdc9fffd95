-- Release and purge protocol of one port, at its pins
--
-- Left out: lock states other than RUN, which behave alike here, stream IDs
-- (a TLP names a stream entry or none), data errors, which fail a stream as a
-- MAC fail does, writes with several changes other than binding and entering
-- RUN together, and the error log, counters and register-port timing. The
-- IDE engine speaks at most AHEAD numbers ahead of the last one assigned and
-- lets at most ENGINE_LAG of them go without a verdict, and a held TLP leaves
-- within HOLD_SPAN numbers of its class, all far inside half the range.

const
  NUM_STREAMS : 2;
  NUM_CLASSES : 1;
  NUM_SLOTS : 3;
  SEQ_RANGE : 8;
  AHEAD : 1;
  ENGINE_LAG : 2;
  HOLD_SPAN : 3;
  POSTED : 0;

  -- rules that an earlier specification lacked; false gives back its holes
  KEEP_EARLY_FAIL : true;
  BIND_ENDS_FREEZE : true;
  MARK_FOLLOWS_NUMBERS : true;

type
  stream_t : scalarset(NUM_STREAMS);
  class_t : 0..NUM_CLASSES-1;
  slot_t : scalarset(NUM_SLOTS);
  seq_t : 0..SEQ_RANGE-1;
  ahead_t : 1..AHEAD;
  pending_t : 0..AHEAD;
  verdict_t : enum { NO_VERDICT, PASSED, FAILED };
  slot_state_t : enum { FREE, ARRIVING, HELD };

  tlp_r : record
    hit : boolean;
    stream : stream_t;
    cls : class_t;
    trusted : boolean;
    seq : seq_t;
  end;

  slot_r : record
    state : slot_state_t;
    tlp : tlp_r;
    drop : boolean;

    -- observer
    sent : tlp_r;
    verdict : verdict_t;
    cause : boolean;
    limit : seq_t;
    older : array [slot_t] of boolean;
  end;

  entry_r : record
    bound : boolean;
    run : boolean;
    failed : boolean;
    frozen : boolean;
    mark : array [class_t] of seq_t;
    limit : array [class_t] of seq_t;
    fail_mark : array [class_t] of pending_t;
  end;

  engine_r : record
    verdict_mark : seq_t;
    early : array [ahead_t] of verdict_t;
  end;

var
  draining : boolean;
  slots : array [slot_t] of slot_r;
  entries : array [stream_t] of entry_r;
  engines : array [stream_t] of array [class_t] of engine_r;

-- Numbers are kept relative to the last number assigned in each stream and
-- class, which is always 0, so that the state does not grow with the count.

function at_or_below(a : seq_t; b : seq_t) : boolean;
begin
  return (b + SEQ_RANGE - a) % SEQ_RANGE < SEQ_RANGE / 2;
end;

function ahead_of(a : seq_t; b : seq_t) : boolean;
begin
  return !at_or_below(a, b);
end;

function previous(a : seq_t) : seq_t;
begin
  return (a + SEQ_RANGE - 1) % SEQ_RANGE;
end;

function live(i : slot_t) : boolean;
begin
  return slots[i].state != FREE;
end;

function of_stream(i : slot_t; e : stream_t) : boolean;
begin
  return live(i) & slots[i].tlp.hit & slots[i].tlp.stream = e;
end;

function stream_busy(e : stream_t) : boolean;
begin
  return exists i : slot_t do of_stream(i, e) end;
end;

function stream_trusted_busy(e : stream_t) : boolean;
begin
  return exists i : slot_t do of_stream(i, e) & slots[i].tlp.trusted end;
end;

function engine_drained(e : stream_t) : boolean;
begin
  return !entries[e].bound
       | forall c : class_t do
           engines[e][c].verdict_mark = 0
           & forall k : ahead_t do engines[e][c].early[k] = NO_VERDICT end
         end;
end;

function engine_keeps_up(e : stream_t; c : class_t) : boolean;
var after : seq_t;
begin
  after := previous(engines[e][c].verdict_mark);
  return ahead_of(after, 0) | (SEQ_RANGE - after) % SEQ_RANGE <= ENGINE_LAG;
end;

-- A held TLP leaves long before half the number range goes by after it.
function span_allows(e : stream_t; c : class_t) : boolean;
begin
  return !exists i : slot_t do
            of_stream(i, e) & slots[i].tlp.trusted & slots[i].tlp.cls = c
            & (SEQ_RANGE - previous(slots[i].tlp.seq)) % SEQ_RANGE >= HOLD_SPAN
          end;
end;

function arriving_exists() : boolean;
begin
  return exists i : slot_t do slots[i].state = ARRIVING end;
end;

-- release rule
function may_leave(i : slot_t) : boolean;
var e : stream_t;
var c : class_t;
var limit : seq_t;
begin
  if !slots[i].tlp.trusted then
    return !exists j : slot_t do
                live(j) & slots[i].older[j] & !slots[j].tlp.trusted
              end;
  end;
  e := slots[i].tlp.stream;
  c := slots[i].tlp.cls;
  if entries[e].frozen then
    limit := entries[e].limit[c];
  else
    limit := entries[e].mark[c];
  end;
  return at_or_below(slots[i].tlp.seq, limit)
       & !exists j : slot_t do
            slots[i].older[j] & of_stream(j, e)
            & (!slots[j].tlp.trusted
               | slots[j].tlp.cls = c
               | (c != POSTED & slots[j].tlp.cls = POSTED))
          end;
end;

function must_discard(i : slot_t) : boolean;
var e : stream_t;
begin
  if !slots[i].tlp.trusted then
    return false;
  end;
  e := slots[i].tlp.stream;
  return entries[e].frozen
       & ahead_of(slots[i].tlp.seq, entries[e].limit[slots[i].tlp.cls]);
end;

-- numbering
procedure renumber(e : stream_t; c : class_t);
begin
  for i : slot_t do
    if of_stream(i, e) & slots[i].tlp.trusted & slots[i].tlp.cls = c then
      slots[i].tlp.seq := previous(slots[i].tlp.seq);
      slots[i].sent.seq := previous(slots[i].sent.seq);
      if !isundefined(slots[i].limit) then
        slots[i].limit := previous(slots[i].limit);
      end;
    end;
  end;
  entries[e].mark[c] := previous(entries[e].mark[c]);
  if !isundefined(entries[e].limit[c]) then
    entries[e].limit[c] := previous(entries[e].limit[c]);
  end;
  if KEEP_EARLY_FAIL & entries[e].fail_mark[c] > 0 then
    entries[e].fail_mark[c] := entries[e].fail_mark[c] - 1;
  end;
  engines[e][c].verdict_mark := previous(engines[e][c].verdict_mark);
end;

procedure take_early(i : slot_t; e : stream_t; c : class_t);
begin
  if slots[i].tlp.trusted then
    slots[i].verdict := engines[e][c].early[1];
  end;
  for k : ahead_t do
    if k < AHEAD then
      engines[e][c].early[k] := engines[e][c].early[k + 1];
    else
      engines[e][c].early[k] := NO_VERDICT;
    end;
  end;
end;

procedure open_slot(i : slot_t);
begin
  slots[i].state := ARRIVING;
  slots[i].drop := false;
  slots[i].cause := false;
  undefine slots[i].limit;
  for j : slot_t do
    slots[i].older[j] := live(j) & j != i;
    if live(j) & j != i then
      slots[j].older[i] := false;
    end;
  end;
end;

procedure close_slot(i : slot_t);
var e : stream_t;
var hit : boolean;
begin
  hit := slots[i].tlp.hit;
  if hit then
    e := slots[i].tlp.stream;
  end;
  undefine slots[i];
  slots[i].state := FREE;
  for j : slot_t do
    if live(j) then
      slots[j].older[i] := false;
    end;
  end;

  -- Once its purge is over, a frozen stream holds no trusted TLP that the
  -- limits could apply to.
  if BIND_ENDS_FREEZE & hit then
    if entries[e].frozen & !stream_trusted_busy(e) then
      undefine entries[e].limit;
    end;
  end;
end;

-- freeze and purge
procedure freeze(e : stream_t);
begin
  entries[e].frozen := true;
  for c : class_t do
    if entries[e].bound then
      entries[e].limit[c] := entries[e].mark[c];
    end;
  end;
  for i : slot_t do
    if of_stream(i, e) & slots[i].tlp.trusted & !slots[i].cause then
      slots[i].cause := true;
      slots[i].limit := entries[e].limit[slots[i].tlp.cls];
      if slots[i].state = ARRIVING then
        slots[i].drop := true;
      end;
    end;
  end;
end;

-- configuration writes
procedure apply_binding(e : stream_t);
begin
  entries[e].bound := true;
  entries[e].failed := false;
  if BIND_ENDS_FREEZE then
    entries[e].frozen := false;
  end;
  for c : class_t do
    entries[e].mark[c] := 0;
    if entries[e].frozen then
      entries[e].limit[c] := 0;
    else
      undefine entries[e].limit[c];
    end;
    if KEEP_EARLY_FAIL then
      entries[e].fail_mark[c] := 0;
    end;
    engines[e][c].verdict_mark := 0;
    for k : ahead_t do
      engines[e][c].early[k] := NO_VERDICT;
    end;
  end;
end;

procedure apply_enter_run(e : stream_t);
begin
  entries[e].run := true;
  entries[e].failed := false;
  entries[e].frozen := false;
  for c : class_t do
    undefine entries[e].limit[c];
    if entries[e].bound & ahead_of(0, entries[e].mark[c]) then
      entries[e].mark[c] := 0;
    end;
  end;

  -- A fail that came early for TLPs still in the host bridge fails the
  -- stream again as it enters RUN, because those TLPs would arrive trusted.
  if KEEP_EARLY_FAIL & entries[e].bound
     & exists c : class_t do entries[e].fail_mark[c] > 0 end then
    entries[e].failed := true;
    freeze(e);
  end;
end;

-- Software binds only while the stream's verdicts have drained, and a
-- refused write leaves the state as it was.
ruleset e : stream_t do

  rule "bind"
    !draining & engine_drained(e)
  ==>
  begin
    if !stream_busy(e) then
      apply_binding(e);
    end;
  end;

  rule "unbind"
    !draining & entries[e].bound
  ==>
  begin
    if !stream_busy(e) then
      entries[e].bound := false;
      entries[e].failed := false;
      if BIND_ENDS_FREEZE then
        entries[e].frozen := false;
      end;
      undefine entries[e].mark;
      undefine entries[e].limit;
      undefine entries[e].fail_mark;
      undefine engines[e];
    end;
  end;

  rule "enter RUN"
    !draining & !entries[e].run
  ==>
  begin
    if !stream_trusted_busy(e) then
      apply_enter_run(e);
    end;
  end;

  rule "bind and enter RUN"
    !draining & !entries[e].run & engine_drained(e)
  ==>
  begin
    if !stream_busy(e) then
      apply_binding(e);
      apply_enter_run(e);
    end;
  end;

  rule "leave RUN"
    !draining & entries[e].run
  ==>
  begin
    entries[e].run := false;
    if !entries[e].failed then
      freeze(e);
    end;
  end;

end;

-- verdicts, spoken by the IDE engine for batches of numbers in order
ruleset e : stream_t; c : class_t; pass : boolean; n : seq_t do
  rule "verdict"
    entries[e].bound
    & ahead_of(n, engines[e][c].verdict_mark)
    & at_or_below(n, AHEAD)
  ==>
  var outcome : verdict_t;
  begin
    if pass then
      outcome := PASSED;
    else
      outcome := FAILED;
    end;
    for i : slot_t do
      if of_stream(i, e) & slots[i].tlp.trusted & slots[i].tlp.cls = c
         & slots[i].verdict = NO_VERDICT
         & ahead_of(slots[i].tlp.seq, engines[e][c].verdict_mark)
         & at_or_below(slots[i].tlp.seq, n) then
        slots[i].verdict := outcome;
      end;
    end;
    for k : ahead_t do
      if ahead_of(k, engines[e][c].verdict_mark) & at_or_below(k, n) then
        engines[e][c].early[k] := outcome;
      end;
    end;
    engines[e][c].verdict_mark := n;

    if pass then
      if ahead_of(n, entries[e].mark[c]) then
        entries[e].mark[c] := n;
      end;
    else
      if entries[e].run & !entries[e].failed then
        entries[e].failed := true;
        freeze(e);
      end;
      if KEEP_EARLY_FAIL & ahead_of(n, 0) & n > entries[e].fail_mark[c] then
        entries[e].fail_mark[c] := n;
      end;
    end;
  end;
end;

-- ingress
-- A TLP with t set on a stream that is not in RUN behaves as one with t
-- clear, so the t bit is chosen only for streams in RUN.
procedure arrive(i : slot_t; e : stream_t; c : class_t; trusted : boolean);
begin
  renumber(e, c);
  open_slot(i);
  slots[i].tlp.hit := true;
  slots[i].tlp.stream := e;
  slots[i].tlp.cls := c;
  slots[i].tlp.trusted := trusted;
  if trusted then
    slots[i].tlp.seq := 0;
    if entries[e].failed then
      slots[i].drop := true;
      slots[i].cause := true;
    end;
  end;
  take_early(i, e, c);
  if !trusted then
    undefine slots[i].tlp.cls;
  end;
  slots[i].sent := slots[i].tlp;

  -- Drag the mark along while no TLP of this class can be held trusted
  -- against it, so that it never falls half the number range behind.
  if MARK_FOLLOWS_NUMBERS & (!entries[e].run | entries[e].failed)
     & ahead_of(0, entries[e].mark[c]) then
    entries[e].mark[c] := 0;
  end;
end;

ruleset i : slot_t; e : stream_t; c : class_t; tbit : boolean do
  rule "sop"
    !draining & !live(i) & !arriving_exists() & entries[e].bound
    & engine_keeps_up(e, c) & span_allows(e, c)
    & (tbit -> entries[e].run)
  ==>
  begin
    arrive(i, e, c, tbit);
  end;
end;

ruleset i : slot_t do
  rule "sop of no bound stream"
    !draining & !live(i) & !arriving_exists()
  ==>
  begin
    open_slot(i);
    slots[i].tlp.hit := false;
    slots[i].tlp.trusted := false;
    slots[i].sent := slots[i].tlp;
  end;
end;

ruleset i : slot_t do

  rule "eop"
    slots[i].state = ARRIVING
  ==>
  begin
    if slots[i].drop then
      assert slots[i].cause "TLP dropped at eop without cause";
      close_slot(i);
    else
      slots[i].state := HELD;
    end;
  end;

  -- egress
  rule "release"
    slots[i].state = HELD & may_leave(i)
  ==>
  var e : stream_t;
  begin
    assert slots[i].state = HELD "release of a TLP that is not held";
    assert slots[i].tlp = slots[i].sent "released TLP differs from the one stored";
    if slots[i].tlp.trusted then
      e := slots[i].tlp.stream;
      assert slots[i].verdict = PASSED "trusted TLP released without a pass";
      assert !slots[i].cause | at_or_below(slots[i].tlp.seq, slots[i].limit)
        "trusted TLP released above its frozen limit";
      for j : slot_t do
        if slots[i].older[j] & of_stream(j, e) then
          assert slots[j].tlp.trusted "trusted TLP passed an older untrusted TLP of its stream";
          assert slots[j].tlp.cls != slots[i].tlp.cls "trusted TLP passed an older one of its class";
          assert slots[i].tlp.cls = POSTED | slots[j].tlp.cls != POSTED
            "non-posted TLP passed an older posted TLP of its stream";
        end;
      end;
    else
      for j : slot_t do
        assert !(slots[i].older[j] & live(j) & !slots[j].tlp.trusted)
          "untrusted TLP passed an older untrusted TLP";
      end;
    end;
    close_slot(i);
  end;

  rule "discard"
    slots[i].state = HELD & must_discard(i)
  ==>
  begin
    assert slots[i].tlp.trusted "untrusted TLP discarded";
    assert slots[i].cause "TLP discarded although its stream did not freeze after it arrived";
    close_slot(i);
  end;

end;

startstate
begin
  draining := false;
  for i : slot_t do
    undefine slots[i];
    slots[i].state := FREE;
  end;
  for e : stream_t do
    undefine entries[e];
    entries[e].bound := false;
    entries[e].run := false;
    entries[e].failed := false;
    entries[e].frozen := false;
    undefine engines[e];
  end;
end;

invariant "one TLP arriving at a time"
  forall i : slot_t do
    forall j : slot_t do
      (slots[i].state = ARRIVING & slots[j].state = ARRIVING) -> i = j
    end
  end;

invariant "trusted TLPs only on bound streams"
  forall i : slot_t do
    (live(i) & slots[i].tlp.trusted) -> (slots[i].tlp.hit & entries[slots[i].tlp.stream].bound)
  end;

-- Deadlock freedom: once the host bridge stops and every outstanding verdict
-- has come, whatever its outcome, every held TLP must leave or be discarded.
-- A state in which nothing can fire while draining is reported as a deadlock.
rule "stop the host bridge"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & forall i : slot_t do !live(i) end
==>
begin
  draining := false;
end;

-- cases that every run must reach, where its settings allow them
cover "three TLPs held"
  forall i : slot_t do slots[i].state = HELD end;

cover "a trusted TLP arrives with its pass already given"
  exists i : slot_t do
    slots[i].state = ARRIVING & slots[i].tlp.trusted & slots[i].verdict = PASSED
  end;

cover "a trusted TLP at or below the limit waits to leave a frozen stream"
  exists i : slot_t do
    slots[i].state = HELD & slots[i].tlp.trusted & slots[i].cause
    & at_or_below(slots[i].tlp.seq, slots[i].limit)
  end;

cover "a trusted TLP still arriving when its stream froze"
  exists i : slot_t do slots[i].state = ARRIVING & slots[i].drop & slots[i].cause end;

cover "a trusted TLP waits for an older untrusted TLP of its stream"
  exists i : slot_t do
    exists j : slot_t do
      slots[i].state = HELD & slots[i].tlp.trusted & slots[i].older[j]
      & of_stream(j, slots[i].tlp.stream) & !slots[j].tlp.trusted
    end
  end;

cover "a non-posted TLP waits for an older posted TLP of its stream"
  NUM_CLASSES < 2
  | exists i : slot_t do
      exists j : slot_t do
        slots[i].state = HELD & slots[i].tlp.trusted & slots[i].tlp.cls != POSTED
        & slots[i].older[j] & of_stream(j, slots[i].tlp.stream)
        & slots[j].tlp.trusted & slots[j].tlp.cls = POSTED
      end
    end;
