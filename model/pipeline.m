-- Release scheduler of one port, cycle by cycle
--
-- Cut down so that each run takes a minute or two. Left out: the link
-- store write buffer and its back-pressure on ingress (writes are taken at
-- once), TLPs without data, untrusted TLPs of no bound stream, the sequence
-- numbers of untrusted TLPs (they take part in no comparison here), SRAM
-- timing (a header or payload read returns the data as it stood at the
-- request), and passes ahead of the numbers (a pass in the cycle of the
-- enqueue gives the same timing). As set here there are three descriptors
-- and payload entries, link store and payload reads of two cycles, an egress
-- buffer of four beats, and only the first stream fails. The read engine
-- yields to the discard engine after two cycles, not four, because so few
-- descriptors never keep it busy for four. The purge run of the Makefile has
-- one stream, four descriptors, one-beat TLPs, a release grant FIFO of one
-- entry and the full latencies (link store reads of three cycles, payload
-- reads of four, an egress buffer of six beats).

const
  NUM_STREAMS : 2;
  NUM_CLASSES : 1;
  NUM_DESCS : 3;
  NUM_ENTRIES : 3;
  MIN_BEATS : 1;
  MAX_BEATS : 2;
  GROUP_SIZE : 2;
  RELEASE_DEPTH : 2;
  DISCARD_DEPTH : 2;
  LS_LATENCY : 2;
  PR_LATENCY : 2;
  EG_DEPTH : 4;
  YIELD_AFTER : 2;
  SEQ_RANGE : 16;
  POS_RANGE : 2 * NUM_DESCS;
  POSTED : 0;

  -- testbench side
  UNTRUSTED_TRAFFIC : true;
  FAILING_STREAMS : 1;

  -- room in a grant FIFO counted only over picks of its own kind
  ROOM_BY_KIND : false;

  -- N discarded while H waits; false gives back the earlier rule
  DISCARD_AHEAD : true;

  FIFO : NUM_STREAMS * NUM_CLASSES;
  NUM_QUEUES : NUM_STREAMS * NUM_CLASSES + 1;
  NUM_GROUPS : (NUM_QUEUES + GROUP_SIZE - 1) / GROUP_SIZE;

type
  stream_t : 0..NUM_STREAMS-1;
  class_t : 0..NUM_CLASSES-1;
  desc_t : scalarset(NUM_DESCS);
  entry_t : scalarset(NUM_ENTRIES);
  beats_t : 0..MAX_BEATS;
  seq_t : 0..SEQ_RANGE-1;
  pos_t : 0..POS_RANGE-1;
  count_t : 0..NUM_DESCS;
  queue_t : 0..NUM_QUEUES-1;
  group_t : 0..NUM_GROUPS-1;
  picks_t : 0..2;
  kind_t : enum { NONE, RELEASE, DISCARD };
  slot_state_t : enum { EMPTY, PENDING, VALID };
  owner_t : enum { FREE, QUEUED, GRANTED };
  mode_t : enum { RUNNING, STALLED, DRAINING };

  -- descriptor word, as in the header store and the link store
  word_r : record
    first : entry_t;
    beats : beats_t;
    trusted : boolean;
    drop : boolean;
    cls : class_t;
    stream : stream_t;
    seq : seq_t;
    pmark : seq_t;
    wait : boolean;
    pos : pos_t;
  end;

  -- H or N register of a queue
  slot_r : record
    state : slot_state_t;
    desc : desc_t;
    kind : kind_t;
    fifo_held : boolean;
    posted_held : boolean;
  end;

  queue_r : record
    head : slot_r;
    next : slot_r;
    picks : picks_t;
    ahead_pick : boolean;
    store_head : desc_t;
    store_tail : desc_t;
    store_count : count_t;
  end;

  pick_r : record
    valid : boolean;
    queue : queue_t;
    kind : kind_t;
    ahead : boolean;
  end;

  link_read_r : record
    valid : boolean;
    queue : queue_t;
    desc : desc_t;
  end;

  engine_r : record
    busy : boolean;
    desc : desc_t;
    beats : beats_t;
    beat : beats_t;
    entry : entry_t;
  end;

  entry_r : record
    used : boolean;
    desc : desc_t;
    beat : beats_t;
    link : entry_t;
  end;

