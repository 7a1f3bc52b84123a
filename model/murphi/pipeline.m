-- Cycle model of the flow table pipeline from the input register to the macro write.

const
  SETS: 1;
  FLOWS: 3;
  HASHINGS: 1;             -- SETS to the power FLOWS, every placement of the flows in sets
  SPREAD: false;           -- only placements that leave no set without a flow
  CHECK_PROGRESS: true;
  STAGING_ENTRIES: 1;
  FORWARD_DEPTH: 2;
  WRITE_STAGE: 5;          -- macro write at R+5
  IN_FLIGHT: 6;            -- packets between the input register and the annotation

  -- Rules of the specified design. Setting one of them false gives a variant
  -- that the model must reject, and the Makefile runs each such variant.
  AGING_FORWARDS: true;       -- scanner writes enter the forwarding window
  DRAIN_FROM_INPUT: true;     -- meta_ready low and drain counted from the input register
  RESERVE_AT_COMPARE: true;   -- staging entry counted as used from the compare on

type
  SetIndex: 0..SETS - 1;
  WayIndex: 0..1;
  FlowId: scalarset(FLOWS);
  Hashing: 0..HASHINGS - 1;
  Tag: 0..IN_FLIGHT - 1;
  Stage: -1..WRITE_STAGE;
  WindowIndex: 0..FORWARD_DEPTH - 1;

  Flags: enum { PLAIN, SYN, RST };
  OpKind: enum { EMPTY, PACKET, AGING };
  Victim: enum { WAY0, WAY1, TOO_YOUNG };

  Entry: record
    valid: boolean;
    flow: FlowId;
    closed: boolean;
    waiting: boolean;      -- export reason nonzero; which reason only travels to the export
    version: boolean;      -- flips on every write, so a stale copy always differs
  end;

  Ways: array [WayIndex] of Entry;

  Result: record
    write: boolean;
    way: WayIndex;
    data: Entry;
    export: boolean;
  end;

  Op: record
    kind: OpKind;
    tag: Tag;              -- place among the packets not yet annotated
    set: SetIndex;
    result: Result;        -- from the compare on
  end;

  Forward: record
    valid: boolean;
    set: SetIndex;
    way: WayIndex;
    data: Entry;
  end;

var
  home: array [FlowId] of SetIndex;  -- set of each flow under the current seed
  phase: 0..1;                       -- parity of the next edge, 0 on read edges
  macro: array [SetIndex] of Ways;
  reference: array [SetIndex] of Ways;
  window: array [WindowIndex] of Forward;
  input: Op;                         -- R-3
  hash: Op;                          -- R-2, holds a packet one more cycle for a read slot
  pipe: array [Stage] of Op;
  scan_set: SetIndex;
  sweep_pending: boolean;
  sweeping: boolean;
  sweep_set: SetIndex;
  staging_reserved: 0..STAGING_ENTRIES;
  staging_loaded: 0..STAGING_ENTRIES;

-- HELPERS

procedure choose_homes(hashing: Hashing);
var place: 1..HASHINGS;
begin
  place := 1;
  for f: FlowId do
    home[f] := (hashing / place) % SETS;
    if place < HASHINGS then
      place := place * SETS;
    end;
  end;
end;

procedure clear_entry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_op(var op: Op);
begin
  undefine op;
  op.kind := EMPTY;
end;

function new_entry(flow: FlowId): Entry;
var e: Entry;
begin
  e.valid := true;
  e.flow := flow;
  e.closed := false;
  e.waiting := false;
  e.version := false;
  return e;
end;

function same_entry(a: Entry; b: Entry): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.flow = b.flow & a.closed = b.closed & a.waiting = b.waiting & a.version = b.version;
end;

function holds_once(t: Ways; s: SetIndex): boolean;
begin
  for w: WayIndex do
    if t[w].valid & home[t[w].flow] != s then
      return false;
    end;
  end;
  return !(t[0].valid & t[1].valid & t[0].flow = t[1].flow);
end;

