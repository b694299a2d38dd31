-- One flow bank cycle by cycle, as built: record registers of both feeds,
-- arbiter, grant (macro read), decide with the write-back bypass, result
-- cycle, ring slot flags, ring port, release queue and read stage, and the
-- merge with its credits, eligibility register, pick register and export.
-- One rule fires per clk_core cycle; the rule parameters are the inputs of
-- that cycle (records offered by the feeds, the time tick, export ready and
-- the timestamp pick among eligible heads).
--
-- Scaled down: sequences modulo 16 (serial half 8), window 4, span limit 8,
-- ring of 2 slots (or 1, chosen at the start, so that one flow can fill it),
-- MERGE_DEPTH 2 (or 1, chosen at the start, so that a run of two records
-- waits for release credit), timeout 1 tick. Flow 0 sends 4 records from
-- sequence 14 on both feeds, flow 1 sends 2 from sequence 15 on feed A only.
-- They sit on two entries of the bank, so they share its macro port,
-- write-back register, ring and arbiter. The last record of each stream is
-- never lost. The streams are too short for a record that waited to find a
-- free slot on its retry, so retry parking is checked in flow_window.m only.
-- Left out: takeover and the expiry sweep (both flows own their entries;
-- takeover is checked in flow_window.m), the other seven banks and the ring
-- port writes they would take (so a release read never waits for a park and
-- parks of the two feeds never meet at the port), flow reads and the reply
-- path, resets, the 8-bit order numbers and their stall guard (numbers are
-- kept as ranks, which is what the guard preserves), timestamps (the pick is
-- any eligible head, which covers every timestamp order), and livelock: the
-- check finds states that no input can change, not cycles without progress.

const
  SEQ_MOD: 16;
  HALF: 8;
  WINDOW: 4;
  SLOTS: 2;
  DEPTH: 2;
  TIMEOUT: 1;
  SPAN_LIMIT: 8;
  RECORDS: 4;
  FLOWS: 2;
  CHOICES: 9;
  ORDERS: 8;

type
  seq_t: 0..SEQ_MOD-1;
  offset_t: 0..WINDOW-1;
  flow_t: 0..FLOWS-1;
  feed_t: 0..1;
  path_t: 0..2;
  pick_t: 0..3;
  slot_t: 0..SLOTS-1;
  depth_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  record_t: 0..RECORDS-1;
  position_t: 0..RECORDS;
  age_t: 0..TIMEOUT;
  order_t: 0..ORDERS;
  span_t: 0..SPAN_LIMIT;
  choice_t: 0..CHOICES-1;

  word_t: record
    valid: boolean;
    expected: seq_t;
    span: span_t;
    window: array[offset_t] of boolean;
  end;

  phase_t: enum { EMPTY, PENDING, FLIGHT, PARKING };
  operation_t: enum { OP_LOOKUP, OP_RELEASE, OP_TIMEOUT };
  result_t: enum { RES_NONE, RES_DIRECT, RES_PARK, RES_DROP, RES_WAIT, RES_RELEASE, RES_RELEASE_NOP };

  register_t: record
    phase: phase_t;
    retry: boolean;
    flow: flow_t;
    number: record_t;
    slot: slot_t;
  end;

  op_t: record
    valid: boolean;
    kind: operation_t;
    feed: feed_t;
    index: flow_t;
    slot: slot_t;
    bypass: boolean;
    data: word_t;
  end;

  write_back_t: record
    valid: boolean;
    pending: boolean;
    index: flow_t;
    data: word_t;
  end;

  result_register_t: record
    valid: boolean;
    kind: result_t;
    feed: feed_t;
    slot: slot_t;
    low: offset_t;
    flag: boolean;
    starting: boolean;
    match: array[slot_t] of boolean;
  end;

  slot_flags_t: record
    valid: boolean;
    ready: boolean;
    leaving: boolean;
    index: flow_t;
    low: offset_t;
    age: age_t;
  end;

  -- flow and number name the record that a ring slot, queue entry or
  -- staging entry carries (model only)
  ring_word_t: record
    written: boolean;
    flow: flow_t;
    number: record_t;
  end;

  queue_entry_t: record
    valid: boolean;
    slot: slot_t;
    index: flow_t;
    order: order_t;
    number: record_t;
  end;

  staged_t: record
    valid: boolean;
    index: flow_t;
    order: order_t;
    flow: flow_t;
    number: record_t;
  end;

  machine_t: record
    capacity: 1..SLOTS;
    depth: 1..DEPTH;
    next: array[feed_t] of array[flow_t] of position_t;
    register: array[feed_t] of register_t;
    accept: array[feed_t] of boolean;
    busy: boolean;
    turn_b: boolean;
    memory: array[flow_t] of word_t;
    op: op_t;
    wb: write_back_t;
    result: result_register_t;
    slots: array[slot_t] of slot_flags_t;
    ring: array[slot_t] of ring_word_t;
    queue: array[depth_t] of queue_entry_t;
    stage: staged_t;
    paths: array[path_t] of array[depth_t] of staged_t;
    used: array[path_t] of count_t;
    head_ok: array[path_t] of boolean;
    select: pick_t;
    order_now: order_t;
    state: array[flow_t] of word_t;
    first: array[flow_t] of record_t;
    decided: array[flow_t] of array[record_t] of boolean;
    lost: array[flow_t] of array[record_t] of boolean;
    exported: array[flow_t] of array[record_t] of boolean;
  end;