var
  mode : mode_t;

  -- verdict tracker outputs and ingress state
  mark : array [stream_t] of array [class_t] of seq_t;
  frozen : array [stream_t] of boolean;
  drop_pending : array [stream_t] of boolean;

  -- header store, order array, payload links
  stored : array [desc_t] of word_r;
  order : array [desc_t] of desc_t;
  payload : array [entry_t] of entry_r;

  -- queues and the untrusted FIFO rule
  queues : array [queue_t] of queue_r;
  link_reads : array [1..LS_LATENCY] of link_read_r;
  untrusted_count : array [stream_t] of count_t;
  untrusted_last : array [stream_t] of pos_t;
  fifo_write : pos_t;

  -- arbiter
  level1 : array [group_t] of pick_r;
  level1_last : array [group_t] of queue_t;
  grant : pick_r;
  level2_last : group_t;

  -- grant FIFOs, engines, egress
  release_fifo : array [0..RELEASE_DEPTH-1] of desc_t;
  release_count : 0..RELEASE_DEPTH;
  discard_fifo : array [0..DISCARD_DEPTH-1] of desc_t;
  discard_count : 0..DISCARD_DEPTH;
  reader : engine_r;
  discarder : engine_r;
  discard_waited : 0..YIELD_AFTER;
  read_pipe : array [1..PR_LATENCY] of boolean;
  egress_count : 0..EG_DEPTH;

  -- observer
  owner : array [desc_t] of owner_t;
  older : array [desc_t] of array [desc_t] of boolean;

-- Numbers are kept relative to the last one assigned in each stream and
-- class, and FIFO positions relative to the read position, so that the
-- state does not grow with the count of TLPs.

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

function previous_pos(a : pos_t) : pos_t;
begin
  return (a + POS_RANGE - 1) % POS_RANGE;
end;

function queue_of(w : word_r) : queue_t;
begin
  if !w.trusted then
    return FIFO;
  end;
  return w.stream * NUM_CLASSES + w.cls;
end;

function group_base(g : group_t) : queue_t;
begin
  return g * GROUP_SIZE;
end;

function group_size(g : group_t) : 1..GROUP_SIZE;
begin
  if NUM_QUEUES - g * GROUP_SIZE < GROUP_SIZE then
    return NUM_QUEUES - g * GROUP_SIZE;
  end;
  return GROUP_SIZE;
end;

function queue_count(q : queue_t) : 0..NUM_DESCS+2;
var n : 0..NUM_DESCS+2;
begin
  n := queues[q].store_count;
  if queues[q].head.state != EMPTY then
    n := n + 1;
  end;
  if queues[q].next.state != EMPTY then
    n := n + 1;
  end;
  return n;
end;

-- eligibility of a registered H or N
function fifo_rule(s : slot_r) : boolean;
var w : word_r;
begin
  w := stored[s.desc];
  return s.fifo_held | !w.wait | w.pos >= fifo_write;
end;

function posted_rule(s : slot_r) : boolean;
var w : word_r;
var p : queue_t;
begin
  w := stored[s.desc];
  if w.cls = POSTED | s.posted_held then
    return true;
  end;
  p := w.stream * NUM_CLASSES + POSTED;
  if queue_count(p) = 0 then
    return true;
  end;
  return queues[p].head.state = VALID
       & !at_or_below(stored[queues[p].head.desc].seq, w.pmark);
end;

function eligibility(q : queue_t; s : slot_r) : kind_t;
var w : word_r;
begin
  if q = FIFO then
    return RELEASE;
  end;
  w := stored[s.desc];
  if w.drop then
    return DISCARD;
  end;
  if !at_or_below(w.seq, mark[w.stream][w.cls]) then
    if frozen[w.stream] then
      return DISCARD;
    end;
    return NONE;
  end;
  if fifo_rule(s) & posted_rule(s) then
    return RELEASE;
  end;
  return NONE;
end;

-- observer helpers
function must_discard(d : desc_t) : boolean;
var w : word_r;
begin
  w := stored[d];
  return w.trusted
       & (w.drop | (frozen[w.stream] & !at_or_below(w.seq, mark[w.stream][w.cls])));
end;

-- TLPs past their grant no longer depend on the marks
function trusted_held(s : stream_t) : boolean;
begin
  return exists d : desc_t do
           owner[d] = QUEUED & stored[d].trusted & stored[d].stream = s
         end;
end;

function free_desc_exists() : boolean;
begin
  return exists d : desc_t do owner[d] = FREE end;
end;

function free_entries() : 0..NUM_ENTRIES;
var n : 0..NUM_ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if !payload[e].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function pipeline_empty() : boolean;
begin
  return (forall d : desc_t do owner[d] = FREE end)
       & !reader.busy & !discarder.busy & egress_count = 0
       & (forall k : 1..PR_LATENCY do !read_pipe[k] end);
end;

-- numbering and FIFO positions
procedure renumber(s : stream_t; c : class_t);
begin
  for d : desc_t do
    if owner[d] = QUEUED & stored[d].trusted & stored[d].stream = s then
      if stored[d].cls = c then
        stored[d].seq := previous(stored[d].seq);
      end;
      if c = POSTED & stored[d].cls != POSTED then
        stored[d].pmark := previous(stored[d].pmark);
      end;
    end;
  end;
  mark[s][c] := previous(mark[s][c]);
end;

procedure advance_fifo_read();
begin
  fifo_write := previous_pos(fifo_write);
  for s : stream_t do
    if untrusted_count[s] > 0 then
      untrusted_last[s] := previous_pos(untrusted_last[s]);
    end;
  end;
  for d : desc_t do
    if owner[d] = QUEUED & stored[d].trusted & stored[d].wait then
      stored[d].pos := previous_pos(stored[d].pos);
    end;
  end;
