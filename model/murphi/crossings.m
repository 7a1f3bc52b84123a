const
  REQUEST_IDS: 3;          -- ring requests are numbered modulo this
  RECORD_IDS: 3;           -- export records are numbered modulo this
  SLOTS: 2;                -- queue capacity in records (pointers count modulo 2 * SLOTS)
  WORDS: 2;                -- words of one record, standing for five
  RESET_BUDGET: 2;         -- resets of each domain on one path
  QUEUE_RESETS: 2;         -- core and export resets together on one path of the queue
  ALIVE_CYCLES: 16;        -- core cycles in a row with core_alive seen high before request_ready
  RING_CYCLE_EDGES: 6;     -- most core edges between two ring edges (7.5 ns against 40 ns)

  -- Rules of the specified design. Setting one of them false gives a variant
  -- that the model must reject.
  FLUSH_AHEAD: true;           -- flush flag through one flop fewer than the write pointer
  ACK_RESET_BY_CORE: true;     -- core reset clears the acknowledge copy that the core side reads
  READ_VIEW_BEHIND: true;      -- read pointer view through one flop more than export_running
  WRITES_OPEN: true;           -- export side starts records only once it sees export_running high
  WAIT_LOW_AFTER_RESET: true;  -- core side serves only a request raised after its reset
  WAIT_NODE_AFTER_RESET: true; -- core side is ready only once it has seen core_alive fall and rise
  ALIVE_COUNT: true;           -- and has seen core_alive high for ALIVE_CYCLES core cycles in a row
  ISSUE_ON_READY: true;        -- ring side raises a request only while the core side is ready
  PORT_A_WITHOUT_RESET: true;  -- queue port A address and enables on flops without reset
  RING_RESET_HOLD: true;       -- ring reset lasts until the core side has seen the request fall
  ACK_VIEW_AS_READ: true;      -- acknowledge view through three flops, as many as the read pointer view

type
  RequestId: 0..REQUEST_IDS - 1;
  RecordId: 0..RECORD_IDS - 1;
  Pointer: 0..2 * SLOTS - 1;
  PointerView: 0..2 * SLOTS;   -- 2 * SLOTS is a sample taken while several bits changed
  Slot: 0..SLOTS - 1;
  Word: 0..WORDS - 1;
  Budget: 0..RESET_BUDGET;
  Release: 0..2;
  Hold: 0..2;
  StageCount: 2..3;
  Choice: 0..2;                -- 0 takes the new value, 1 keeps the old one, 2 samples mid-change
  EdgeCount: 0..3;

  Scenario: enum { RING_ACCESS, EXPORT_QUEUE };
  RingState: enum { RING_IDLE, RING_ISSUE, RING_REQUEST, RING_RESPOND };
  AccessState: enum { ACCESS_WAIT_NODE, ACCESS_WAIT_LOW, ACCESS_IDLE, ACCESS_BUSY, ACCESS_ACK };
  ExportState: enum { EXPORT_IDLE, EXPORT_SEND };

  BitSync: record
    stage: array [0..2] of boolean;
    deferred: boolean;
  end;

  PointerSync: record
    stage: array [0..2] of PointerView;
    deferred: boolean;
  end;

const
  UNSETTLED: 2 * SLOTS;