function in_flight(): 0..IN_FLIGHT;
var n: 0..IN_FLIGHT;
begin
  n := 0;
  if input.kind = PACKET then
    n := n + 1;
  end;
  if hash.kind = PACKET then
    n := n + 1;
  end;
  for k := -1 to 3 do
    if pipe[k].kind = PACKET then
      n := n + 1;
    end;
  end;
  return n;
end;

function meta_ready(): boolean;
begin
  return input.kind = EMPTY & !sweeping & !(sweep_pending & DRAIN_FROM_INPUT);
end;

function pipe_empty(): boolean;
begin
  return forall k: Stage do pipe[k].kind = EMPTY end;
end;

function staging_free(): boolean;
begin
  if RESERVE_AT_COMPARE then
    return staging_reserved + staging_loaded < STAGING_ENTRIES;
  end;
  return staging_loaded < STAGING_ENTRIES;
end;

-- FORWARDING WINDOW

function merged(s: SetIndex; read: Ways): Ways;
var view: Ways;
begin
  view := read;
  -- oldest first, so the newest matching entry wins
  for i := FORWARD_DEPTH - 1 to 0 by -1 do
    if window[i].valid & window[i].set = s then
      view[window[i].way] := window[i].data;
    end;
  end;
  return view;
end;

-- The window is the update register and the registers behind it on the write
-- path, so it moves once a slot and takes an empty entry from a slot that
-- writes nothing.
procedure shift_window(entry: Forward);
begin
  -- An entry hidden by a newer one of the same set and way is never read and
  -- leaves the window first, so the model drops it to save states.
  if entry.valid then
    for i: WindowIndex do
      if window[i].valid & window[i].set = entry.set & window[i].way = entry.way then
        undefine window[i];
        window[i].valid := false;
      end;
    end;
  end;
  for i: WindowIndex do
    if i < FORWARD_DEPTH - 1 then
      window[FORWARD_DEPTH - 1 - i] := window[FORWARD_DEPTH - 2 - i];
    end;
  end;
  window[0] := entry;
end;

procedure clear_window();
begin
  for i: WindowIndex do
    undefine window[i];
    window[i].valid := false;
  end;
end;

-- The version only tells copies of one record apart. Once the macro, the
-- reference and the window agree on a set and way with no write to it in
-- flight, the model resets its version everywhere to save states. When every
-- macro write but the sweep's passes the window, such a window entry can no
-- longer change a view, and the model drops it as well.
procedure settle_versions();
var agree: boolean;
begin
  for t: SetIndex do
    for w: WayIndex do
      agree := same_entry(macro[t][w], reference[t][w]);
      for k := 2 to WRITE_STAGE do
        if pipe[k].kind != EMPTY then
          if pipe[k].result.write & pipe[k].set = t & pipe[k].result.way = w then
            agree := false;
          end;
        end;
      end;
      for i: WindowIndex do
        if window[i].valid & window[i].set = t & window[i].way = w then
          agree := agree & same_entry(window[i].data, macro[t][w]);
        end;
      end;
      if agree & macro[t][w].valid then
        macro[t][w].version := false;
        reference[t][w].version := false;
      end;
      if agree then
        for i: WindowIndex do
          if window[i].valid & window[i].set = t & window[i].way = w then
            if AGING_FORWARDS then
              undefine window[i];
              window[i].valid := false;
            elsif window[i].data.valid then
              window[i].data.version := false;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- PACKET DECISION

function decide_packet(view: Ways; flow: FlowId; flags: Flags; saturates: boolean;
                       victim: Victim; free: boolean): Result;
var
  result: Result;
  hit: boolean;
  found: boolean;
  way: WayIndex;
  current: Entry;
  closes: boolean;