end;

-- observer at the grant
procedure check_grant(d : desc_t; kind : kind_t);
var w : word_r;
begin
  assert owner[d] = QUEUED "descriptor granted twice or never queued";
  w := stored[d];
  if kind = RELEASE then
    if w.trusted then
      assert !w.drop "TLP dropped at eop granted for release";
      assert at_or_below(w.seq, mark[w.stream][w.cls])
        "trusted TLP released unverified or above its frozen limit";
      for o : desc_t do
        if older[d][o] & stored[o].stream = w.stream then
          assert stored[o].trusted "trusted TLP passed an older untrusted TLP of its stream";
          assert stored[o].cls != w.cls "trusted TLP passed an older one of its class";
          assert w.cls = POSTED | stored[o].cls != POSTED
            "non-posted TLP passed an older posted TLP of its stream";
        end;
      end;
    else
      for o : desc_t do
        assert !(older[d][o] & !stored[o].trusted) "untrusted TLP passed an older untrusted TLP";
      end;
    end;
  else
    assert must_discard(d) "TLP granted for discard that must leave";
  end;
end;

procedure free_desc(d : desc_t);
begin
  assert owner[d] = GRANTED "descriptor freed that was not granted";
  owner[d] := FREE;
  undefine stored[d];
  undefine order[d];
  undefine older[d];
end;

procedure free_entry(e : entry_t; d : desc_t; b : beats_t);
begin
  assert payload[e].used & payload[e].desc = d & payload[e].beat = b
    "payload entry freed by a TLP that does not own it";
  undefine payload[e];
  payload[e].used := false;
end;

procedure load_engine(var e : engine_r; d : desc_t);
begin
  e.busy := true;
  e.desc := d;
  e.beats := stored[d].beats;
  e.beat := 0;
  if stored[d].beats > 0 then
    e.entry := stored[d].first;
  else
    undefine e.entry;
  end;
end;

procedure clear_engine(var e : engine_r);
begin
  undefine e;
  e.busy := false;
end;

-- one clock cycle
procedure clock(enq_type : 0..3; enq_stream : stream_t; enq_class : class_t;
                enq_beats : beats_t; event : 0..4; event_stream : stream_t;
                event_class : class_t; ready : boolean);
