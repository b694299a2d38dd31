-- Window rules of one bank at message level: two feeds, two flows, one ring.
-- Every lookup, retry, release step, timeout and tick is one atomic message,
-- so this model checks the rules themselves and leaves timing to
-- bank_pipeline.m.
--
-- Scaled down: sequences modulo 16 (serial half 8), window 4, ring of 2 slots,
-- timeout 2 ticks, span limit 8. Flow 0 sends 6 records from sequence 14 and
-- flow 1 sends 2 from sequence 15, so both wrap and flow 0 can land beyond the
-- window. Each feed carries each record or loses it, in stream order per
-- flow; the feeds interleave freely, but the lag between them stays below two
-- ticks. The two flows either sit on two entries of the bank (sharing its
-- ring) or on one entry (table conflicts and takeover).
-- Left out: the 4-bit time code and its wrap (an entry's idle time saturates
-- at T+1 instead, which is what the expiry sweep guarantees), the loss and
-- event counters (flags per record kept by the model stand in for the loss
-- count), configuration reads, framing, and the merge (records leave in
-- decision order here; the merge order rule is checked in bank_pipeline.m).
-- A record waiting in the arbiter is retried before the next tick.

const
  SEQ_MOD: 16;
  HALF: 8;
  WINDOW: 4;
  SLOTS: 2;
  TIMEOUT: 2;
  RECORDS: 6;
  FLOWS: 2;
  -- A record can lie at most 8 below E before the serial compare takes it for
  -- one above, so the span limit stands in for the 63 of the design.
  SPAN_LIMIT: 8;

type
  seq_t: 0..SEQ_MOD-1;
  offset_t: 0..WINDOW-1;
  flow_t: 0..FLOWS-1;
  entry_t: 0..FLOWS-1;
  feed_t: scalarset(2);
  slot_t: 0..SLOTS-1;
  record_t: 0..RECORDS-1;
  position_t: 0..RECORDS;
  age_t: 0..TIMEOUT;
  idle_t: 0..TIMEOUT+1;
  span_t: 0..SPAN_LIMIT;
  below_t: 1..HALF;

  entry_state: record
    valid: boolean;
    tag: flow_t;
    expected: seq_t;
    span: span_t;
    window: array[offset_t] of boolean;
    idle: idle_t;
    run: boolean;
  end;

  -- flow and number identify the parked record (model only)
  slot_state: record
    busy: boolean;
    entry: entry_t;
    low: offset_t;
    age: age_t;
    flow: flow_t;
    number: record_t;
  end;

  feed_state: record
    next: array[flow_t] of position_t;
    waiting: boolean;
    flow: flow_t;
    number: record_t;
  end;

var
  shared: boolean;
  table: array[entry_t] of entry_state;
  ring: array[slot_t] of slot_state;
  feed: array[feed_t] of feed_state;
  mark: array[flow_t] of position_t;
  exported: array[flow_t] of array[record_t] of boolean;
  lost: array[flow_t] of array[record_t] of boolean;
  first: array[flow_t] of record_t;
  drained: boolean;

-- Stream of each flow

function records(f: flow_t): position_t;
begin
  if f = 0 then return 6; else return 2; endif;
end;

function start(f: flow_t): seq_t;
begin
  if f = 0 then return 14; else return 15; endif;
end;

function seq_of(f: flow_t; r: record_t): seq_t;
begin
  return (start(f) + r) % SEQ_MOD;
end;

function index_of(f: flow_t; s: seq_t): seq_t;
begin
  return (s + SEQ_MOD - start(f)) % SEQ_MOD;
end;

function distance(s: seq_t; e: seq_t): seq_t;
begin
  return (s + SEQ_MOD - e) % SEQ_MOD;
end;

function entry_of(f: flow_t): entry_t;
begin
  if shared then return 0; else return f; endif;
end;

-- Window and ring helpers

function trailing(e: entry_t): 0..WINDOW;
begin
  for o: offset_t do
    if table[e].window[o] then return o; endif;
  endfor;
  return WINDOW;
end;

function ring_holds(e: entry_t): boolean;
begin
  for k: slot_t do
    if ring[k].busy then
      if ring[k].entry = e then return true; endif;
    endif;
  endfor;
  return false;
end;