var
  m: machine_t;
  before: machine_t;
  parity: boolean;

-- Streams

function records(f: flow_t): position_t;
begin
  if f = 0 then return 4; else return 2; endif;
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

-- Feed choices in a cycle: 0 nothing, otherwise record choice_number of
-- flow choice_flow goes to the record register and the records of that flow
-- before it that this feed has not delivered are lost on it.
function choice_flow(c: choice_t): flow_t;
begin
  return (c - 1) / RECORDS;
end;

function choice_number(c: choice_t): record_t;
begin
  return (c - 1) % RECORDS;
end;

function carries(x: feed_t; f: flow_t): boolean;
begin
  return x = 0 | f = 0;
end;

-- Window helpers

function trailing(w: word_t): 0..WINDOW;
begin
  for o: offset_t do
    if w.window[o] then return o; endif;
  endfor;
  return WINDOW;
end;

procedure advance(var w: word_t; n: seq_t);
begin
  assert n < HALF "E moves backwards";
  if w.span + n < SPAN_LIMIT then
    w.span := w.span + n;
  else
    w.span := SPAN_LIMIT;
  endif;
  for o: offset_t do
    if o + n < WINDOW then
      w.window[o] := w.window[o + n];
    else
      w.window[o] := false;
    endif;
  endfor;
  w.expected := (w.expected + n) % SEQ_MOD;
end;

procedure clear_word(var w: word_t);
begin
  w.valid := false;
  w.expected := 0;
  w.span := 0;
  for o: offset_t do
    w.window[o] := false;
  endfor;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  if a.valid != b.valid then return false; endif;
  if !a.valid then return true; endif;
  if a.expected != b.expected | a.span != b.span then return false; endif;
  for o: offset_t do
    if a.window[o] != b.window[o] then return false; endif;
  endfor;
  return true;
end;

-- Model bookkeeping: a record leaves the window, sequences counted lost

procedure decide_record(f: flow_t; r: record_t);
begin
  assert !m.decided[f][r] "record released twice";
  assert !m.lost[f][r] "record released after being counted lost";
  m.decided[f][r] := true;
end;

procedure lose(f: flow_t; e: seq_t; n: seq_t);
var r: seq_t;
begin
  for k: seq_t do
    if k < n then
      r := index_of(f, (e + k) % SEQ_MOD);
      assert r < records(f) "loss counted for a sequence never sent";
      assert !m.decided[f][r] "sequence counted lost after release";
      assert !m.lost[f][r] "sequence counted lost twice";
      m.lost[f][r] := true;
    endif;
  endfor;
end;

-- Clearing of idle fields

procedure clear_register(var g: register_t);
begin
  g.phase := EMPTY;
  g.retry := false;
  undefine g.flow;
  undefine g.number;
  undefine g.slot;
end;

procedure clear_staged(var s: staged_t);
begin
  s.valid := false;
  undefine s.index;
  undefine s.order;
  undefine s.flow;
  undefine s.number;
end;

procedure clear_queue_entry(var q: queue_entry_t);
begin
  q.valid := false;
  undefine q.slot;
  undefine q.index;
  undefine q.order;
  undefine q.number;
end;

procedure clear_slot(k: slot_t);
begin
  m.slots[k].valid := false;
  m.slots[k].ready := false;
  m.slots[k].leaving := false;
  undefine m.slots[k].index;
  undefine m.slots[k].low;
  undefine m.slots[k].age;
end;

procedure clear_op();
begin
  m.op.valid := false;
  undefine m.op.kind;
  undefine m.op.feed;
  undefine m.op.index;
  undefine m.op.slot;
  undefine m.op.bypass;
  undefine m.op.data;
end;

procedure clear_result();
begin
  m.result.valid := false;
  undefine m.result.kind;
  undefine m.result.feed;
  undefine m.result.slot;
  undefine m.result.low;
  undefine m.result.flag;
  undefine m.result.starting;
  undefine m.result.match;
end;

-- Path and queue contents