var granted : boolean;
var granted_queue : queue_t;
var granted_desc : desc_t;
var granted_kind : kind_t;
var bypass : boolean;
var request : array [queue_t] of kind_t;
var inflight_release : 0..NUM_GROUPS+1;
var inflight_discard : 0..NUM_GROUPS+1;
var picked : array [queue_t] of boolean;
var lost : array [queue_t] of boolean;
var ahead : array [queue_t] of boolean;
var lost_ahead : array [queue_t] of boolean;
var granted_ahead : boolean;
var new_level1 : array [group_t] of pick_r;
var new_grant : pick_r;
var q : queue_t;
var g : group_t;
var found : boolean;
var head_kind : array [queue_t] of kind_t;
var next_kind : array [queue_t] of kind_t;
var head_fifo : array [queue_t] of boolean;
var next_fifo : array [queue_t] of boolean;
var head_posted : array [queue_t] of boolean;
var next_posted : array [queue_t] of boolean;
var head_kept : array [queue_t] of boolean;
var next_kept : array [queue_t] of boolean;
var start_store_count : array [queue_t] of count_t;
var in_pipe : 0..PR_LATENCY;
var reader_issue : boolean;
var reader_last : boolean;
var discard_issue : boolean;
var discard_last : boolean;
var d : desc_t;
var e : entry_t;
var w : word_r;
var landing : link_read_r;
var refill : link_read_r;
var slot : slot_r;
var desc_was_free : array [desc_t] of boolean;
var entry_was_free : array [entry_t] of boolean;
begin
  for f : desc_t do
    desc_was_free[f] := owner[f] = FREE;
  end;
  for f : entry_t do
    entry_was_free[f] := !payload[f].used;
  end;

  -- grant: the granted queue pops H
  granted := grant.valid;
  granted_ahead := granted & grant.ahead;
  if granted_ahead then
    granted_queue := grant.queue;
    assert queues[granted_queue].next.state = VALID
           & queues[granted_queue].next.kind = DISCARD "discard ahead of H without such an N";
    granted_desc := queues[granted_queue].next.desc;
    granted_kind := DISCARD;
    check_grant(granted_desc, granted_kind);
  elsif granted then
    granted_queue := grant.queue;
    assert queues[granted_queue].head.state = VALID "grant to a queue without a head";
    granted_desc := queues[granted_queue].head.desc;
    granted_kind := queues[granted_queue].head.kind;
    assert granted_kind != NONE "grant of a head that is not eligible";
    check_grant(granted_desc, granted_kind);
  end;

  -- requests, masked by the pick counts and the room in the grant FIFOs
  inflight_release := 0;
  inflight_discard := 0;
  for h : group_t do
    if level1[h].valid then
      if !ROOM_BY_KIND | level1[h].kind = RELEASE then
        inflight_release := inflight_release + 1;
      end;
      if !ROOM_BY_KIND | level1[h].kind = DISCARD then
        inflight_discard := inflight_discard + 1;
      end;
    end;
  end;
  if grant.valid then
    if !ROOM_BY_KIND | grant.kind = RELEASE then
      inflight_release := inflight_release + 1;
    end;
    if !ROOM_BY_KIND | grant.kind = DISCARD then
      inflight_discard := inflight_discard + 1;
    end;
  end;
  for r : queue_t do
    request[r] := NONE;
    ahead[r] := false;
    if queues[r].ahead_pick then
      request[r] := NONE;
    elsif queues[r].picks = 0 & queues[r].head.state = VALID then
      request[r] := queues[r].head.kind;
    elsif queues[r].picks = 1 & queues[r].next.state = VALID then
      request[r] := queues[r].next.kind;
    end;
    if request[r] = RELEASE & release_count + inflight_release + 1 > RELEASE_DEPTH then
      request[r] := NONE;
    end;
    if request[r] = DISCARD & discard_count + inflight_discard + 1 > DISCARD_DEPTH then
      request[r] := NONE;
    end;

    -- An N to be discarded goes ahead of an H that cannot leave yet, so
    -- that egress back-pressure never holds up a purge.
    if DISCARD_AHEAD & r != FIFO & request[r] = NONE
       & queues[r].picks = 0 & !queues[r].ahead_pick
       & queues[r].head.state = VALID & queues[r].head.kind != DISCARD
       & queues[r].next.state = VALID & queues[r].next.kind = DISCARD
       & discard_count + inflight_discard + 1 <= DISCARD_DEPTH then
      request[r] := DISCARD;
      ahead[r] := true;
    end;
    picked[r] := false;
    lost[r] := false;
    lost_ahead[r] := false;
  end;

  -- level 1: round robin within each group
  for h : group_t do
    new_level1[h].valid := false;
    undefine new_level1[h].queue;
    undefine new_level1[h].kind;
    undefine new_level1[h].ahead;
    found := false;
    for offset : 1..GROUP_SIZE do
      if !found & offset <= group_size(h) then
        q := group_base(h) + (level1_last[h] - group_base(h) + offset) % group_size(h);
        if request[q] != NONE then
          found := true;
          new_level1[h].valid := true;
          new_level1[h].queue := q;
          new_level1[h].kind := request[q];
          new_level1[h].ahead := ahead[q];
          picked[q] := true;
        end;
      end;
    end;
  end;

  -- level 2: round robin over the registered group winners
  new_grant.valid := false;
  undefine new_grant.queue;
  undefine new_grant.kind;
  undefine new_grant.ahead;
  found := false;
  for offset : 1..NUM_GROUPS do
    g := (level2_last + offset) % NUM_GROUPS;
    if !found & level1[g].valid then
      found := true;
      new_grant := level1[g];
      level2_last := g;
    end;
  end;
  for h : group_t do
    if level1[h].valid & !(new_grant.valid & new_grant.queue = level1[h].queue) then
      lost[level1[h].queue] := true;
      lost_ahead[level1[h].queue] := level1[h].ahead;
    end;
  end;
  for h : group_t do
    if new_level1[h].valid then
      level1_last[h] := new_level1[h].queue;
    end;
  end;

  -- eligibility of every H and N, from the registers as they stand
  for r : queue_t do
    head_kind[r] := NONE;
    next_kind[r] := NONE;
    head_fifo[r] := false;
    next_fifo[r] := false;
    head_posted[r] := false;
    next_posted[r] := false;
    if queues[r].head.state = VALID then
      head_kind[r] := eligibility(r, queues[r].head);
      if r != FIFO then
        head_fifo[r] := fifo_rule(queues[r].head);
        head_posted[r] := posted_rule(queues[r].head);
      end;
    end;
    if queues[r].next.state = VALID then
      next_kind[r] := eligibility(r, queues[r].next);
      if r != FIFO then
        next_fifo[r] := fifo_rule(queues[r].next);
        next_posted[r] := posted_rule(queues[r].next);
      end;
    end;
    head_kept[r] := true;
    next_kept[r] := true;
    start_store_count[r] := queues[r].store_count;
  end;

  -- read engine and discard engine share the payload read port
  in_pipe := 0;
  for k : 1..PR_LATENCY do
    if read_pipe[k] then
      in_pipe := in_pipe + 1;
    end;
  end;
  reader_issue := reader.busy
                & egress_count + in_pipe < EG_DEPTH
                & !(discarder.busy & discard_waited = YIELD_AFTER);
  reader_last := reader_issue & reader.beat + 1 >= reader.beats;
  discard_issue := discarder.busy & !reader_issue;
  discard_last := discard_issue & discarder.beat + 1 >= discarder.beats;

  if reader_issue then
    if reader.beat = 0 then
      -- header read, then the descriptor index is free again
      assert owner[reader.desc] = GRANTED "header read of a descriptor that was reused";
      free_desc(reader.desc);
    end;
    if reader.beats > 0 then
      e := reader.entry;
      if !reader_last then
        reader.entry := payload[e].link;
      end;
      free_entry(e, reader.desc, reader.beat);
    end;
    reader.beat := reader.beat + 1;
  end;

  if discard_issue then
    if discarder.beats > 0 then
      e := discarder.entry;
      if !discard_last then
        discarder.entry := payload[e].link;
      end;
      free_entry(e, discarder.desc, discarder.beat);
    end;
    if discard_last then
      free_desc(discarder.desc);
    else
      discarder.beat := discarder.beat + 1;
    end;
    discard_waited := 0;
  elsif discarder.busy then
    if discard_waited < YIELD_AFTER then
      discard_waited := discard_waited + 1;
    end;
  end;

  if reader_last then
    clear_engine(reader);
  end;
  if discard_last then
    clear_engine(discarder);
    discard_waited := 0;
  end;

  -- engines take their next TLP, the reader straight from the grant when
  -- its FIFO is empty
  bypass := false;
  if !reader.busy then
    if release_count > 0 then
      load_engine(reader, release_fifo[0]);
      for k : 0..RELEASE_DEPTH-1 do
        if k + 1 < release_count then
          release_fifo[k] := release_fifo[k + 1];
        else
          undefine release_fifo[k];
        end;
      end;
      release_count := release_count - 1;
    elsif granted & granted_kind = RELEASE then
      bypass := true;
    end;
  end;
  if !discarder.busy & discard_count > 0 then
    load_engine(discarder, discard_fifo[0]);
    for k : 0..DISCARD_DEPTH-1 do
      if k + 1 < discard_count then
        discard_fifo[k] := discard_fifo[k + 1];
      else
        undefine discard_fifo[k];
      end;
    end;
    discard_count := discard_count - 1;
  end;

  -- egress
  if ready & egress_count > 0 then
    egress_count := egress_count - 1;
  end;
  if read_pipe[PR_LATENCY] then
    assert egress_count < EG_DEPTH "egress buffer overflow";
    egress_count := egress_count + 1;
  end;
  for k := PR_LATENCY to 2 by -1 do
    read_pipe[k] := read_pipe[k - 1];
  end;
  read_pipe[1] := reader_issue;

  -- pop of the granted queue, N moves to H with its registered eligibility
  undefine refill;
  refill.valid := false;
  if granted then
    owner[granted_desc] := GRANTED;
    for o : desc_t do
      if owner[o] != FREE then
        older[o][granted_desc] := false;
      end;
    end;
    undefine older[granted_desc];
    if granted_queue = FIFO then
      untrusted_count[stored[granted_desc].stream] := untrusted_count[stored[granted_desc].stream] - 1;
      if untrusted_count[stored[granted_desc].stream] = 0 then
        undefine untrusted_last[stored[granted_desc].stream];
      end;
    end;

    -- only the fields that the engines need stay defined
    undefine stored[granted_desc].drop;
    undefine stored[granted_desc].cls;
    undefine stored[granted_desc].stream;
    undefine stored[granted_desc].seq;
    undefine stored[granted_desc].pmark;
    undefine stored[granted_desc].wait;
    undefine stored[granted_desc].pos;
    if granted_kind = RELEASE then
      if bypass then
        load_engine(reader, granted_desc);
      else
        assert release_count < RELEASE_DEPTH "release grant FIFO overflow";
        release_fifo[release_count] := granted_desc;
        release_count := release_count + 1;
      end;
    else
      assert discard_count < DISCARD_DEPTH "discard grant FIFO overflow";
      discard_fifo[discard_count] := granted_desc;
      discard_count := discard_count + 1;
    end;

    if !granted_ahead then
      queues[granted_queue].head := queues[granted_queue].next;
      head_fifo[granted_queue] := next_fifo[granted_queue];
      head_posted[granted_queue] := next_posted[granted_queue];
      head_kept[granted_queue] := false;
    end;
    undefine queues[granted_queue].next;
    queues[granted_queue].next.state := EMPTY;
    next_kept[granted_queue] := false;
    if queues[granted_queue].store_count > 0 then
      refill.valid := true;
      refill.queue := granted_queue;
      refill.desc := queues[granted_queue].store_head;
      queues[granted_queue].next.state := PENDING;
      if queues[granted_queue].store_count > 1 then
        queues[granted_queue].store_head := order[queues[granted_queue].store_head];
      end;
      undefine order[refill.desc];
      queues[granted_queue].store_count := queues[granted_queue].store_count - 1;
      if queues[granted_queue].store_count = 0 then
        undefine queues[granted_queue].store_head;
        undefine queues[granted_queue].store_tail;
      end;
    end;
  end;

  -- link store read lands in the first pending register of its queue
  landing := link_reads[LS_LATENCY];
  for k := LS_LATENCY to 2 by -1 do
    link_reads[k] := link_reads[k - 1];
  end;
  link_reads[1] := refill;
  if landing.valid then
    q := landing.queue;
    undefine slot;
    slot.state := VALID;
    slot.desc := landing.desc;
    slot.kind := NONE;
    slot.fifo_held := false;
    slot.posted_held := false;
    if queues[q].head.state = PENDING then
      queues[q].head := slot;
      head_kept[q] := false;
    else
      assert queues[q].next.state = PENDING "link store read with no register waiting";
      queues[q].next := slot;
      next_kept[q] := false;
    end;
  end;

  -- registered eligibility; a rule seen to hold is latched, and the FIFO
  -- position it needed is no longer kept
  for r : queue_t do
    if head_kept[r] & queues[r].head.state = VALID then
      queues[r].head.kind := head_kind[r];
      queues[r].head.fifo_held := head_fifo[r];
      queues[r].head.posted_held := head_posted[r];
    elsif granted & !granted_ahead & !head_kept[r] & queues[r].head.state = VALID
          & r = granted_queue then
      queues[r].head.fifo_held := queues[r].head.fifo_held | head_fifo[r];
      queues[r].head.posted_held := queues[r].head.posted_held | head_posted[r];
    end;
    if next_kept[r] & queues[r].next.state = VALID then
      queues[r].next.kind := next_kind[r];
      queues[r].next.fifo_held := next_fifo[r];
      queues[r].next.posted_held := next_posted[r];
    end;
    if queues[r].head.state = VALID & queues[r].head.fifo_held then
      stored[queues[r].head.desc].wait := false;
      undefine stored[queues[r].head.desc].pos;
    end;
    if queues[r].next.state = VALID & queues[r].next.fifo_held then
      stored[queues[r].next.desc].wait := false;
      undefine stored[queues[r].next.desc].pos;
    end;
  end;

  -- pick counts; a discard ahead of H has a flag of its own
  for r : queue_t do
    if lost[r] & lost_ahead[r] then
      queues[r].ahead_pick := false;
    elsif lost[r] then
      queues[r].picks := queues[r].picks - 1;
    end;
    if granted_ahead & r = granted_queue then
      queues[r].ahead_pick := false;
    elsif granted & r = granted_queue then
      queues[r].picks := queues[r].picks - 1;
    end;
    if picked[r] & ahead[r] then
      queues[r].ahead_pick := true;
    elsif picked[r] then
      queues[r].picks := queues[r].picks + 1;
    end;
  end;
  level1 := new_level1;
  grant := new_grant;

  if granted & granted_queue = FIFO then
    advance_fifo_read();
  end;

  -- enqueue from ingress
  if enq_type != 0 then
    found := false;
    for f : desc_t do
      if !found & desc_was_free[f] then
        d := f;
        found := true;
      end;
    end;
    assert found "no free descriptor";
    undefine w;
    w.beats := enq_beats;
    w.trusted := enq_type >= 2;
    w.drop := enq_type = 3;
    w.cls := enq_class;
    w.stream := enq_stream;
    w.wait := false;

    -- payload entries, each linked to the one before
    found := false;
    for b := enq_beats - 1 to 0 by -1 do
      found := false;
      for f : entry_t do
        if !found & entry_was_free[f] then
          found := true;
          entry_was_free[f] := false;
          payload[f].used := true;
          payload[f].desc := d;
          payload[f].beat := b;
          if b + 1 < enq_beats then
            payload[f].link := w.first;
          end;
          w.first := f;
        end;
      end;
      assert found "no free payload entry";
    end;

    if w.trusted then
      renumber(enq_stream, enq_class);
      w.seq := 0;
      if enq_class != POSTED then
        w.pmark := 0;
      end;
      if untrusted_count[enq_stream] > 0 then
        w.wait := true;
        w.pos := untrusted_last[enq_stream];
      end;
    else
      untrusted_count[enq_stream] := untrusted_count[enq_stream] + 1;
      untrusted_last[enq_stream] := fifo_write;
      fifo_write := fifo_write + 1;
    end;
    if enq_type = 3 then
      drop_pending[enq_stream] := false;
    end;

    stored[d] := w;
    owner[d] := QUEUED;
    for o : desc_t do
      older[d][o] := owner[o] = QUEUED & o != d;
      if owner[o] != FREE & o != d then
        older[o][d] := false;
      end;
    end;

    q := queue_of(w);
    undefine slot;
    slot.state := VALID;
    slot.desc := d;
    slot.kind := NONE;
    slot.fifo_held := false;
    slot.posted_held := false;
    if start_store_count[q] = 0 & queues[q].head.state = EMPTY then
      queues[q].head := slot;
    elsif start_store_count[q] = 0 & queues[q].next.state = EMPTY then
      queues[q].next := slot;
    else
      if queues[q].store_count = 0 then
        queues[q].store_head := d;
      else
        order[queues[q].store_tail] := d;
      end;
      queues[q].store_tail := d;
      queues[q].store_count := queues[q].store_count + 1;
    end;
  end;

  -- verdict tracker, registered
  switch event
  case 1:
    mark[event_stream][event_class] := (mark[event_stream][event_class] + 1) % SEQ_RANGE;
  case 2:
    frozen[event_stream] := true;
  case 3:
    frozen[event_stream] := true;
    drop_pending[event_stream] := true;
  case 4:
    frozen[event_stream] := false;
    for c : class_t do
      if at_or_below(mark[event_stream][c], 0) then
        mark[event_stream][c] := 0;
      end;
    end;
  end;