var
  scenario: Scenario;

  -- RESETS
  core_pin: boolean;
  core_hold: Hold;              -- own clock edges seen with the pin low
  core_release: Release;
  core_budget: Budget;
  ring_pin: boolean;
  ring_hold: Hold;              -- own clock edges seen with the pin low
  ring_release: Release;
  ring_budget: Budget;
  export_pin: boolean;
  export_hold: Hold;              -- own clock edges seen with the pin low
  export_release: Release;
  export_budget: Budget;

  -- RING ACCESS, RING DOMAIN
  ring_state: RingState;
  ring_request: boolean;
  ring_id: RequestId;          -- held address, data and write, flops without reset
  frame_wait: 0..6;            -- ring edges since the ring domain left reset, while no frame can end
  core_alive: BitSync;         -- reset synchronizer of the core reset on the ring clock
  alive_view: BitSync;         -- core_alive through two flops, read by the ring side and the register file
  ack_view: BitSync;           -- reset by the ring reset only
  ready_view: BitSync;         -- reset by the ring reset only

  -- RING ACCESS, CORE DOMAIN
  access_state: AccessState;
  access_ack: boolean;
  access_ready: boolean;
  access_id: RequestId;
  response_id: RequestId;      -- response register, flops without reset
  request_view: BitSync;       -- no reset
  node_alive_view: BitSync;    -- alive_view through two flops on the core clock, no reset
  node_alive_count: 0..ALIVE_CYCLES - 1;  -- defined only in ACCESS_WAIT_LOW

  -- ring access bookkeeping
  served: boolean;             -- the core side took the current request
  effective: boolean;          -- and no core reset came after that

  -- EXPORT QUEUE, CORE DOMAIN
  flush: boolean;
  write_pointer: Pointer;
  write_jump: boolean;         -- last change of write_pointer moved several Gray bits
  writing: boolean;
  word: Word;
  record_id: RecordId;
  record_kept: boolean;
  next_record: RecordId;
  export_alive: BitSync;       -- reset synchronizer of the export reset on the core clock
  export_running: BitSync;     -- export_alive through two flops, reset by core reset
  read_view: PointerSync;      -- reset by core reset only
  flush_ack_view: BitSync;     -- samples flush_ack_out, reset by core reset only

  -- EXPORT QUEUE, EXPORT DOMAIN
  export_state: ExportState;
  beat: Word;
  read_pointer: Pointer;
  read_jump: boolean;
  flush_ack: boolean;          -- the export logic's copy, reset by export reset only
  flush_ack_out: boolean;      -- the copy that the core side reads, also reset by core_up
  core_up: BitSync;            -- reset synchronizer of the core reset on the export clock
  core_running: BitSync;       -- core_up through two flops, reset by export reset
  writes_open: BitSync;        -- export_running through two flops, reset by export reset
  write_view: PointerSync;
  flush_view: BitSync;

  -- queue memory and bookkeeping
  memory: array [Slot] of array [Word] of RecordId;
  fresh: array [Slot] of boolean;      -- published whole and not yet started
  slot_record: array [Slot] of RecordId;
  send_slot: Slot;
  send_record: RecordId;

  -- clock rates, defined only while a rule below relies on them
  core_edges: EdgeCount;       -- core clock edges since the export reset asserted
  export_edge_seen: boolean;   -- export clock has had an edge since the core reset asserted
  zero_edges: 0..2;            -- export clock edges since write_pointer was held to zero
  ring_cycle_edges: 0..RING_CYCLE_EDGES;  -- core edges since the last ring edge, in ACCESS_WAIT_LOW

-- SYNCHRONIZERS

procedure clear_bit(var view: BitSync);
begin
  for i: 0..2 do
    view.stage[i] := false;
  endfor;
  view.deferred := false;
end;

procedure clear_pointer(var view: PointerSync);
begin
  for i: 0..2 do
    view.stage[i] := 0;
  endfor;
  view.deferred := false;
end;

-- A first stage that misses a change takes it at the next edge, so a change
-- is seen after one or two edges. A reset synchronizer's output rises on an
-- edge of its own clock, so the flop that samples it is given the rise at
-- once.
procedure sample_bit(var view: BitSync; stages: StageCount; source: boolean; take: boolean);
begin
  if stages = 3 then
    view.stage[2] := view.stage[1];
  endif;
  view.stage[1] := view.stage[0];

  if view.stage[0] = source then
    view.deferred := false;
  elsif take | view.deferred then
    view.stage[0] := source;
    view.deferred := false;
  else
    view.deferred := true;
  endif;
end;

-- A sample taken while several Gray bits change can hold any mix of old and
-- new bits. It is marked UNSETTLED, and using it is an error.
procedure sample_pointer(var view: PointerSync; stages: StageCount; source: Pointer;
                         jump: boolean; choice: Choice);