begin
  undefine result;
  result.write := false;
  result.export := false;

  -- lookup
  hit := false;
  for w: WayIndex do
    if view[w].valid & view[w].flow = flow then
      assert !hit "flow found in both ways";
      hit := true;
      way := w;
    end;
  end;

  if hit then
    current := view[way];
    if !current.closed then
      -- update of an open record, RST standing for every closing segment
      closes := flags = RST;
      result.write := true;
      result.way := way;
      result.data := current;
      result.data.version := !current.version;
      if closes then
        result.data.closed := true;
      end;
      if saturates then
        -- the record before the packet leaves as saturated; a close by the same
        -- packet then waits for the scanner
        if free then
          result.export := true;
          result.data.waiting := closes;
        else
          result.data.waiting := true;
        end;
      elsif closes then
        if free then
          result.export := true;
          result.data.waiting := false;
        else
          result.data.waiting := true;
        end;
      end;
    elsif flags = SYN then
      -- restart, a record still waiting leaves as for an eviction
      result.write := true;
      result.way := way;
      result.data := new_entry(flow);
      result.export := current.waiting & free;
    end;
    return result;
  end;

  if flags = RST then
    return result;
  end;

  -- insertion: invalid way first, way 0 before way 1
  found := false;
  for w: WayIndex do
    if !found & !view[w].valid then
      found := true;
      way := w;
    end;
  end;

  -- Else the older evictable way. Timestamps are free, so either way can be
  -- the victim, and a closed way is always evictable.
  if !found then
    if victim = TOO_YOUNG then
      assert !view[0].closed & !view[1].closed "closed way not evicted";
      return result;
    end;
    way := victim = WAY0 ? 0 : 1;
  end;

  current := view[way];
  result.write := true;
  result.way := way;
  result.data := new_entry(flow);
  if current.valid then
    -- a closed record with reason none has left already, and an export without room is dropped
    result.export := !(current.closed & !current.waiting) & free;
  end;
  return result;
end;

-- SCANNER DECISION

function decide_aging(view: Ways; idle0: boolean; idle1: boolean; free: boolean): Result;
var
  result: Result;
  current: Entry;
  idle: boolean;
  found: boolean;
  way: WayIndex;
begin
  undefine result;
  result.write := false;
  result.export := false;

  -- The first way that qualifies, way 0 first. When its record must leave and
  -- no staging entry is free, the visit changes nothing.
  found := false;
  for w: WayIndex do
    idle := w = 0 ? idle0 : idle1;
    if !found & view[w].valid & (view[w].waiting | idle) then
      found := true;
      way := w;
    end;
  end;
  if !found then
    return result;
  end;

  current := view[way];
  if current.waiting | !current.closed then
    if !free then
      return result;
    end;
    result.export := true;
  end;
  result.write := true;
  result.way := way;
  if current.waiting then
    result.data := current;
    result.data.waiting := false;
    result.data.version := !current.version;
  else
    clear_entry(result.data);
  end;
  return result;
end;

-- CHOICE CANONICALIZATION

-- Environment choices that cannot change the outcome must take their first value,
-- so that each successor state is generated once.

function comparing(kind: OpKind): boolean;
begin
  return phase = 0 & pipe[1].kind = kind;
end;

function aging_canonical(idle0: boolean; idle1: boolean): boolean;
var view: Ways;
begin
  view := merged(pipe[1].set, macro[pipe[1].set]);
  if idle0 & !(view[0].valid & !view[0].waiting) then
    return false;
  end;
  if idle1 & !(view[1].valid & !view[1].waiting) then
    return false;
  end;
  return true;
end;

function packet_canonical(flow: FlowId; flags: Flags; saturates: boolean; victim: Victim): boolean;
var
  view: Ways;
  open_hit: boolean;
  hit: boolean;
begin
  if home[flow] != pipe[1].set then
    return false;
  end;
  view := merged(pipe[1].set, macro[pipe[1].set]);
  hit := exists w: WayIndex do view[w].valid & view[w].flow = flow end;
  open_hit := exists w: WayIndex do view[w].valid & view[w].flow = flow & !view[w].closed end;
  if saturates & !open_hit then
    return false;
  end;
  if hit | flags = RST | !view[0].valid | !view[1].valid then
    return victim = WAY0;
  end;
  return victim != TOO_YOUNG | !view[0].closed & !view[1].closed;
end;

-- CLOCK EDGE

procedure clock_edge(accept: boolean; s: SetIndex; visit: boolean; flow: FlowId; flags: Flags;
                     saturates: boolean; victim: Victim; idle0: boolean; idle1: boolean);