end;

ruleset enq_type : 0..3; enq_stream : stream_t; enq_class : class_t;
        enq_beats : MIN_BEATS..MAX_BEATS; event : 0..4; event_stream : stream_t;
        event_class : class_t; ready : boolean do
  rule "cycle"
    mode = RUNNING

    -- ingress offers a TLP
    & (enq_type = 0 -> (enq_stream = 0 & enq_class = 0 & enq_beats = MIN_BEATS))
    & (enq_type = 1 -> (UNTRUSTED_TRAFFIC & enq_class = 0))
    & (enq_type != 0 -> (free_desc_exists() & free_entries() >= enq_beats))
    & (enq_type = 2 -> !frozen[enq_stream])
    & (enq_type = 3 -> (frozen[enq_stream] & drop_pending[enq_stream]))

    -- pass, freeze (with a trusted TLP arriving or not), unfreeze
    & (event != 1 -> event_class = 0)
    & (event = 0 -> event_stream = 0)
    & (event = 1 -> (!frozen[event_stream] & ahead_of(0, mark[event_stream][event_class])))
    & (event >= 2 -> event_stream < FAILING_STREAMS)
    & ((event = 2 | event = 3) -> !frozen[event_stream])
    & (event = 2 -> trusted_held(event_stream))
    & (event = 4 -> (frozen[event_stream] & !drop_pending[event_stream]
                     & !trusted_held(event_stream)))
  ==>
  begin
    clock(enq_type, enq_stream, enq_class, enq_beats, event, event_stream, event_class, ready);
  end;