begin
  if stages = 3 then
    view.stage[2] := view.stage[1];
  endif;
  view.stage[1] := view.stage[0];

  if view.stage[0] = source then
    view.deferred := false;
  elsif choice = 0 | view.deferred then
    view.stage[0] := source;
    view.deferred := false;
  elsif choice = 2 & jump then
    view.stage[0] := UNSETTLED;
    view.deferred := true;
  else
    view.deferred := true;
  endif;
end;

-- A rule parameter that keeps a flop's old value is enabled only where the
-- flop's input differs from it, so no two parameter values give one state.
function can_miss(view: BitSync; source: boolean): boolean;
begin
  return view.stage[0] != source & !view.deferred;
end;

function can_miss_pointer(view: PointerSync; source: Pointer): boolean;
begin
  return view.stage[0] != source & !view.deferred;
end;

function gray(value: Pointer): 0..3;
begin
  return (value / 2) * 2 + (value / 2 + value) % 2;
end;

function jump_between(old_value: Pointer; new_value: Pointer): boolean;
begin
  return gray(old_value) / 2 != gray(new_value) / 2 & gray(old_value) % 2 != gray(new_value) % 2;
end;

function occupancy(write: Pointer; read: Pointer): 0..2 * SLOTS - 1;
begin
  return (write + 2 * SLOTS - read) % (2 * SLOTS);
end;