var
  leaving: Op;
  op: Op;
  scheduled: Op;
  view: Ways;
  free: boolean;
  entry: Forward;
  annotated: boolean;
begin
  annotated := false;
  free := staging_free();
  undefine entry;
  entry.valid := false;

  -- SHIFT, oldest stage first
  leaving := pipe[WRITE_STAGE];
  for k := WRITE_STAGE to 0 by -1 do
    pipe[k] := pipe[k - 1];
    op := pipe[k];
    if op.kind != EMPTY then
      if k = 2 then
        -- COMPARE, R+2: window over the macro contents read at R, checked against the reference
        assert phase = 0 "compare on a write edge";
        view := merged(op.set, macro[op.set]);
        for w: WayIndex do
          assert same_entry(view[w], reference[op.set][w]) "compare sees a stale record";
        end;
        if op.kind = PACKET then
          pipe[k].result := decide_packet(view, flow, flags, saturates, victim, free);
        else
          pipe[k].result := decide_aging(view, idle0, idle1, free);
        end;
        if pipe[k].result.write then
          reference[op.set][pipe[k].result.way] := pipe[k].result.data;
        end;
        if pipe[k].result.export & RESERVE_AT_COMPARE then
          staging_reserved := staging_reserved + 1;
        end;
      elsif k = 3 then
        -- UPDATE registered, R+3: result enters the window
        if op.result.write & (op.kind = PACKET | AGING_FORWARDS) then
          entry.valid := true;
          entry.set := op.set;
          entry.way := op.result.way;
          entry.data := op.result.data;
        end;
      elsif k = 4 then
        -- WRITE REGISTER, R+4: export record loaded into staging, annotation out
        if op.result.export then
          if RESERVE_AT_COMPARE then
            staging_reserved := staging_reserved - 1;
          end;
          assert staging_loaded < STAGING_ENTRIES "staging overflow";
          staging_loaded := staging_loaded + 1;
        end;
        if op.kind = PACKET then
          assert op.tag = 0 "annotation out of order";
          annotated := true;
        end;
      end;
    end;
  end;

  if phase = 1 then
    shift_window(entry);
  end;

  -- WRITE, R+WRITE_STAGE
  -- The model applies the write of slot edge e at edge e + 1, after the compare
  -- of that edge. Every compare then sees the macros exactly as its read at R
  -- sampled them, and no capture registers need to be held in the state.
  if leaving.kind != EMPTY then
    assert phase = 0 "write outside a write slot";
    if leaving.result.write then
      assert !sweeping "sweep write and pipeline write in one slot";
      macro[leaving.set][leaving.result.way] := leaving.result.data;
    end;
  end;

  -- INIT SWEEP, one set per write slot
  if sweeping & phase = 0 then
    for w: WayIndex do
      clear_entry(macro[sweep_set][w]);
    end;
    if sweep_set = SETS - 1 then
      sweeping := false;
      sweep_pending := false;
      undefine sweep_set;
    else
      sweep_set := sweep_set + 1;
    end;
  end;

  -- SCHEDULE, R-1: a waiting packet has priority, else a scanner visit
  clear_op(scheduled);
  if phase = 1 then
    if hash.kind != EMPTY then
      scheduled := hash;
      scheduled.set := s;
      clear_op(hash);
    elsif visit then
      scheduled.kind := AGING;
      scheduled.set := scan_set;
      scan_set := (scan_set + 1) % SETS;
    end;
  end;
  pipe[-1] := scheduled;

  -- HASH, R-2
  if input.kind != EMPTY then
    assert hash.kind = EMPTY "ingress collision";
    hash := input;
    clear_op(input);
  end;

  if annotated then
    if hash.kind != EMPTY then
      hash.tag := hash.tag - 1;
    end;
    for k := -1 to 3 do
      if pipe[k].kind = PACKET then
        pipe[k].tag := pipe[k].tag - 1;
      end;
    end;
  end;

  -- INGRESS, R-3
  if accept then
    input.tag := in_flight();
    input.kind := PACKET;
  end;

  settle_versions();
  phase := 1 - phase;
end;