end;

function purge_done() : boolean;
begin
  return (forall d : desc_t do !(owner[d] = QUEUED & must_discard(d)) end)
       & discard_count = 0 & !discarder.busy
       & !(grant.valid & grant.kind = DISCARD)
       & (forall g : group_t do !(level1[g].valid & level1[g].kind = DISCARD) end);
end;

-- Once ingress stops with egress held off, every purge must still finish,
-- and once every verdict has then passed with egress ready, the pipeline
-- must empty. A state that no longer changes on either way is reported as
-- a deadlock.
rule "stop ingress and hold egress"
  mode = RUNNING
==>
begin
  mode := STALLED;
end;

rule "cycle while stalled"
  mode = STALLED & !purge_done()
==>
begin
  clock(0, 0, 0, MIN_BEATS, 0, 0, 0, false);
end;

rule "purge over, pass everything"
  mode = STALLED & purge_done()
==>
begin
  mode := DRAINING;
  for s : stream_t do
    if !frozen[s] then
      for c : class_t do
        if at_or_below(mark[s][c], 0) then
          mark[s][c] := 0;
        end;
      end;
    end;
  end;
end;

rule "cycle while draining"
  mode = DRAINING & !pipeline_empty()
==>
begin
  clock(0, 0, 0, MIN_BEATS, 0, 0, 0, true);