function fresh_count(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for s: Slot do
    if fresh[s] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure drop_queue();
begin
  for s: Slot do
    fresh[s] := false;
    undefine slot_record[s];
    undefine memory[s];
  endfor;
end;

-- START STATES

procedure start_resets();
begin
  core_pin := false;
  core_release := 2;
  core_budget := RESET_BUDGET;
  ring_pin := false;
  ring_release := 2;
  ring_budget := RESET_BUDGET;
  export_pin := false;
  export_release := 2;
  export_budget := RESET_BUDGET;
end;

startstate "ring access"
begin
  scenario := RING_ACCESS;
  start_resets();

  ring_state := RING_IDLE;
  ring_request := false;
  ring_id := 0;
  clear_bit(core_alive);
  core_alive.stage[0] := true;
  core_alive.stage[1] := true;
  clear_bit(alive_view);
  alive_view.stage[0] := true;
  alive_view.stage[1] := true;
  clear_bit(ack_view);
  clear_bit(ready_view);
  ready_view.stage[0] := true;
  ready_view.stage[1] := true;

  access_state := ACCESS_IDLE;
  access_ack := false;
  access_ready := true;
  response_id := 0;
  clear_bit(request_view);
  clear_bit(node_alive_view);
  node_alive_view.stage[0] := true;
  node_alive_view.stage[1] := true;

  served := true;
  effective := false;
end;

startstate "export queue"
begin
  scenario := EXPORT_QUEUE;
  start_resets();

  flush := false;
  write_pointer := 0;
  write_jump := false;
  writing := false;
  record_kept := false;
  next_record := 0;
  clear_bit(export_alive);
  export_alive.stage[0] := true;
  export_alive.stage[1] := true;
  clear_bit(export_running);
  export_running.stage[0] := true;
  export_running.stage[1] := true;
  clear_pointer(read_view);
  clear_bit(flush_ack_view);

  export_state := EXPORT_IDLE;
  read_pointer := 0;
  read_jump := false;
  flush_ack := false;
  flush_ack_out := false;
  clear_bit(core_up);
  core_up.stage[0] := true;
  core_up.stage[1] := true;
  clear_bit(core_running);
  core_running.stage[0] := true;
  core_running.stage[1] := true;
  clear_bit(writes_open);
  writes_open.stage[0] := true;
  writes_open.stage[1] := true;
  clear_pointer(write_view);
  clear_bit(flush_view);

  for s: Slot do
    fresh[s] := false;
  endfor;
end;

-- RESETS

rule "core reset asserted"
  !core_pin & core_budget > 0
  & (scenario = RING_ACCESS | core_budget + export_budget > 2 * RESET_BUDGET - QUEUE_RESETS)
==>
begin
  core_budget := core_budget - 1;
  core_pin := true;
  core_hold := 0;
  core_release := 0;

  if scenario = RING_ACCESS then
    undefine node_alive_count;
    undefine ring_cycle_edges;
    if WAIT_NODE_AFTER_RESET then
      access_state := ACCESS_WAIT_NODE;
      access_ready := false;
    elsif WAIT_LOW_AFTER_RESET then
      access_state := ACCESS_WAIT_LOW;
      access_ready := false;
      node_alive_count := 0;
      ring_cycle_edges := 0;
    else
      access_state := ACCESS_IDLE;
      access_ready := true;
    endif;
    access_ack := false;
    undefine access_id;
    effective := false;
    clear_bit(core_alive);
  else
    flush := true;
    if write_pointer != 0 then
      write_jump := jump_between(write_pointer, 0);
      write_pointer := 0;
    endif;
    if writing & record_kept & !PORT_A_WITHOUT_RESET then
      memory[0][0] := record_id;
    endif;
    writing := false;
    record_kept := false;
    undefine word;
    undefine record_id;
    clear_bit(export_running);
    clear_pointer(read_view);
    read_jump := false;
    clear_bit(flush_ack_view);
    clear_bit(core_up);
    if ACK_RESET_BY_CORE then
      flush_ack_out := false;
    endif;
    export_edge_seen := false;
  endif;
end;

rule "core reset released"
  core_pin & core_hold = 2
==>
begin
  core_pin := false;
  undefine core_hold;
end;

rule "ring reset asserted"
  scenario = RING_ACCESS & !ring_pin & ring_budget > 0
==>
begin
  ring_budget := ring_budget - 1;
  ring_pin := true;
  ring_hold := 0;
  ring_release := 0;
  ring_state := RING_IDLE;
  ring_request := false;
  undefine frame_wait;
  clear_bit(alive_view);
  clear_bit(ack_view);
  clear_bit(ready_view);
end;

-- A reset pin is held low for at least two cycles of its own clock. The ring
-- reset then lasts at least four ring cycles, far longer than the core side
-- takes to see the request fall.
rule "ring reset released"
  scenario = RING_ACCESS & ring_pin & ring_hold = 2
  & (!RING_RESET_HOLD
     | core_release < 2
     | ((access_state = ACCESS_IDLE | access_state = ACCESS_WAIT_LOW
         | access_state = ACCESS_WAIT_NODE)
        & !request_view.stage[0] & !request_view.stage[1]))
==>
begin
  ring_pin := false;
  undefine ring_hold;
end;

rule "export reset asserted"
  scenario = EXPORT_QUEUE & !export_pin & export_budget > 0
  & core_budget + export_budget > 2 * RESET_BUDGET - QUEUE_RESETS
==>
begin
  export_budget := export_budget - 1;
  export_pin := true;
  export_hold := 0;
  export_release := 0;

  export_state := EXPORT_IDLE;
  undefine beat;
  undefine send_slot;
  undefine send_record;
  if read_pointer != 0 then
    read_jump := jump_between(read_pointer, 0);
    read_pointer := 0;
  endif;
  flush_ack := false;
  flush_ack_out := false;
  clear_bit(core_running);
  clear_bit(writes_open);
  clear_pointer(write_view);
  write_jump := false;
  clear_bit(flush_view);
  clear_bit(export_alive);
  drop_queue();

  core_edges := 0;
end;

rule "export reset released"
  scenario = EXPORT_QUEUE & export_pin & export_hold = 2
==>
begin
  export_pin := false;
  undefine export_hold;
end;

-- RING CLOCK

-- The ring and core clock rates are related only where the model would
-- otherwise reach an order of edges that the periods exclude, each time by
-- the least count of edges that excludes it.
--
-- core_alive stays low for at least one ring cycle (40 ns), in which the
-- core clock has at least four edges (8.474 ns), so the register file's
-- first flop takes the low even if it misses it once. The ring edge that
-- raises core_alive waits for that.
--
-- The first flop of core_alive can miss the core reset's assertion only at
-- a ring edge less than one core cycle after it, so only while the core
-- clock has had fewer than two edges in the reset.
--
-- A ring master starts its first frame after a ring reset no earlier than
-- the cycle that ends with the third ring edge after the release, and a
-- frame is seven bytes and a cycle with ring_in_valid low. The ring node
-- sees a frame end no earlier than the tenth ring edge after the release,
-- the eighth of the released domain, so the first seven pass without one.
--
-- While the register file waits in ACCESS_WAIT_LOW and counts core edges
-- with core_alive seen high, the core clock has at most six edges between
-- two ring edges (seven span at least 45 ns, a ring cycle is 40 ns). A rise
-- of core_alive that lasts one ring cycle is then seen high for at most
-- seven core edges in a row, and one that lasts two for at most thirteen,
-- so the count of 16 passes neither. Core edges before the wait are not
-- counted, which only allows more orders.

ruleset take_alive: boolean; take_view: boolean; take_ack: boolean; take_ready: boolean;
        frame: boolean do
rule "ring clock"
  scenario = RING_ACCESS
  & !(ring_release = 2 & alive_view.stage[0] & !alive_view.stage[1] & node_alive_view.stage[0])
  & (take_alive | (core_release = 2 & can_miss(core_alive, true)))
  & (take_view | (ring_release = 2 & !core_alive.stage[1] & can_miss(alive_view, false)
                  & core_pin & core_hold < 2))
  & (take_ack | (ring_release = 2 & can_miss(ack_view, access_ack)))
  & (take_ready | (ring_release = 2 & can_miss(ready_view, access_ready)))
  & (!frame | (ring_release = 2 & ring_state = RING_IDLE & isundefined(frame_wait)))
==>
var
  core_released: boolean;
  alive: boolean;
  ack_seen: boolean;
  ready_seen: boolean;
begin
  core_released := core_alive.stage[1];
  alive := alive_view.stage[1];
  ack_seen := ack_view.stage[1];
  ready_seen := ready_view.stage[1];
  if !isundefined(ring_cycle_edges) then
    ring_cycle_edges := 0;
  endif;

  if core_release = 2 then
    sample_bit(core_alive, 2, true, take_alive);
  endif;
  if ring_release = 2 then
    sample_bit(alive_view, 2, core_released, take_view | core_released);
    sample_bit(ack_view, 2, access_ack, take_ack);
    sample_bit(ready_view, 2, access_ready, take_ready);
  endif;

  if ring_release < 2 then
    if ring_pin then
      if ring_hold < 2 then
        ring_hold := ring_hold + 1;
      endif;
    else
      ring_release := ring_release + 1;
      if ring_release = 2 then
        frame_wait := 0;
      endif;
    endif;
  else
    if !isundefined(frame_wait) then
      if frame_wait = 6 then
        undefine frame_wait;
      else
        frame_wait := frame_wait + 1;
      endif;
    endif;

    switch ring_state
    case RING_IDLE:
      if frame then
        ring_id := (ring_id + 1) % REQUEST_IDS;
        served := false;
        effective := false;
        ring_state := RING_ISSUE;
      endif;

    case RING_ISSUE:
      if !alive then
        assert !effective "error response for a request that took effect";
        ring_state := RING_RESPOND;
      elsif !ack_seen & (ready_seen | !ISSUE_ON_READY) then
        ring_request := true;
        ring_state := RING_REQUEST;
      endif;

    case RING_REQUEST:
      if !alive then
        assert !effective "error response for a request that took effect";
        ring_request := false;
        ring_state := RING_RESPOND;
      elsif ack_seen then
        assert served & response_id = ring_id "ring side took a stale response";
        ring_request := false;
        ring_state := RING_RESPOND;
      endif;

    case RING_RESPOND:
      ring_state := RING_IDLE;
    endswitch;
  endif;
end;
end;

-- CORE CLOCK, RING ACCESS

ruleset take_request: boolean; take_node: boolean do
rule "core clock, ring access"
  scenario = RING_ACCESS
  & (take_request | can_miss(request_view, ring_request))
  & (take_node | can_miss(node_alive_view, alive_view.stage[1]))
  & (isundefined(ring_cycle_edges) | ring_cycle_edges < RING_CYCLE_EDGES)
==>
var
  request_seen: boolean;
  node_alive_seen: boolean;
begin
  request_seen := request_view.stage[1];
  node_alive_seen := node_alive_view.stage[1];
  sample_bit(request_view, 2, ring_request, take_request);
  sample_bit(node_alive_view, 2, alive_view.stage[1], take_node);

  if core_release < 2 then
    if core_pin then
      if core_hold < 2 then
        core_hold := core_hold + 1;
      endif;
    else
      core_release := core_release + 1;
    endif;
  else
    switch access_state
    case ACCESS_WAIT_NODE:
      if !node_alive_seen then
        access_state := ACCESS_WAIT_LOW;
        node_alive_count := 0;
        ring_cycle_edges := 0;
      endif;

    case ACCESS_WAIT_LOW:
      ring_cycle_edges := ring_cycle_edges + 1;
      if (node_alive_seen | !WAIT_NODE_AFTER_RESET) & (!request_seen | !WAIT_LOW_AFTER_RESET)
         & (node_alive_count = ALIVE_CYCLES - 1 | !ALIVE_COUNT) then
        access_ready := true;
        access_state := ACCESS_IDLE;
        undefine node_alive_count;
        undefine ring_cycle_edges;
      elsif !node_alive_seen then
        node_alive_count := 0;
      elsif node_alive_count < ALIVE_CYCLES - 1 then
        node_alive_count := node_alive_count + 1;
      endif;

    case ACCESS_IDLE:
      if request_seen then
        assert ring_request | ring_release < 2 "core side took a request that the ring side had withdrawn";
        assert !served "core side served a request twice";
        served := true;
        effective := true;
        access_id := ring_id;
        access_ready := false;
        access_state := ACCESS_BUSY;
      endif;

    case ACCESS_BUSY:
      response_id := access_id;
      undefine access_id;
      access_ack := true;
      access_state := ACCESS_ACK;

    case ACCESS_ACK:
      if !request_seen then
        access_ack := false;
        access_ready := true;
        access_state := ACCESS_IDLE;
      endif;
    endswitch;
  endif;
end;
end;

-- CORE CLOCK, EXPORT QUEUE

-- The model has no clock periods, so the relations of the clock rates that
-- the RTL relies on are stated as counts of edges, each the least that the
-- RTL needs.
--
-- The export domain leaves reset more than 30 ns after the reset asserts
-- (two export edges with the pin low, two more in its reset synchronizer).
-- The core clock has three edges in 25.4 ns, after which export_running and
-- the flop before it are low until two core edges after the release, so
-- writes_open never takes a high export_running from before the reset. The
-- export edge that releases the domain waits for them.
--
-- export_running rises at least three core cycles (22.5 ns) after the core
-- side has held write_pointer to zero, so the export clock has two edges in
-- between, and the write pointer view takes the zero even if its first flop
-- misses it once. The rise waits for them.
--
-- A core reset lasts at least three core cycles (22.5 ns at 7.5 ns), so the
-- export clock has at least two edges in it. The core domain's release waits
-- for one, which is enough for core_running to fall before flush_ack_out
-- leaves its reset.

ruleset take_alive: boolean; take_running: boolean; take_ack: boolean; take_read: Choice;
        offer: boolean do
rule "core clock, export queue"
  scenario = EXPORT_QUEUE
  & (core_release != 1 | core_pin | isundefined(export_edge_seen) | export_edge_seen)
  & (isundefined(zero_edges) | zero_edges = 2
     | !(core_release = 2 & export_running.stage[0] & !export_running.stage[1]))
  & (take_alive | (export_release = 2 & can_miss(export_alive, true)))
  & (take_running | (core_release = 2 & !export_alive.stage[1] & can_miss(export_running, false)))
  & (take_ack | (core_release = 2 & can_miss(flush_ack_view, flush_ack_out)))
  & (take_read = 0 | (core_release = 2 & can_miss_pointer(read_view, read_pointer)
                      & (take_read = 1 | read_jump)))
  & (!offer | (core_release = 2 & !writing))
==>
var
  export_released: boolean;
  export_ok: boolean;
  ack_seen: boolean;
  ack_stages: StageCount;
  read_seen: PointerView;
  read_stages: StageCount;
  flushing: boolean;
  accept: boolean;
  room: boolean;
  slot: Slot;
begin
  if READ_VIEW_BEHIND then
    read_stages := 3;
  else
    read_stages := 2;
  endif;
  if ACK_VIEW_AS_READ then
    ack_stages := 3;
  else
    ack_stages := 2;
  endif;
  export_released := export_alive.stage[1];
  export_ok := export_running.stage[1];
  ack_seen := flush_ack_view.stage[ack_stages - 1];
  read_seen := read_view.stage[read_stages - 1];
  flushing := flush;

  if export_release = 2 then
    sample_bit(export_alive, 2, true, take_alive);
  endif;

  if !isundefined(core_edges) & core_edges < 3 then
    core_edges := core_edges + 1;
  endif;

  if core_release < 2 then
    if core_pin then
      if core_hold < 2 then
        core_hold := core_hold + 1;
      endif;
    else
      core_release := core_release + 1;
      if core_release = 2 then
        undefine export_edge_seen;
      endif;
    endif;
  else
    sample_bit(export_running, 2, export_released, take_running | export_released);
    sample_bit(flush_ack_view, ack_stages, flush_ack_out, take_ack);
    sample_pointer(read_view, read_stages, read_pointer, read_jump, take_read);
    if read_view.stage[0] = read_pointer then
      read_jump := false;
    endif;

    -- flush handshake
    if flushing & ack_seen then
      flush := false;
    endif;

    -- record start, kept or dropped
    accept := !flushing & export_ok;
    if !writing & offer then
      if accept then
        assert read_seen != UNSETTLED "core side used an unsettled read pointer";
        room := occupancy(write_pointer, read_seen) < SLOTS;
      else
        room := true;
      endif;
      if room then
        writing := true;
        word := 0;
        record_id := next_record;
        next_record := (next_record + 1) % RECORD_IDS;
        record_kept := accept;
      endif;
    endif;

    -- record words
    if writing then
      if !export_ok then
        record_kept := false;
      endif;
      if record_kept then
        slot := write_pointer % SLOTS;
        assert !fresh[slot] & !(export_state = EXPORT_SEND & send_slot = slot)
          "core side overwrote a record not yet sent";
        memory[slot][word] := record_id;
      endif;
      if word = WORDS - 1 then
        if record_kept then
          fresh[slot] := true;
          slot_record[slot] := record_id;
          write_pointer := (write_pointer + 1) % (2 * SLOTS);
          write_jump := false;
        endif;
        writing := false;
        record_kept := false;
        undefine word;
        undefine record_id;
      else
        word := word + 1;
      endif;
    endif;

    -- published pointer held at zero while the export side is not running
    -- Outside a flush, export_running is low only after an export reset, and
    -- the records published since it asserted are dropped here. The export
    -- side starts none of them, because writes_open is still low.
    if !export_ok then
      if write_pointer != 0 then
        write_jump := jump_between(write_pointer, 0);
        write_pointer := 0;
        zero_edges := 0;
      endif;
      if !flushing then
        drop_queue();
      endif;
    endif;
    if export_running.stage[1] then
      undefine zero_edges;
    endif;
  endif;
end;
end;

-- EXPORT CLOCK

ruleset take_write: Choice; take_flush: boolean; take_core: boolean; take_running: boolean;
        take_open: boolean; ready: boolean do
rule "export clock"
  scenario = EXPORT_QUEUE
  & (isundefined(core_edges) | export_pin | export_release != 1 | core_edges = 3)
  & (take_write = 0 | (export_release = 2 & can_miss_pointer(write_view, write_pointer)
                       & (take_write = 1 | write_jump)))
  & (take_flush | (export_release = 2 & can_miss(flush_view, flush)))
  & (take_core | (core_release = 2 & can_miss(core_up, true)))
  & (take_running | (export_release = 2 & !core_up.stage[1] & can_miss(core_running, false)))
  & (take_open | (export_release = 2 & can_miss(writes_open, export_running.stage[1])))
  & (ready | (export_release = 2 & export_state = EXPORT_SEND))
==>
var
  flush_stages: StageCount;
  core_released: boolean;
  core_up_out: boolean;
  core_ok: boolean;
  records_open: boolean;
  flush_seen: boolean;
  write_seen: PointerView;
  sending: boolean;
  ack_next: boolean;
  slot: Slot;
begin
  if FLUSH_AHEAD then
    flush_stages := 2;
  else
    flush_stages := 3;
  endif;
  core_up_out := core_up.stage[1];
  core_released := core_up_out | !ACK_RESET_BY_CORE;
  core_ok := core_running.stage[1];
  records_open := writes_open.stage[1] | !WRITES_OPEN;
  flush_seen := flush_view.stage[flush_stages - 1];
  write_seen := write_view.stage[2];
  sending := export_state = EXPORT_SEND;

  if !isundefined(export_edge_seen) then
    export_edge_seen := true;
  endif;
  if !isundefined(zero_edges) & zero_edges < 2 then
    zero_edges := zero_edges + 1;
  endif;

  if core_release = 2 then
    sample_bit(core_up, 2, true, take_core);
  endif;

  if export_release < 2 then
    if export_pin then
      if export_hold < 2 then
        export_hold := export_hold + 1;
      endif;
    else
      export_release := export_release + 1;
      if export_release = 2 then
        undefine core_edges;
      endif;
    endif;
  else
    sample_bit(core_running, 2, core_up_out, take_running | core_up_out);
    sample_bit(writes_open, 2, export_running.stage[1], take_open);
    sample_pointer(write_view, 3, write_pointer, write_jump, take_write);
    if write_view.stage[0] = write_pointer then
      write_jump := false;
    endif;
    sample_bit(flush_view, flush_stages, flush, take_flush);

    -- flush acknowledge, both copies
    ack_next := core_ok & flush_seen & (flush_ack | !sending);

    if sending then
      if ready then
        assert memory[send_slot][beat] = send_record "record sent that was not written whole";
        if beat = WORDS - 1 then
          undefine memory[send_slot];
          undefine send_slot;
          undefine send_record;
          undefine beat;
          read_pointer := (read_pointer + 1) % (2 * SLOTS);
          read_jump := false;
          export_state := EXPORT_IDLE;
        else
          beat := beat + 1;
        endif;
      endif;

    elsif flush_seen then
      if !flush_ack then
        if read_pointer != 0 then
          read_jump := jump_between(read_pointer, 0);
          read_pointer := 0;
        endif;
        drop_queue();
      endif;

    elsif !flush_ack & records_open then
      assert write_seen != UNSETTLED "export side used an unsettled write pointer";
      if write_seen != read_pointer then
        slot := read_pointer % SLOTS;
        assert fresh[slot] "export side started a record that was not published whole, or again";
        fresh[slot] := false;
        send_slot := slot;
        send_record := slot_record[slot];
        undefine slot_record[slot];
        beat := 0;
        export_state := EXPORT_SEND;
      endif;
    endif;

    flush_ack := ack_next;
    if core_released then
      flush_ack_out := ack_next;
    endif;
  endif;
end;
end;

-- PROPERTIES

invariant "queue pointers agree in normal operation"
  scenario = EXPORT_QUEUE
  & core_release = 2 & export_release = 2
  & !flush & export_running.stage[1] & writes_open.stage[1] & !flush_ack
  -> occupancy(write_pointer, read_pointer) = fresh_count() + (export_state = EXPORT_SEND ? 1 : 0);

liveness "every ring request is answered"
  scenario != RING_ACCESS | ring_state = RING_IDLE;

liveness "the queue drains and the flush ends"
  scenario != EXPORT_QUEUE
  | (!flush & export_state = EXPORT_IDLE & fresh_count() = 0);