function path_count(p: path_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: depth_t do
    if m.paths[p][i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function queue_count(): count_t;
var n: count_t;
begin
  n := 0;
  for i: depth_t do
    if m.queue[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- A head may leave when no record of its flow with an earlier decision order
-- sits in another path, or (for the direct paths) in the release queue or
-- read stage.
function blocked(p: path_t): boolean;
var h: staged_t;
begin
  h := m.paths[p][0];
  for q: path_t do
    if q != p then
      for i: depth_t do
        if m.paths[q][i].valid then
          if m.paths[q][i].index = h.index & m.paths[q][i].order < h.order then return true; endif;
        endif;
      endfor;
    endif;
  endfor;
  if p < 2 then
    for i: depth_t do
      if m.queue[i].valid then
        if m.queue[i].index = h.index & m.queue[i].order < h.order then return true; endif;
      endif;
    endfor;
    if m.stage.valid then
      if m.stage.index = h.index & m.stage.order < h.order then return true; endif;
    endif;
  endif;
  return false;
end;

function pops(ready: boolean; p: path_t): boolean;
begin
  return ready & m.select = p;
end;

function available(ready: boolean; p: path_t): boolean;
begin
  return m.head_ok[p] & !pops(ready, p);
end;

function any_available(ready: boolean): boolean;
begin
  for p: path_t do
    if available(ready, p) then return true; endif;
  endfor;
  return false;
end;

-- Ring port: park writes first, feed A before feed B
function park_request(x: feed_t): boolean;
begin
  if m.register[x].phase = PARKING then return true; endif;
  return m.result.valid & m.result.kind = RES_PARK & m.result.feed = x;
end;

function park_grant(x: feed_t): boolean;
begin
  if x = 0 then
    return park_request(0);
  else
    return park_request(1) & !park_request(0);
  endif;
end;

-- The record register leaves in this cycle, so the feed may load the next
function register_leaves(x: feed_t): boolean;
begin
  if m.register[x].phase = PARKING then return park_grant(x); endif;
  if m.register[x].phase = FLIGHT & m.result.valid then
    if m.result.kind = RES_DIRECT | m.result.kind = RES_DROP then return m.result.feed = x; endif;
    if m.result.kind = RES_PARK then return m.result.feed = x & park_grant(x); endif;
  endif;
  return false;
end;

-- Inputs of a cycle. The register can take a record when it is empty or
-- leaves in this cycle (kept in accept), export ready matters only with a
-- pick registered, and the tick only with a slot that can still age.
function offer_allowed(x: feed_t; c: choice_t): boolean;
var f: flow_t;
begin
  if c = 0 then return true; endif;
  if !m.accept[x] then return false; endif;
  f := choice_flow(c);
  return carries(x, f) & choice_number(c) < records(f) & choice_number(c) >= m.next[x][f];
end;

function tick_matters(): boolean;
begin
  for k: slot_t do
    if m.slots[k].valid then
      if m.slots[k].age < TIMEOUT then return true; endif;
    endif;
  endfor;
  return false;
end;

function pick_allowed(ready: boolean; pick: pick_t): boolean;
var none: boolean;
begin
  none := true;
  for p: path_t do
    if m.head_ok[p] & !(ready & m.select = p) then none := false; endif;
  endfor;
  if none then return pick = 3; endif;
  if pick = 3 then return false; endif;
  return m.head_ok[pick] & !(ready & m.select = pick);
end;

-- Decide cycle: window rules on the read word or the write-back register

procedure decide();
var w: word_t;
var next_word: word_t;
var x: feed_t;
var f: flow_t;
var r: record_t;
var s: seq_t;
var d: seq_t;
var u: 1..SEQ_MOD;
var t: 0..WINDOW;
var kind: result_t;
var changed: boolean;
var moved: boolean;
var full: boolean;
var free: 0..SLOTS;
begin
  if before.op.bypass then
    w := before.wb.data;
  else
    w := before.op.data;
  endif;
  assert same_word(w, m.state[before.op.index]) "decision sees a stale state word";
  cover before.op.bypass & before.wb.pending "bypass of a write-back not yet written";
  cover !before.op.bypass & before.wb.pending "decision beside a pending write of the other entry";

  next_word := w;
  kind := RES_NONE;
  changed := false;
  moved := false;
  full := true;
  free := SLOTS;
  for k: slot_t do
    if k < before.capacity & !before.slots[k].valid then
      full := false;
      if free = SLOTS then free := k; endif;
    endif;
  endfor;

  switch before.op.kind
  case OP_LOOKUP:
    x := before.op.feed;
    f := before.register[x].flow;
    r := before.register[x].number;
    s := seq_of(f, r);
    assert before.register[x].phase = FLIGHT & f = before.op.index "lookup without its record";
    assert !w.window[0] "lookup decided while a run of its flow is under way";
    if !w.valid then
      next_word.valid := true;
      next_word.expected := s;
      next_word.span := 0;
      for k: offset_t do
        next_word.window[k] := false;
      endfor;
      advance(next_word, 1);
      m.first[f] := r;
      decide_record(f, r);
      kind := RES_DIRECT;
      changed := true;
    else
      changed := true;
      d := distance(s, w.expected);
      u := SEQ_MOD - d;
      if d >= HALF & w.span < u & u <= SPAN_LIMIT then
        cover true "record below the flow's start";
        lose(f, s, u - w.span);
        next_word.span := u;
        m.first[f] := r;
        kind := RES_DROP;
      elsif d >= HALF then
        assert m.decided[f][r] | m.lost[f][r] "duplicate of a record never released or counted lost";
        kind := RES_DROP;
      elsif d < WINDOW & w.window[d % WINDOW] then
        kind := RES_DROP;
      elsif d = 0 then
        advance(next_word, 1);
        decide_record(f, r);
        kind := RES_DIRECT;
        moved := true;
      elsif d < WINDOW & !full then
        next_word.window[d] := true;
        kind := RES_PARK;
      elsif !before.register[x].retry then
        cover true "record waits for a ring slot";
        kind := RES_WAIT;
      else
        t := trailing(w);
        if t < d then
          cover t > 0 "gap below a waiting record closed";
          lose(f, w.expected, t);
          advance(next_word, t);
          kind := RES_WAIT;
          moved := t != 0;
        else
          cover true "forced release with the ring full";
          lose(f, w.expected, d);
          advance(next_word, d);
          advance(next_word, 1);
          decide_record(f, r);
          kind := RES_DIRECT;
          moved := true;
        endif;
      endif;
    endif;

  case OP_RELEASE:
    if w.window[0] then
      assert before.slots[before.op.slot].low = w.expected % WINDOW & before.slots[before.op.slot].index = before.op.index
        "release step for a slot that does not hold E";
      decide_record(before.op.index, index_of(before.op.index, w.expected));
      advance(next_word, 1);
      cover next_word.window[0] "release run continues";
      kind := RES_RELEASE;
      changed := true;
      moved := true;
    else
      error "release step without a parked record at E";
    endif;

  case OP_TIMEOUT:
    t := trailing(w);
    if !w.window[0] & t < WINDOW then
      cover true "gap closed by timeout";
      lose(before.op.index, w.expected, t);
      advance(next_word, t);
      changed := true;
      moved := true;
    endif;
  endswitch;

  m.state[before.op.index] := next_word;
  m.wb.valid := true;
  m.wb.pending := changed;
  m.wb.index := before.op.index;
  m.wb.data := next_word;

  m.result.valid := true;
  m.result.kind := kind;
  if before.op.kind = OP_LOOKUP then
    m.result.feed := before.op.feed;
  else
    undefine m.result.feed;
  endif;
  m.result.flag := moved & next_word.window[0];
  if before.op.kind = OP_RELEASE then
    m.result.slot := before.op.slot;
  elsif free < SLOTS then
    m.result.slot := free;
  else
    m.result.slot := 0;
  endif;
  if before.op.kind = OP_LOOKUP then
    m.result.low := seq_of(before.register[before.op.feed].flow, before.register[before.op.feed].number) % WINDOW;
  else
    undefine m.result.low;
  endif;
  m.result.starting := false;
  for k: slot_t do
    m.result.match[k] := before.slots[k].valid & !before.slots[k].leaving & before.slots[k].index = before.op.index;
    if m.result.match[k] & moved then
      m.result.starting := true;
    endif;
  endfor;
  if kind != RES_DIRECT & kind != RES_PARK & kind != RES_DROP & kind != RES_WAIT then
    undefine m.result.feed;
  endif;
  if kind != RES_PARK & kind != RES_RELEASE then
    undefine m.result.slot;
  endif;
  if kind != RES_PARK then
    undefine m.result.low;
  endif;
end;

-- Merge bookkeeping

procedure push_path(p: path_t; index: flow_t; order: order_t; f: flow_t; r: record_t);
var placed: boolean;
begin
  placed := false;
  for i: depth_t do
    if !placed & !m.paths[p][i].valid then
      m.paths[p][i].valid := true;
      m.paths[p][i].index := index;
      m.paths[p][i].order := order;
      m.paths[p][i].flow := f;
      m.paths[p][i].number := r;
      placed := true;
    endif;
  endfor;
  assert placed "staging path written without a free entry";
end;

procedure export_record(f: flow_t; r: record_t);
begin
  assert m.decided[f][r] "exported record was never released by the window";
  assert !m.exported[f][r] "record exported twice";
  for j: record_t do
    if j > r then
      assert !m.exported[f][j] "flow exported out of sequence order";
    endif;
  endfor;
  m.exported[f][r] := true;
end;

-- Decision order numbers are kept as ranks among the records in flight.
procedure compact_orders();
var rank: order_t;
var n: order_t;
var snap: machine_t;
begin
  snap := m;
  n := 0;
  for i: depth_t do
    if snap.queue[i].valid then
      rank := 0;
      for p: path_t do
        for j: depth_t do
          if snap.paths[p][j].valid then
            if snap.paths[p][j].order < snap.queue[i].order then rank := rank + 1; endif;
          endif;
        endfor;
      endfor;
      for j: depth_t do
        if snap.queue[j].valid then
          if snap.queue[j].order < snap.queue[i].order then rank := rank + 1; endif;
        endif;
      endfor;
      if snap.stage.valid then
        if snap.stage.order < snap.queue[i].order then rank := rank + 1; endif;
      endif;
      m.queue[i].order := rank;
      n := n + 1;
    endif;
  endfor;
  if snap.stage.valid then
    rank := 0;
    for p: path_t do
      for j: depth_t do
        if snap.paths[p][j].valid then
          if snap.paths[p][j].order < snap.stage.order then rank := rank + 1; endif;
        endif;
      endfor;
    endfor;
    for j: depth_t do
      if snap.queue[j].valid then
        if snap.queue[j].order < snap.stage.order then rank := rank + 1; endif;
      endif;
    endfor;
    m.stage.order := rank;
    n := n + 1;
  endif;
  for p: path_t do
    for i: depth_t do
      if snap.paths[p][i].valid then
        rank := 0;
        for q: path_t do
          for j: depth_t do
            if snap.paths[q][j].valid then
              if snap.paths[q][j].order < snap.paths[p][i].order then rank := rank + 1; endif;
            endif;
          endfor;
        endfor;
        for j: depth_t do
          if snap.queue[j].valid then
            if snap.queue[j].order < snap.paths[p][i].order then rank := rank + 1; endif;
          endif;
        endfor;
        if snap.stage.valid then
          if snap.stage.order < snap.paths[p][i].order then rank := rank + 1; endif;
        endif;
        m.paths[p][i].order := rank;
        n := n + 1;
      endif;
    endfor;
  endfor;
  m.order_now := n;
end;

-- One clk_core cycle

procedure cycle(offer_a: choice_t; offer_b: choice_t; tick: boolean; ready: boolean; pick: pick_t);
var leave: array[feed_t] of boolean;
var flagged: array[slot_t] of boolean;
var parked: array[slot_t] of boolean;
var reserve: array[path_t] of boolean;
var cancel: array[path_t] of boolean;
var pop: array[path_t] of boolean;
var step_order: boolean;
var placed: boolean;
var grant: boolean;
var grant_kind: operation_t;
var grant_feed: feed_t;
var grant_index: flow_t;
var held: boolean;
var service: 0..SLOTS;
var aged: 0..SLOTS;
var want: array[feed_t] of boolean;
var requested: array[feed_t] of boolean;
var granted: array[feed_t] of boolean;
var head_ok: array[path_t] of boolean;
var k: slot_t;
var x: feed_t;
var c: choice_t;
begin
  for q: path_t do
    reserve[q] := false;
    cancel[q] := false;
    pop[q] := pops(ready, q);
    head_ok[q] := m.paths[q][0].valid & !pop[q];
    if head_ok[q] then
      head_ok[q] := !blocked(q);
      cover !head_ok[q] "head held back by an older record of its flow";
    endif;
  endfor;
  for y: feed_t do
    leave[y] := register_leaves(y);
    requested[y] := park_request(y);
    granted[y] := park_grant(y);
  endfor;
  before := m;
  for j: slot_t do
    flagged[j] := false;
    parked[j] := false;
  endfor;
  step_order := false;

  -- Export
  for q: path_t do
    if pop[q] then
      export_record(before.paths[q][0].flow, before.paths[q][0].number);
      for i: depth_t do
        if i + 1 < DEPTH then
          m.paths[q][i] := before.paths[q][i + 1];
        else
          clear_staged(m.paths[q][i]);
        endif;
      endfor;
    endif;
  endfor;

  -- Result cycle
  if before.result.valid then
    switch before.result.kind
    case RES_DIRECT:
      x := before.result.feed;
      push_path(x, before.wb.index, before.order_now, before.register[x].flow, before.register[x].number);
      step_order := true;
    case RES_PARK:
      x := before.result.feed;
      cancel[x] := true;
      k := before.result.slot;
      assert !before.slots[k].valid "park writes an occupied slot";
      m.slots[k].valid := true;
      m.slots[k].ready := false;
      m.slots[k].leaving := false;
      m.slots[k].index := before.wb.index;
      m.slots[k].low := before.result.low;
      m.slots[k].age := 0;
      parked[k] := true;
    case RES_DROP:
      cancel[before.result.feed] := true;
    case RES_WAIT:
      cancel[before.result.feed] := true;
    case RES_RELEASE:
      step_order := true;
    case RES_RELEASE_NOP:
      cancel[2] := true;
    else
    endswitch;
    if before.result.flag then
      for j: slot_t do
        if before.result.match[j] & before.slots[j].low = before.wb.data.expected % WINDOW then
          m.slots[j].ready := true;
          flagged[j] := true;
        endif;
      endfor;
    endif;
  endif;

  -- Ring port
  for y: feed_t do
    if granted[y] then
      if before.register[y].phase = PARKING then
        k := before.register[y].slot;
      else
        k := before.result.slot;
      endif;
      m.ring[k].written := true;
      m.ring[k].flow := before.register[y].flow;
      m.ring[k].number := before.register[y].number;
    endif;
  endfor;
  if !requested[0] & !requested[1] & before.queue[0].valid then
    k := before.queue[0].slot;
    assert before.ring[k].written & before.ring[k].flow = before.queue[0].index & before.ring[k].number = before.queue[0].number
      "ring read returns another record";
    assert before.slots[k].valid & before.slots[k].leaving "ring read of a slot that is not leaving";
    m.stage.valid := true;
    m.stage.index := before.queue[0].index;
    m.stage.order := before.queue[0].order;
    m.stage.flow := before.ring[k].flow;
    m.stage.number := before.ring[k].number;
    clear_slot(k);
    m.ring[k].written := false;
    undefine m.ring[k].flow;
    undefine m.ring[k].number;
    for i: depth_t do
      if i + 1 < DEPTH then
        m.queue[i] := before.queue[i + 1];
      else
        clear_queue_entry(m.queue[i]);
      endif;
    endfor;
  else
    clear_staged(m.stage);
  endif;
  if before.result.valid & before.result.kind = RES_RELEASE then
    placed := false;
    for i: depth_t do
      if !placed & !m.queue[i].valid then
        m.queue[i].valid := true;
        m.queue[i].slot := before.result.slot;
        m.queue[i].index := before.wb.index;
        m.queue[i].order := before.order_now;
        m.queue[i].number := index_of(before.wb.index, (before.wb.data.expected + SEQ_MOD - 1) % SEQ_MOD);
        placed := true;
      endif;
    endfor;
    assert placed "release queue written without a free entry";
  endif;

  -- Read stage into the release path
  if before.stage.valid then
    push_path(2, before.stage.index, before.stage.order, before.stage.flow, before.stage.number);
  endif;

  -- Arbiter
  service := SLOTS;
  aged := SLOTS;
  for j: slot_t do
    if before.slots[j].ready & service = SLOTS then service := j; endif;
    if before.slots[j].valid & !before.slots[j].ready & !before.slots[j].leaving & aged = SLOTS then
      if before.slots[j].age >= TIMEOUT then aged := j; endif;
    endif;
  endfor;

  -- Feeds held off while a run is under way
  held := service < SLOTS | (before.result.valid & before.result.starting);
  for y: feed_t do
    want[y] := before.register[y].phase = PENDING & before.used[y] < before.depth;
    cover !before.busy & want[y] & service < SLOTS & before.used[2] = before.depth
      "lookup held while a release step waits for credit";
    cover !before.busy & want[y] & service = SLOTS & held
      "lookup held in the result cycle that starts a run";
    want[y] := want[y] & !held;
  endfor;
  grant := false;
  if !before.busy then
    if service < SLOTS & before.used[2] < before.depth then
      grant := true;
      grant_kind := OP_RELEASE;
      grant_index := before.slots[service].index;
      reserve[2] := true;
    elsif want[0] & (!want[1] | !before.turn_b) then
      grant := true;
      grant_kind := OP_LOOKUP;
      grant_feed := 0;
      grant_index := before.register[0].flow;
      reserve[0] := true;
      m.turn_b := true;
    elsif want[1] then
      grant := true;
      grant_kind := OP_LOOKUP;
      grant_feed := 1;
      grant_index := before.register[1].flow;
      reserve[1] := true;
      m.turn_b := false;
    elsif service = SLOTS & aged < SLOTS then
      grant := true;
      grant_kind := OP_TIMEOUT;
      grant_index := before.slots[aged].index;
    endif;
  endif;
  if grant & grant_kind = OP_LOOKUP then
    assert service = SLOTS & !(before.result.valid & before.result.flag)
      "lookup granted while a run of its bank is under way";
  endif;

  -- Decide, write-back and macro write
  if before.op.valid then
    assert !grant "bank granted in its decide cycle";
    decide();
  else
    clear_result();
    if !grant then
      m.wb.pending := false;
    endif;
  endif;
  if !grant & before.wb.pending then
    m.memory[before.wb.index] := before.wb.data;
  endif;

  -- Grant: both macros take the address
  if grant then
    m.op.valid := true;
    m.op.kind := grant_kind;
    m.op.index := grant_index;
    m.op.bypass := before.wb.valid & before.wb.index = grant_index;
    m.op.data := before.memory[grant_index];
    if grant_kind = OP_LOOKUP then
      m.op.feed := grant_feed;
    else
      undefine m.op.feed;
    endif;
    if grant_kind = OP_RELEASE then
      m.op.slot := service;
      if !flagged[service] then
        m.slots[service].ready := false;
      endif;
      m.slots[service].leaving := true;
    elsif grant_kind = OP_TIMEOUT then
      m.op.slot := aged;
    else
      undefine m.op.slot;
    endif;
  else
    clear_op();
  endif;
  m.busy := grant;

  -- Time tick
  if tick then
    for j: slot_t do
      if m.slots[j].valid & !parked[j] & m.slots[j].age < TIMEOUT then
        m.slots[j].age := m.slots[j].age + 1;
      endif;
    endfor;
  endif;

  -- Record registers
  for y: feed_t do
    if y = 0 then c := offer_a; else c := offer_b; endif;
    if c != 0 then
      m.register[y].phase := PENDING;
      m.register[y].retry := false;
      m.register[y].flow := choice_flow(c);
      m.register[y].number := choice_number(c);
      undefine m.register[y].slot;
      m.next[y][choice_flow(c)] := choice_number(c) + 1;
    elsif leave[y] then
      clear_register(m.register[y]);
    elsif before.register[y].phase = PENDING & grant & grant_kind = OP_LOOKUP & grant_feed = y then
      m.register[y].phase := FLIGHT;
    elsif before.register[y].phase = FLIGHT & before.result.valid & before.result.kind = RES_PARK & before.result.feed = y then
      m.register[y].phase := PARKING;
      m.register[y].slot := before.result.slot;
    elsif before.register[y].phase = FLIGHT & before.result.valid & before.result.kind = RES_WAIT & before.result.feed = y then
      m.register[y].phase := PENDING;
      m.register[y].retry := true;
    endif;
  endfor;

  -- Credits, merge eligibility and pick
  for q: path_t do
    m.used[q] := before.used[q];
    if reserve[q] then m.used[q] := m.used[q] + 1; endif;
    if cancel[q] then m.used[q] := m.used[q] - 1; endif;
    if pop[q] then m.used[q] := m.used[q] - 1; endif;
    m.head_ok[q] := head_ok[q];
  endfor;
  m.select := pick;

  -- Decision order
  if step_order then
    m.order_now := before.order_now + 1;
  endif;
  compact_orders();
  undefine before;
  for y: feed_t do
    m.accept[y] := m.register[y].phase = EMPTY | register_leaves(y);
  endfor;
end;

-- Start: after the initialization sweep, every macro word zero

ruleset capacity: 1..SLOTS; depth: 1..DEPTH do
startstate "bank idle after the initialization sweep"
begin
  m.capacity := capacity;
  m.depth := depth;
  parity := false;
  for x: feed_t do
    for f: flow_t do
      m.next[x][f] := 0;
    endfor;
    clear_register(m.register[x]);
  endfor;
  m.busy := false;
  m.turn_b := false;
  for f: flow_t do
    clear_word(m.memory[f]);
    clear_word(m.state[f]);
    undefine m.first[f];
    for r: record_t do
      m.decided[f][r] := false;
      m.lost[f][r] := false;
      m.exported[f][r] := false;
    endfor;
  endfor;
  clear_op();
  m.wb.valid := false;
  m.wb.pending := false;
  undefine m.wb.index;
  undefine m.wb.data;
  clear_result();
  for k: slot_t do
    clear_slot(k);
    m.ring[k].written := false;
    undefine m.ring[k].flow;
    undefine m.ring[k].number;
  endfor;
  for i: depth_t do
    clear_queue_entry(m.queue[i]);
    for p: path_t do
      clear_staged(m.paths[p][i]);
    endfor;
  endfor;
  clear_staged(m.stage);
  for p: path_t do
    m.used[p] := 0;
    m.head_ok[p] := false;
  endfor;
  m.select := 3;
  m.order_now := 0;
  undefine before;
  for x: feed_t do
    m.accept[x] := true;
  endfor;
end;
endruleset;

-- Feed B carries flow 0 only, whose choices come first, so its range stops
-- there and the rule has fewer instances to test.
ruleset offer_a: choice_t; offer_b: 0..RECORDS; tick: boolean; ready: boolean; pick: pick_t do
  rule "clk_core edge"
    offer_allowed(0, offer_a) & offer_allowed(1, offer_b) &
    (!tick | tick_matters()) & (!ready | m.select != 3) &
    pick_allowed(ready, pick)
  ==>
  begin
    cycle(offer_a, offer_b, tick, ready, pick);
  end;
endruleset;

-- Properties

function quiet(): boolean;
begin
  for x: feed_t do
    if m.register[x].phase != EMPTY then return false; endif;
    for f: flow_t do
      if carries(x, f) & m.next[x][f] < records(f) then return false; endif;
    endfor;
  endfor;
  if m.op.valid | m.result.valid | m.stage.valid | m.select != 3 then return false; endif;
  for k: slot_t do
    if m.slots[k].valid then return false; endif;
  endfor;
  for i: depth_t do
    if m.queue[i].valid then return false; endif;
    for p: path_t do
      if m.paths[p][i].valid then return false; endif;
    endfor;
  endfor;
  return true;
end;

-- The word a grant would read now, macro or pending write-back
function state_current(f: flow_t): boolean;
begin
  if m.wb.pending & m.wb.index = f then return same_word(m.wb.data, m.state[f]); endif;
  return same_word(m.memory[f], m.state[f]);
end;

-- Every parked sequence has exactly one slot, and every slot that is not
-- leaving backs a set window bit of its entry. A park decided in the last
-- cycle takes its slot in this one, and a slot granted for release leaves
-- its bit at the release decision.
function backs(k: slot_t; f: flow_t; low: offset_t): boolean;
begin
  if !m.slots[k].valid then return false; endif;
  if m.slots[k].index != f | m.slots[k].low != low then return false; endif;
  if !m.slots[k].leaving then return true; endif;
  return m.op.valid & m.op.kind = OP_RELEASE & m.op.slot = k;
end;

function slots_match_windows(): boolean;
var n: 0..SLOTS+1;
var d: offset_t;
var low: offset_t;
begin
  for k: slot_t do
    if m.slots[k].valid & !m.slots[k].leaving then
      if !m.state[m.slots[k].index].valid then return false; endif;
      d := (m.slots[k].low + WINDOW - m.state[m.slots[k].index].expected % WINDOW) % WINDOW;
      if !m.state[m.slots[k].index].window[d] then return false; endif;
      if m.slots[k].ready & d != 0 then return false; endif;
    endif;
  endfor;
  for f: flow_t do
    if m.state[f].valid then
      for o: offset_t do
        if m.state[f].window[o] then
          n := 0;
          low := (m.state[f].expected + o) % WINDOW;
          for k: slot_t do
            if backs(k, f, low) then
              n := n + 1;
            endif;
          endfor;
          if m.result.valid & m.result.kind = RES_PARK then
            if m.wb.index = f & m.result.low = low then n := n + 1; endif;
          endif;
          if n != 1 then return false; endif;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

function accounted(f: flow_t): boolean;
var n: seq_t;
begin
  if isundefined(m.first[f]) then return !m.state[f].valid; endif;
  if !m.state[f].valid then return false; endif;
  n := index_of(f, m.state[f].expected);
  if n > records(f) | n <= m.first[f] then return false; endif;
  for r: record_t do
    if r < records(f) then
      if m.exported[f][r] & !m.decided[f][r] then return false; endif;
      if r >= m.first[f] & r < n then
        if m.decided[f][r] = m.lost[f][r] then return false; endif;
      elsif m.decided[f][r] | m.lost[f][r] then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- E - span is the lowest sequence of the flow released or counted lost
function span_reaches_start(f: flow_t): boolean;
var n: seq_t;
begin
  if !m.state[f].valid then return true; endif;
  n := index_of(f, m.state[f].expected);
  if n - m.first[f] < SPAN_LIMIT then
    return m.state[f].span = n - m.first[f];
  endif;
  return m.state[f].span = SPAN_LIMIT;
end;

function drained(): boolean;
begin
  for f: flow_t do
    for r: record_t do
      if m.decided[f][r] & !m.exported[f][r] then return false; endif;
    endfor;
  endfor;
  return true;
end;

invariant "macro or pending write-back holds the decided state"
  forall f: flow_t do state_current(f) endforall;

invariant "ring slots match the windows"
  slots_match_windows();

invariant "sequences below E released once or counted lost"
  forall f: flow_t do accounted(f) endforall;

invariant "span reaches down to the flow's start"
  forall f: flow_t do span_reaches_start(f) endforall;

invariant "credits cover every reserved and staged entry"
  forall p: path_t do
    m.used[p] <= m.depth &
    (p = 2 -> m.used[p] >= path_count(2) + queue_count() + (m.stage.valid ? 1 : 0)) &
    (p < 2 -> m.used[p] >= path_count(p))
  endforall;

invariant "quiet bank has exported every released record"
  quiet() -> drained();

-- A state in which no input changes anything is a deadlock unless the bank
-- is quiet. This rule flips a flag in quiet states only, so that the
-- stuttering check passes them.
rule "bank quiet"
  quiet()
==>
begin
  parity := !parity;
end;