end;

rule "drained"
  mode = DRAINING & pipeline_empty()
==>
begin
  mode := RUNNING;
end;

startstate
begin
  mode := RUNNING;
  for s : stream_t do
    for c : class_t do
      mark[s][c] := 0;
    end;
    frozen[s] := false;
    drop_pending[s] := false;
    untrusted_count[s] := 0;
    undefine untrusted_last[s];
  end;
  undefine stored;
  undefine order;
  undefine older;
  for d : desc_t do
    owner[d] := FREE;
  end;
  for e : entry_t do
    undefine payload[e];
    payload[e].used := false;
  end;
  for q : queue_t do
    undefine queues[q];
    queues[q].head.state := EMPTY;
    queues[q].next.state := EMPTY;
    queues[q].picks := 0;
    queues[q].ahead_pick := false;
    queues[q].store_count := 0;
  end;
  for k : 1..LS_LATENCY do
    undefine link_reads[k];
    link_reads[k].valid := false;
  end;
  fifo_write := 0;
  for g : group_t do
    undefine level1[g];
    level1[g].valid := false;
    level1_last[g] := group_base(g) + group_size(g) - 1;
  end;
  undefine grant;
  grant.valid := false;
  level2_last := NUM_GROUPS - 1;
  undefine release_fifo;
  release_count := 0;
  undefine discard_fifo;
  discard_count := 0;
  undefine reader;
  reader.busy := false;
  undefine discarder;
  discarder.busy := false;
  discard_waited := 0;
  for k : 1..PR_LATENCY do
    read_pipe[k] := false;
  end;
  egress_count := 0;