function slots_tagged(e: entry_t; low: offset_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for k: slot_t do
    if ring[k].busy then
      if ring[k].entry = e & ring[k].low = low then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function free_slot(): 0..SLOTS;
begin
  for k: slot_t do
    if !ring[k].busy then return k; endif;
  endfor;
  return SLOTS;
end;

function parked(f: flow_t; r: record_t): boolean;
begin
  for k: slot_t do
    if ring[k].busy then
      if ring[k].flow = f & ring[k].number = r then return true; endif;
    endif;
  endfor;
  return false;
end;

-- Records leaving and sequences counted lost

procedure release(f: flow_t; r: record_t);
begin
  assert !exported[f][r] "record exported twice";
  assert !lost[f][r] "record exported after being counted lost";
  for j: record_t do
    if j > r then
      assert !exported[f][j] "flow exported out of sequence order";
    endif;
  endfor;
  exported[f][r] := true;
end;

-- n sequences of flow f from base up
procedure lose(f: flow_t; base: seq_t; n: seq_t);
var r: seq_t;
begin
  for k: seq_t do
    if k < n then
      r := index_of(f, (base + k) % SEQ_MOD);
      assert r < records(f) "loss counted for a sequence never sent";
      assert !exported[f][r] "sequence counted lost after export";
      assert !lost[f][r] "sequence counted lost twice";
      lost[f][r] := true;
    endif;
  endfor;
end;

-- E += n, w >>= n, span += n
procedure advance(e: entry_t; n: seq_t);
begin
  assert n < HALF "E moves backwards";
  if table[e].span + n < SPAN_LIMIT then
    table[e].span := table[e].span + n;
  else
    table[e].span := SPAN_LIMIT;
  endif;
  for o: offset_t do
    if o + n < WINDOW then
      table[e].window[o] := table[e].window[o + n];
    else
      table[e].window[o] := false;
    endif;
  endfor;
  table[e].expected := (table[e].expected + n) % SEQ_MOD;
end;

-- Rules 1 and 2: new owner, record released directly
procedure initialize(e: entry_t; f: flow_t; r: record_t);
begin
  if table[e].valid then
    undefine first[table[e].tag];
  endif;
  table[e].valid := true;
  table[e].tag := f;
  table[e].expected := seq_of(f, r);
  table[e].span := 0;
  for o: offset_t do
    table[e].window[o] := false;
  endfor;
  table[e].idle := 0;
  table[e].run := false;
  first[f] := r;
  release(f, r);
  advance(e, 1);
end;

-- Decide step of a lookup; wait is set when the record stays in the arbiter
procedure decide(f: flow_t; r: record_t; retry: boolean; var wait: boolean);
var e: entry_t;
var s: seq_t;
var d: seq_t;
var u: below_t;
var t: 0..WINDOW;
var k: 0..SLOTS;
var room: boolean;
begin
  wait := false;
  e := entry_of(f);
  s := seq_of(f, r);

  -- rules 1 and 2
  if !table[e].valid then
    initialize(e, f, r);
    return;
  endif;
  if table[e].tag != f then
    if table[e].idle > TIMEOUT & trailing(e) = WINDOW & !ring_holds(e) then
      cover true "takeover";
      initialize(e, f, r);
    else
      cover true "table conflict";
    endif;
    return;
  endif;
  table[e].idle := 0;

  -- rule 3
  d := distance(s, table[e].expected);
  if d >= HALF then
    u := SEQ_MOD - d;
    if table[e].span < u & u <= SPAN_LIMIT then
      cover true "record below the flow's start";
      lose(f, s, u - table[e].span);
      table[e].span := u;
      first[f] := r;
      return;
    endif;
    assert exported[f][r] | lost[f][r] "duplicate of a record never exported or counted lost";
    cover true "duplicate below E";
    return;
  endif;

  -- rule 4
  if d < WINDOW then
    if table[e].window[d] then
      assert parked(f, r) "duplicate of a parked sequence that no slot holds";
      cover true "duplicate of a parked record";
      return;
    endif;
  endif;

  -- rule 5
  if d = 0 then
    cover trailing(e) < WINDOW "direct release with a parked successor";
    cover table[e].expected = SEQ_MOD - 1 "sequence wrap";
    release(f, r);
    advance(e, 1);
    if table[e].window[0] then
      table[e].run := true;
    endif;
    return;
  endif;

  -- rule 6
  k := free_slot();
  if d < WINDOW & k < SLOTS then
    if slots_tagged(e, s % WINDOW) != 0 then
      error "park finds its slot tag in use";
    endif;
    table[e].window[d] := true;
    ring[k].busy := true;
    ring[k].entry := e;
    ring[k].low := s % WINDOW;
    ring[k].age := 0;
    ring[k].flow := f;
    ring[k].number := r;
    cover retry "retry parks";
    return;
  endif;

  -- rule 7
  wait := true;
  cover d < WINDOW "wait for a ring slot";
  cover d >= WINDOW "wait beyond the window";
  if !retry then
    return;
  endif;
  room := d < WINDOW & free_slot() < SLOTS;
  t := trailing(e);
  if t < d then
    assert t = 0 | !room "retry counts sequences lost although it could park";
    cover t > 0 "gap below a waiting record closed";
    lose(f, table[e].expected, t);
    advance(e, t);
    table[e].run := true;
    return;
  endif;
  assert !room "retry counts sequences lost although it could park";
  cover d < WINDOW "forced release with the ring full";
  cover d >= WINDOW "forced release beyond the window";
  lose(f, table[e].expected, d);
  advance(e, d);
  release(f, r);
  advance(e, 1);
  if table[e].window[0] then
    table[e].run := true;
  endif;
  wait := false;
end;

-- Start

ruleset layout: boolean do
  startstate "idle bank"
  begin
    shared := layout;
    for e: entry_t do
      table[e].valid := false;
      undefine table[e].tag;
      undefine table[e].expected;
      undefine table[e].span;
      undefine table[e].window;
      undefine table[e].idle;
      table[e].run := false;
    endfor;
    for k: slot_t do
      ring[k].busy := false;
      undefine ring[k].entry;
      undefine ring[k].low;
      undefine ring[k].age;
      undefine ring[k].flow;
      undefine ring[k].number;
    endfor;
    for x: feed_t do
      for f: flow_t do
        feed[x].next[f] := 0;
      endfor;
      feed[x].waiting := false;
      undefine feed[x].flow;
      undefine feed[x].number;
    endfor;
    for f: flow_t do
      mark[f] := 0;
      undefine first[f];
      for r: record_t do
        exported[f][r] := false;
        lost[f][r] := false;
      endfor;
    endfor;
    drained := false;
  end;
endruleset;

-- Feeds

ruleset x: feed_t; f: flow_t do
  rule "feed delivers a record"
    !feed[x].waiting & feed[x].next[f] < records(f)
  ==>
  var r: record_t;
  var wait: boolean;
  begin
    r := feed[x].next[f];
    feed[x].next[f] := r + 1;
    decide(f, r, false, wait);
    if wait then
      feed[x].waiting := true;
      feed[x].flow := f;
      feed[x].number := r;
    endif;
  end;

  rule "feed loses a record"
    !feed[x].waiting & feed[x].next[f] < records(f)
  ==>
  begin
    feed[x].next[f] := feed[x].next[f] + 1;
  end;
endruleset;

ruleset x: feed_t do
  rule "arbiter retries a waiting record"
    feed[x].waiting
  ==>
  var wait: boolean;
  begin
    decide(feed[x].flow, feed[x].number, true, wait);
    if !wait then
      feed[x].waiting := false;
      undefine feed[x].flow;
      undefine feed[x].number;
    endif;
  end;
endruleset;

-- Release engine

ruleset e: entry_t do
  rule "release step"
    table[e].valid & table[e].run
  ==>
  var k: 0..SLOTS;
  var low: offset_t;
  begin
    if !table[e].window[0] then
      error "release step without a parked record at E";
    endif;
    low := table[e].expected % WINDOW;
    if slots_tagged(e, low) != 1 then
      error "release step finds no single slot for E";
    endif;
    k := SLOTS;
    for j: slot_t do
      if ring[j].busy then
        if ring[j].entry = e & ring[j].low = low then k := j; endif;
      endif;
    endfor;
    assert ring[k].flow = table[e].tag & seq_of(ring[k].flow, ring[k].number) = table[e].expected
      "ring slot holds another record";
    release(ring[k].flow, ring[k].number);
    ring[k].busy := false;
    undefine ring[k].entry;
    undefine ring[k].low;
    undefine ring[k].age;
    undefine ring[k].flow;
    undefine ring[k].number;
    advance(e, 1);
    table[e].run := table[e].window[0];
    cover table[e].run "release run continues";
  end;
endruleset;

-- Rule 9: a slot at age T closes its flow's gap

ruleset k: slot_t do
  rule "slot timeout"
    ring[k].busy & ring[k].age = TIMEOUT
  ==>
  var e: entry_t;
  var t: 0..WINDOW;
  begin
    e := ring[k].entry;
    if !table[e].valid then
      error "timeout for a slot of an empty entry";
    endif;
    t := trailing(e);
    if t = WINDOW then
      error "timeout for a slot of an empty window";
    endif;
    if t > 0 then
      cover true "gap closed by timeout";
      lose(table[e].tag, table[e].expected, t);
      advance(e, t);
      table[e].run := true;
    elsif !table[e].run then
      error "parked record at E with no release run";
    endif;
  end;
endruleset;

-- Time: ticks wait while a record waits in the arbiter (a retry comes within
-- cycles), and a record passed by one feed must be passed by the other before
-- the second tick after it, so the lag between the feeds is below two ticks.

function lag_allows_tick(): boolean;
begin
  for x: feed_t do
    if feed[x].waiting then return false; endif;
    for f: flow_t do
      if feed[x].next[f] < mark[f] then return false; endif;
    endfor;
  endfor;
  return true;
end;

rule "tick"
  lag_allows_tick()
==>
begin
  for f: flow_t do
    for x: feed_t do
      if feed[x].next[f] > mark[f] then
        mark[f] := feed[x].next[f];
      endif;
    endfor;
  endfor;
  for k: slot_t do
    if ring[k].busy & ring[k].age < TIMEOUT then
      ring[k].age := ring[k].age + 1;
    endif;
  endfor;
  for e: entry_t do
    if table[e].valid & table[e].idle <= TIMEOUT then
      table[e].idle := table[e].idle + 1;
    endif;
  endfor;
end;

-- Properties

function slot_owned(k: slot_t): boolean;
var e: entry_t;
var s: seq_t;
var d: seq_t;
begin
  if !ring[k].busy then return true; endif;
  e := ring[k].entry;
  if e != entry_of(ring[k].flow) then return false; endif;
  if !table[e].valid then return false; endif;
  if table[e].tag != ring[k].flow then return false; endif;
  s := seq_of(ring[k].flow, ring[k].number);
  if ring[k].low != s % WINDOW then return false; endif;
  d := distance(s, table[e].expected);
  if d >= WINDOW then return false; endif;
  return table[e].window[d];
end;

function window_backed(e: entry_t): boolean;
begin
  if !table[e].valid then return true; endif;
  for o: offset_t do
    if table[e].window[o] then
      if slots_tagged(e, (table[e].expected + o) % WINDOW) != 1 then return false; endif;
    endif;
  endfor;
  return true;
end;

-- Every sequence of the owner's epoch below E left once or was counted lost,
-- and nothing at or above E did either.
function accounted(f: flow_t): boolean;
var e: entry_t;
var n: seq_t;
begin
  if isundefined(first[f]) then return true; endif;
  e := entry_of(f);
  if !table[e].valid then return false; endif;
  if table[e].tag != f then return false; endif;
  n := index_of(f, table[e].expected);
  if n > records(f) | n <= first[f] then return false; endif;
  for r: record_t do
    if r < records(f) & r >= first[f] then
      if r < n then
        if exported[f][r] = lost[f][r] then return false; endif;
      else
        if exported[f][r] | lost[f][r] then return false; endif;
      endif;
    endif;
  endfor;
  return true;
end;

-- E - span is the lowest sequence of the owner that was released or counted
-- lost.
function span_reaches_start(e: entry_t): boolean;
var f: flow_t;
var n: seq_t;
begin
  if !table[e].valid then return true; endif;
  f := table[e].tag;
  if isundefined(first[f]) then return false; endif;
  n := index_of(f, table[e].expected);
  if n <= first[f] then return false; endif;
  if n - first[f] < SPAN_LIMIT then
    return table[e].span = n - first[f];
  endif;
  return table[e].span = SPAN_LIMIT;
end;

function quiet(): boolean;
begin
  for x: feed_t do
    if feed[x].waiting then return false; endif;
    for f: flow_t do
      if feed[x].next[f] < records(f) then return false; endif;
    endfor;
  endfor;
  for e: entry_t do
    if table[e].run then return false; endif;
  endfor;
  for k: slot_t do
    if ring[k].busy then return false; endif;
  endfor;
  return true;
end;

invariant "ring slot belongs to one parked record of its entry's owner"
  forall k: slot_t do slot_owned(k) endforall;

invariant "parked sequence has exactly one slot"
  forall e: entry_t do window_backed(e) endforall;

invariant "sequences below E exported once or counted lost"
  forall f: flow_t do accounted(f) endforall;

invariant "span reaches down to the flow's start"
  forall e: entry_t do span_reaches_start(e) endforall;

invariant "release run pending exactly when the record at E is parked"
  forall e: entry_t do
    table[e].valid -> (table[e].run = table[e].window[0])
  endforall;

-- Every rule other than this one either moves a feed, E or a saturating
-- counter forward or leaves the state as it is, so a state whose rules all
-- leave it unchanged is a deadlock unless the bank is quiet. This rule flips
-- a flag in quiet states only, so that the stuttering check passes them.
rule "bank quiet"
  quiet()
==>
begin
  drained := !drained;
end;