-- CLOCK EDGES

ruleset accept: boolean; s: SetIndex; visit: boolean do
rule "core clock edge, write slot"
  phase = 1
  & (meta_ready() | !accept)
  & (hash.kind = PACKET & exists f: FlowId do home[f] = s end | hash.kind = EMPTY & s = 0)
  & (hash.kind = EMPTY & !sweep_pending & !sweeping | !visit)
==>
var no_flow: FlowId;
begin
  undefine no_flow;
  clock_edge(accept, s, visit, no_flow, PLAIN, false, WAY0, false, false);
end;
end;

ruleset accept: boolean do
rule "core clock edge, read slot"
  phase = 0 & pipe[1].kind = EMPTY & (meta_ready() | !accept)
==>
var no_flow: FlowId;
begin
  undefine no_flow;
  clock_edge(accept, 0, false, no_flow, PLAIN, false, WAY0, false, false);
end;
end;

ruleset accept: boolean; idle0: boolean; idle1: boolean do
rule "core clock edge, scanner compare"
  comparing(AGING) & (meta_ready() | !accept) & aging_canonical(idle0, idle1)
==>
var no_flow: FlowId;
begin
  undefine no_flow;
  clock_edge(accept, 0, false, no_flow, PLAIN, false, WAY0, idle0, idle1);
end;
end;

ruleset accept: boolean; flow: FlowId; flags: Flags; saturates: boolean; victim: Victim do
rule "core clock edge, packet compare"
  comparing(PACKET) & (meta_ready() | !accept) & packet_canonical(flow, flags, saturates, victim)
==>
  clock_edge(accept, 0, false, flow, flags, saturates, victim, false, false);
end;
end;

-- ENVIRONMENT

-- Every packet is tracked and the seed write may come at any time. In the block
-- tracking is disabled at least one ring frame before it, so this allows more.
rule "HASH_SEED write"
  !sweep_pending & !sweeping
==>
  sweep_pending := true;
end;

-- The new seed places the flows anew, and the reference forgets the table.
ruleset hashing: Hashing do
rule "init sweep starts"
  sweep_pending & !sweeping & pipe_empty()
  & (!DRAIN_FROM_INPUT | input.kind = EMPTY & hash.kind = EMPTY)
==>
  sweeping := true;
  sweep_set := 0;
  clear_window();
  for t: SetIndex do
    for w: WayIndex do
      clear_entry(reference[t][w]);
    end;
  end;
  choose_homes(hashing);
end;
end;

rule "export chain takes a staged record"
  staging_loaded > 0
==>
  staging_loaded := staging_loaded - 1;
end;

ruleset hashing: Hashing do
startstate "after the reset sweep"
begin
  choose_homes(hashing);
  phase := 0;
  for t: SetIndex do
    for w: WayIndex do
      clear_entry(macro[t][w]);
      clear_entry(reference[t][w]);
    end;
  end;
  clear_window();
  clear_op(input);
  clear_op(hash);
  for k: Stage do
    clear_op(pipe[k]);
  end;
  scan_set := 0;
  sweep_pending := false;
  sweeping := false;
  undefine sweep_set;
  staging_reserved := 0;
  staging_loaded := 0;
end;
end;

-- CHECKS

assume "placement allowed"
  !SPREAD | forall t: SetIndex do exists f: FlowId do home[f] = t end end;

invariant "ownership in the macros"
  !sweeping -> forall t: SetIndex do holds_once(macro[t], t) end;

invariant "ownership in the reference"
  forall t: SetIndex do holds_once(reference[t], t) end;

invariant "macros equal the reference once the pipeline is empty"
  pipe_empty() & !sweeping
  -> forall t: SetIndex do forall w: WayIndex do same_entry(macro[t][w], reference[t][w]) end end;

-- Deadlock: from every state the block can reach one with the ingress open and
-- no record waiting to leave. The stages themselves never stall.
liveness "ingress opens and waiting records leave"
  !CHECK_PROGRESS
  | meta_ready()
  & forall t: SetIndex do forall w: WayIndex do
      reference[t][w].valid -> !reference[t][w].waiting
    end end;