end;

-- every queued or granted descriptor is in exactly one place
function places(d : desc_t) : 0..NUM_DESCS*4;
var n : 0..NUM_DESCS*4;
var walk : desc_t;
begin
  n := 0;
  for q : queue_t do
    if queues[q].head.state = VALID & queues[q].head.desc = d then
      n := n + 1;
    end;
    if queues[q].next.state = VALID & queues[q].next.desc = d then
      n := n + 1;
    end;
    if queues[q].store_count > 0 then
      walk := queues[q].store_head;
      for k : 1..NUM_DESCS do
        if k <= queues[q].store_count then
          if walk = d then
            n := n + 1;
          end;
          if k < queues[q].store_count then
            walk := order[walk];
          end;
        end;
      end;
    end;
  end;
  for k : 1..LS_LATENCY do
    if link_reads[k].valid & link_reads[k].desc = d then
      n := n + 1;
    end;
  end;
  for k : 0..RELEASE_DEPTH-1 do
    if k < release_count & release_fifo[k] = d then
      n := n + 1;
    end;
  end;
  for k : 0..DISCARD_DEPTH-1 do
    if k < discard_count & discard_fifo[k] = d then
      n := n + 1;
    end;
  end;
  if reader.busy & reader.beat = 0 & reader.desc = d then
    n := n + 1;
  end;
  if discarder.busy & discarder.desc = d then
    n := n + 1;
  end;
  return n;
end;

invariant "every descriptor has one owner"
  forall d : desc_t do
    (owner[d] = FREE -> places(d) = 0) & (owner[d] != FREE -> places(d) = 1)
  end;

invariant "every queued descriptor waits in the queue of its stream and class"
  forall q : queue_t do
    (queues[q].head.state = VALID -> queue_of(stored[queues[q].head.desc]) = q)
    & (queues[q].next.state = VALID -> queue_of(stored[queues[q].next.desc]) = q)
  end;

invariant "a queue fills H first and its link store part last"
  forall q : queue_t do
    (queues[q].head.state = EMPTY -> queues[q].next.state = EMPTY)
    & ((queues[q].head.state = EMPTY | queues[q].next.state = EMPTY)
       -> queues[q].store_count = 0)
  end;

invariant "pick counts match the picks and grant in flight"
  forall q : queue_t do
    queues[q].picks
      = (grant.valid & grant.queue = q & !grant.ahead ? 1 : 0)
      + (exists g : group_t do level1[g].valid & level1[g].queue = q & !level1[g].ahead end ? 1 : 0)
    & (queues[q].ahead_pick
       = ((grant.valid & grant.queue = q & grant.ahead)
          | exists g : group_t do level1[g].valid & level1[g].queue = q & level1[g].ahead end))
  end;

-- hazards that every run must reach, where its settings allow them
cover "a queue has two picks in flight"
  exists q : queue_t do queues[q].picks = 2 end;

cover "descriptors wait in the link store"
  exists q : queue_t do queues[q].store_count > 0 end;

cover "H and N both wait for link store reads"
  NUM_DESCS < 4
  | exists q : queue_t do queues[q].head.state = PENDING & queues[q].next.state = PENDING end;

cover "the release grant FIFO is full"
  release_count = RELEASE_DEPTH;

cover "the egress buffer is full"
  egress_count = EG_DEPTH;

cover "the read engine yields to the discard engine"
  discard_waited = YIELD_AFTER;

cover "a head to be released has a TLP to be discarded behind it"
  exists q : queue_t do
    queues[q].head.state = VALID & queues[q].head.kind = RELEASE
    & queues[q].next.state = VALID & queues[q].next.kind = DISCARD
  end;

cover "a verified head waits for an older untrusted TLP of its stream"
  !UNTRUSTED_TRAFFIC
  | exists q : queue_t do
      q != FIFO & queues[q].head.state = VALID
      & at_or_below(stored[queues[q].head.desc].seq,
                    mark[stored[queues[q].head.desc].stream][stored[queues[q].head.desc].cls])
      & !fifo_rule(queues[q].head)
    end;

cover "a verified non-posted head waits for an older posted TLP of its stream"
  NUM_CLASSES < 2
  | exists q : queue_t do
      q != FIFO & queues[q].head.state = VALID
      & at_or_below(stored[queues[q].head.desc].seq,
                    mark[stored[queues[q].head.desc].stream][stored[queues[q].head.desc].cls])
      & !posted_rule(queues[q].head)
    end;

cover "an N is discarded ahead of its H"
  !DISCARD_AHEAD | exists q : queue_t do queues[q].ahead_pick end;
