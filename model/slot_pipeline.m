const
  SLOT_COUNT: 2;
  PORT_COUNT: 2;
  TREELET_COUNT: 2;           -- one counter pipeline each
  BEATS: 2;                   -- lines of a treelet, 32 in the design
  REF_MAX: 1;                 -- largest reference count, 4095 in the design
  QUEUE_DEPTH: 1;             -- reads a port may hold before the SRAM
  RESET_EDGES: 2;             -- shortest internal core reset
  WITH_RESETS: true;          -- core and L2 link resets as inputs
  SECOND_PORT: true;          -- port 1 issues reads too
  CHECK_PROGRESS: false;      -- liveness, too slow at two ports with resets
  READ_LINE: BEATS - 1;       -- reads name the line written last

  -- Rules of the plan and of the checks below. Each is a switch so that the
  -- failing case can be shown again.
  EVICTABLE_FROM_NEXT: true;  -- evictable vector registered from the table's next state
  VICTIM_MISSES: true;        -- lookups in the grant cycle treat the victim as a miss
  DROP_SNOOPS_LOOKUP_CYCLE: true;  -- a grant in the lookup cycle itself blocks the request
  RETURN_ORDER_BYPASS: true;  -- incoming entry goes to the SRAM only past an empty queue
  STALE_AT_CORE_RESET: true;  -- bursts open at a core reset turn stale
  VICTIM_ID_CLOSED: true;     -- a free slot is a victim only with its ID closed

type
  Slot: 0..SLOT_COUNT-1;
  Port: 0..PORT_COUNT-1;
  Treelet: 0..TREELET_COUNT-1;
  Line: 0..BEATS-1;
  Age: 0..QUEUE_DEPTH;        -- older reads of the same port still waiting
  Inflight: 0..PORT_COUNT * (QUEUE_DEPTH + 1);
  SlotState: enum { Free, Filling, Failed, Resident };
  Mode: enum { Run, Reset, Sweep };
  EventKind: enum { Queue, Release };
  Phase: 0..1;

  -- request: 0 none, else treelet (code-1)/2 with acquire (code-1)%2
  -- event: 0 none, 1..2 QUEUE of treelet code-1, 3..4 RELEASE of treelet code-3
  -- R beat: 0 none, else ID (code-1)/2 with an error response if (code-1)%2
  -- reset: 0 none, 1 core, 2 L2 link with L2
  Inputs: record
    reset: 0..2;
    sweep_done: boolean;
    request: array[Port] of 0..4;
    event: 0..4;
    arready: boolean;
    rbeat: 0..4;
  end;

  SlotEntry: record
    state: SlotState;
    treelet: Treelet;
    refs: 0..REF_MAX;
    inflight: Inflight;
    fill: Line;
  end;

  Read: record                -- dispatched read, up to the SRAM
    valid: boolean;
    treelet: Treelet;
    hit: boolean;
    slot: Slot;
    age: Age;
  end;

  Stage: record
    valid: boolean;
    blocked: boolean;
  end;

  Fill: record                -- fill register, written to the bank at the next edge
    valid: boolean;
    slot: Slot;
    line: Line;
    treelet: Treelet;
  end;

  Burst: record
    open: boolean;
    treelet: Treelet;
    beat: Line;
  end;

var
  mode: Mode;
  reset_left: 0..RESET_EDGES;

  -- inputs of the coming edge, chosen one group at a time
  phase: Phase;
  input: Inputs;

  -- residency table
  table: array[Slot] of SlotEntry;
  evictable: array[Slot] of boolean;
  newest: Slot;

  -- node buffer, one bank
  data: array[Slot] of array[Line] of Treelet;

  -- registered readies
  request_ready: array[Port] of boolean;
  queue_ready: array[Treelet] of boolean;
  release_ready: array[Treelet] of boolean;

  -- request path
  dispatch: array[Port] of Read;
  queue: array[Port] of array[0..QUEUE_DEPTH-1] of Read;
  address: Read;
  address_port: Port;
  last_port: Port;

  -- counter pipelines
  sram_read: array[Treelet] of Stage;
  compare: array[Treelet] of Stage;
  pending: array[Treelet] of boolean;
  last_pipe: Treelet;

  -- L2 link
  ar_valid: boolean;
  ar_slot: Slot;
  ar_treelet: Treelet;
  open: array[Slot] of boolean;
  stale: array[Slot] of boolean;
  fill: Fill;

  -- L2
  l2: array[Slot] of Burst;

-- HELPERS

procedure clear_read(var r: Read);
begin
  r.valid := false;
  undefine r.treelet;
  undefine r.hit;
  undefine r.slot;
  undefine r.age;
end;

procedure clear_fill(var f: Fill);
begin
  f.valid := false;
  undefine f.slot;
  undefine f.line;
  undefine f.treelet;
end;

procedure free_slot(s: Slot);
begin
  table[s].state := Free;
  undefine table[s].treelet;
  table[s].refs := 0;
  table[s].inflight := 0;
  undefine table[s].fill;
  undefine data[s];
end;

procedure close_burst(s: Slot);
begin
  l2[s].open := false;
  undefine l2[s].treelet;
  undefine l2[s].beat;
end;

procedure clear_core();
begin
  for s: Slot do
    free_slot(s);
    evictable[s] := false;
  end;
  undefine newest;
  for p: Port do
    clear_read(dispatch[p]);
    for i: 0..QUEUE_DEPTH-1 do
      clear_read(queue[p][i]);
    end;
  end;
  clear_read(address);
  undefine address_port;
  last_port := 0;
  for t: Treelet do
    sram_read[t].valid := false;
    undefine sram_read[t].blocked;
    compare[t].valid := false;
    undefine compare[t].blocked;
    pending[t] := false;
  end;
  last_pipe := 0;
  clear_fill(fill);
end;

function queue_length(p: Port): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if queue[p][i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Reads of port p from the dispatch register up to the SRAM address register.
function outstanding(p: Port): 0..QUEUE_DEPTH + 2;
var n: 0..QUEUE_DEPTH + 2;
begin
  n := queue_length(p);
  if dispatch[p].valid then n := n + 1; end;
  if address.valid then
    if address_port = p then n := n + 1; end;
  end;
  return n;
end;

function waiting(p: Port): 0..QUEUE_DEPTH + 1;
var n: 0..QUEUE_DEPTH + 1;
begin
  n := queue_length(p);
  if dispatch[p].valid then n := n + 1; end;
  return n;
end;

function reads_on(s: Slot): Inflight;
var n: Inflight;
begin
  n := 0;
  for p: Port do
    if dispatch[p].valid then
      if dispatch[p].hit then
        if dispatch[p].slot = s then n := n + 1; end;
      end;
    end;
    for i: 0..QUEUE_DEPTH-1 do
      if queue[p][i].valid then
        if queue[p][i].hit then
          if queue[p][i].slot = s then n := n + 1; end;
        end;
      end;
    end;
  end;
  if address.valid then
    if address.hit then
      if address.slot = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function keeps_slot(r: Read): boolean;
begin
  if !r.valid then return true; end;
  if !r.hit then return true; end;
  return table[r.slot].state = Resident & table[r.slot].treelet = r.treelet;
end;

function ar_for(s: Slot): boolean;
begin
  if ar_valid then return ar_slot = s; end;
  return false;
end;

function fill_writes(s: Slot; k: Line; t: Treelet): boolean;
begin
  if fill.valid then
    return fill.slot = s & fill.line = k & fill.treelet = t;
  end;
  return false;
end;

function pipe_items(t: Treelet): 0..3;
var n: 0..3;
begin
  n := 0;
  if sram_read[t].valid then n := n + 1; end;
  if compare[t].valid then n := n + 1; end;
  if pending[t] then n := n + 1; end;
  return n;
end;

function referenced(t: Treelet): boolean;
begin
  return exists s: Slot do
    table[s].state = Resident & table[s].treelet = t & table[s].refs > 0
  end;
end;

function link_busy(): boolean;
begin
  return ar_valid | exists s: Slot do open[s] end;
end;

function event_ready(kind: EventKind; t: Treelet): boolean;
begin
  if mode != Run then return false; end;
  if kind = Release then return referenced(t); end;
  return !sram_read[t].valid & pipe_items(t) <= 1;
end;

-- INPUT CHECKS

procedure register_ready();
begin
  for p: Port do
    request_ready[p] := mode = Run & waiting(p) < QUEUE_DEPTH & (p = 0 | SECOND_PORT);
  end;
  for t: Treelet do
    queue_ready[t] := mode = Run & event_ready(Queue, t);
    release_ready[t] := mode = Run & event_ready(Release, t);
  end;
end;

function request_ok(p: Port; code: 0..4): boolean;
begin
  if code = 0 then return true; end;
  if p != 0 & (code - 1) % 2 = 1 then return false; end;
  return request_ready[p] & input.reset = 0;
end;

function event_ok(code: 0..4): boolean;
begin
  if code = 0 then return true; end;
  if input.reset != 0 then return false; end;
  if code <= 2 then return queue_ready[code - 1]; end;
  return release_ready[code - 3];
end;

function beat_ok(code: 0..4): boolean;
begin
  if code = 0 then return true; end;
  return l2[(code - 1) / 2].open;
end;

-- START

startstate "power-up"
begin
  mode := Sweep;
  reset_left := 0;
  clear_core();
  ar_valid := false;
  undefine ar_slot;
  undefine ar_treelet;
  for s: Slot do
    open[s] := false;
    stale[s] := false;
    close_burst(s);
  end;
  register_ready();
  phase := 0;
  undefine input;
end;

-- CLOCK EDGE

procedure clock_edge();
var
  reset: 0..2;
  arready: boolean;
  run: boolean;
  core_rst: boolean;

  -- victim and grant
  victim_valid: boolean;
  victim: Slot;
  victim_was_resident: boolean;
  winner_valid: boolean;
  winner: Treelet;
  decide: boolean;
  alloc: boolean;
  cut: array[Slot] of boolean;

  -- inputs of this cycle
  request_valid: array[Port] of boolean;
  request_treelet: array[Port] of Treelet;
  request_acquire: array[Port] of boolean;
  event_valid: boolean;
  event_kind: EventKind;
  event_treelet: Treelet;
  beat_valid: boolean;
  beat_id: Slot;
  beat_error: boolean;
  beat_last: boolean;
  beat_treelet: Treelet;
  beat_line: Line;

  -- lookups
  hit: array[Port] of boolean;
  hit_slot: array[Port] of Slot;
  hits: array[Slot] of Inflight;
  acquires: array[Slot] of 0..PORT_COUNT;
  releases: array[Slot] of 0..1;
  dones: array[Slot] of 0..1;
  present: boolean;
  crossing: array[Treelet] of boolean;

  -- bank
  fill_next: boolean;
  select_valid: boolean;
  select_port: Port;
  next_address: Read;
  next_queue: array[Port] of array[0..QUEUE_DEPTH-1] of Read;
  read_port_valid: boolean;
  read_port: Port;
  n: 0..QUEUE_DEPTH;

  -- link
  beat_live: boolean;
  next_table: array[Slot] of SlotEntry;
  next_open: array[Slot] of boolean;
  next_fill: Fill;
  code: 0..4;
begin
  reset := input.reset;
  arready := input.arready;
  run := mode = Run;
  core_rst := reset != 0 | mode = Reset;
  next_table := table;
  next_open := open;

  -- INPUTS
  for p: Port do
    code := input.request[p];
    request_valid[p] := code != 0;
    if code != 0 then
      request_treelet[p] := (code - 1) / 2;
      request_acquire[p] := (code - 1) % 2 = 1;
    end;
  end;
  code := input.event;
  event_valid := code != 0;
  if code != 0 then
    event_kind := code <= 2 ? Queue : Release;
    event_treelet := code <= 2 ? code - 1 : code - 3;
  end;
  code := input.rbeat;
  beat_valid := code != 0;
  if code != 0 then
    beat_id := (code - 1) / 2;
    beat_error := (code - 1) % 2 = 1;
    beat_treelet := l2[beat_id].treelet;
    beat_line := l2[beat_id].beat;
    beat_last := l2[beat_id].beat = BEATS - 1;
  end;

  -- VICTIM
  victim_valid := false;
  for s: Slot do
    if !victim_valid & table[s].state = Free & (!open[s] | !VICTIM_ID_CLOSED) then
      victim_valid := true;
      victim := s;
    end;
  end;
  if !victim_valid then
    for s: Slot do
      if evictable[s] then
        if !victim_valid | s != newest then
          victim_valid := true;
          victim := s;
        end;
      end;
    end;
  end;

  -- GRANT
  winner_valid := false;
  for x: Treelet do
    if pending[x] then
      if !winner_valid | x != last_pipe then
        winner_valid := true;
        winner := x;
      end;
    end;
  end;
  decide := run & !ar_valid & winner_valid;
  alloc := decide & victim_valid;
  for s: Slot do
    cut[s] := alloc & VICTIM_MISSES & s = victim;
  end;

  -- REQUEST LOOKUPS
  for s: Slot do
    hits[s] := 0;
    acquires[s] := 0;
    releases[s] := 0;
    dones[s] := 0;
  end;
  for p: Port do
    hit[p] := false;
    if request_valid[p] then
      for s: Slot do
        if table[s].state = Resident & table[s].treelet = request_treelet[p] & !cut[s] then
          if !request_acquire[p] | table[s].refs + acquires[s] < REF_MAX then
            hit[p] := true;
            hit_slot[p] := s;
            hits[s] := hits[s] + 1;
            if request_acquire[p] then
              acquires[s] := acquires[s] + 1;
            end;
          end;
        end;
      end;
    end;
  end;

  -- EVENT LOOKUP
  present := false;
  if event_valid then
    for s: Slot do
      if table[s].state != Free & table[s].treelet = event_treelet & !cut[s] then
        present := true;
        if event_kind = Release & table[s].state = Resident & table[s].refs > 0 then
          releases[s] := 1;
        end;
      end;
    end;
    if alloc & winner = event_treelet & DROP_SNOOPS_LOOKUP_CYCLE then
      present := true;
    end;
  end;

  -- THRESHOLD COMPARE
  -- Every QUEUE event crosses, as at THRESHOLD 1. One that does not cross
  -- only takes a place in its counter pipeline.
  for x: Treelet do
    crossing[x] := compare[x].valid & !compare[x].blocked & !(alloc & winner = x);
  end;

  -- SRAM READ
  read_port_valid := false;
  if address.valid then
    read_port_valid := true;
    read_port := address_port;
    assert !fill.valid "read and fill write at one edge";
    assert address.age = 0 "return out of request order";
    if address.hit then
      assert !isundefined(data[address.slot][READ_LINE])
           & data[address.slot][READ_LINE] = address.treelet
        "hit returns a line of another treelet";
      dones[address.slot] := 1;
    end;
  end;

  -- BANK SELECT
  -- The bank takes no read grant for the edge at which the fill register writes.
  fill_next := false;
  if beat_valid then
    if !stale[beat_id] & !core_rst then
      fill_next := table[beat_id].state = Filling & !beat_error;
    end;
  end;
  select_valid := false;
  if !fill_next then
    for p: Port do
      if queue[p][0].valid | dispatch[p].valid then
        if !select_valid | p != last_port then
          select_valid := true;
          select_port := p;
        end;
      end;
    end;
  end;
  next_queue := queue;
  clear_read(next_address);
  for p: Port do
    if select_valid & p = select_port then
      if queue[p][0].valid & (RETURN_ORDER_BYPASS | !dispatch[p].valid) then
        next_address := queue[p][0];
        for i: 0..QUEUE_DEPTH-1 do
          if i < QUEUE_DEPTH - 1 then
            next_queue[p][i] := queue[p][i + 1];
          end;
        end;
        clear_read(next_queue[p][QUEUE_DEPTH - 1]);
        if dispatch[p].valid then
          n := queue_length(p) - 1;
          next_queue[p][n] := dispatch[p];
        end;
      else
        next_address := dispatch[p];
      end;
    elsif dispatch[p].valid then
      n := queue_length(p);
      assert n < QUEUE_DEPTH "queue overflow";
      next_queue[p][n] := dispatch[p];
    end;
  end;

  -- R BEAT
  clear_fill(next_fill);
  if beat_valid then
    assert open[beat_id] "beat on a closed ID";
    beat_live := !stale[beat_id] & !core_rst;
    if beat_live then
      switch table[beat_id].state
      case Filling:
        assert table[beat_id].fill = beat_line "beat out of order";
        if beat_error then
          if beat_last then
            next_table[beat_id].state := Free;
            undefine next_table[beat_id].treelet;
          else
            next_table[beat_id].state := Failed;
          end;
          undefine next_table[beat_id].fill;
        else
          next_fill.valid := true;
          next_fill.slot := beat_id;
          next_fill.line := beat_line;
          next_fill.treelet := beat_treelet;
          if beat_last then
            next_table[beat_id].state := Resident;
            undefine next_table[beat_id].fill;
          else
            next_table[beat_id].fill := beat_line + 1;
          end;
        end;
      case Failed:
        if beat_last then
          next_table[beat_id].state := Free;
          undefine next_table[beat_id].treelet;
        end;
      else
        error "beat for a slot that is not filling";
      end;
    end;
    if beat_last then
      next_open[beat_id] := false;
    end;
  end;

  -- COUNTS
  for s: Slot do
    next_table[s].refs := table[s].refs + acquires[s] - releases[s];
    next_table[s].inflight := table[s].inflight + hits[s] - dones[s];
  end;

  -- ALLOCATION
  victim_was_resident := false;
  if alloc then
    victim_was_resident := table[victim].state = Resident;
    assert !open[victim] "allocation of an open ID";
    assert next_table[victim].refs = 0 & next_table[victim].inflight = 0
      "eviction of a slot in use";
    next_table[victim].state := Filling;
    next_table[victim].treelet := winner;
    next_table[victim].refs := 0;
    next_table[victim].inflight := 0;
    next_table[victim].fill := 0;
    next_open[victim] := true;
  end;

  -- L2 SIDE
  if arready then
    assert !l2[ar_slot].open "second burst on an open ID";
    l2[ar_slot].open := true;
    l2[ar_slot].treelet := ar_treelet;
    l2[ar_slot].beat := 0;
    ar_valid := false;
    undefine ar_slot;
    undefine ar_treelet;
  end;
  if beat_valid then
    if beat_last then
      close_burst(beat_id);
    else
      l2[beat_id].beat := beat_line + 1;
    end;
  end;

  -- EDGE: NODE BUFFER
  if fill.valid then
    data[fill.slot][fill.line] := fill.treelet;
  end;
  if alloc then
    undefine data[victim];
  end;

  -- EDGE: RESIDENCY TABLE
  for s: Slot do
    if EVICTABLE_FROM_NEXT then
      evictable[s] := next_table[s].state = Resident & next_table[s].refs = 0
                    & next_table[s].inflight = 0;
    else
      evictable[s] := table[s].state = Resident & table[s].refs = 0 & table[s].inflight = 0;
    end;
  end;
  table := next_table;
  for s: Slot do
    if table[s].state = Free then
      free_slot(s);
    end;
  end;
  if alloc then
    newest := victim;
  end;

  -- EDGE: REQUEST PATH
  queue := next_queue;
  address := next_address;
  if address.valid then
    address_port := select_port;
    last_port := select_port;
  else
    undefine address_port;
  end;
  -- Ages count the older reads of the same port, so the read done above is
  -- no longer ahead of anything.
  if read_port_valid then
    for i: 0..QUEUE_DEPTH-1 do
      if queue[read_port][i].valid then
        queue[read_port][i].age := queue[read_port][i].age - 1;
      end;
    end;
    if address.valid then
      if address_port = read_port then address.age := address.age - 1; end;
    end;
  end;

  for p: Port do
    clear_read(dispatch[p]);
    if request_valid[p] then
      dispatch[p].age := outstanding(p);
      dispatch[p].valid := true;
      dispatch[p].hit := hit[p];
      if hit[p] then
        dispatch[p].treelet := request_treelet[p];
        dispatch[p].slot := hit_slot[p];
      else
        undefine dispatch[p].treelet;
        undefine dispatch[p].slot;
      end;
    else
      clear_read(dispatch[p]);
    end;
  end;

  -- EDGE: COUNTER PIPELINES
  for x: Treelet do
    if decide & winner = x then
      pending[x] := false;
      last_pipe := x;
    end;
    -- A second crossing of the same treelet while its request waits is dropped.
    if crossing[x] then
      pending[x] := true;
    end;
    compare[x].valid := sram_read[x].valid;
    if sram_read[x].valid then
      compare[x].blocked := sram_read[x].blocked | (alloc & winner = x);
    else
      undefine compare[x].blocked;
    end;
    sram_read[x].valid := false;
    undefine sram_read[x].blocked;
  end;
  if event_valid then
    if event_kind = Queue then
      sram_read[event_treelet].valid := true;
      sram_read[event_treelet].blocked := present;
    end;
  end;

  -- EDGE: L2 LINK
  if alloc then
    ar_valid := true;
    ar_slot := victim;
    ar_treelet := winner;
  end;
  for s: Slot do
    if beat_valid then
      if beat_last & beat_id = s then
        stale[s] := false;
      end;
    end;
    if core_rst & STALE_AT_CORE_RESET then
      stale[s] := next_open[s];
    end;
  end;
  open := next_open;
  fill := next_fill;

  -- RESETS AND MODE
  if reset = 2 then
    clear_core();
    ar_valid := false;
    undefine ar_slot;
    undefine ar_treelet;
    for s: Slot do
      open[s] := false;
      stale[s] := false;
      close_burst(s);
    end;
    mode := Reset;
    reset_left := RESET_EDGES - 1;
  elsif reset = 1 then
    clear_core();
    mode := Reset;
    reset_left := RESET_EDGES - 1;
  elsif mode = Reset then
    clear_core();
    reset_left := reset_left - 1;
  end;
  if mode = Reset & reset_left = 0 then
    mode := Sweep;
  end;
  if input.sweep_done then
    mode := Run;
  end;
  register_ready();
  phase := 0;
  undefine input;
end;

-- INPUTS

ruleset reset: 0..2; sweep_done: boolean do
  rule "reset input"
    phase = 0 & (!sweep_done | (mode = Sweep & reset = 0))
    & (reset = 0 | (WITH_RESETS & link_busy()))
  ==>
  begin
    input.reset := reset;
    input.sweep_done := sweep_done;
    phase := 1;
  end;
end;

ruleset req0: 0..4; req1: 0..4; evt: 0..4; ready: boolean; rbeat: 0..4 do
  rule "clock"
    phase = 1 & request_ok(0, req0) & request_ok(1, req1) & event_ok(evt)
    & (!ready | ar_valid) & beat_ok(rbeat)
  ==>
  begin
    input.request[0] := req0;
    input.request[1] := req1;
    input.event := evt;
    input.arready := ready;
    input.rbeat := rbeat;
    clock_edge();
  end;
end;

-- OWNERSHIP

invariant "a treelet holds one slot at most"
  forall a: Slot do forall b: Slot do
    (a != b & table[a].state != Free & table[b].state != Free)
      -> table[a].treelet != table[b].treelet
  end end;

invariant "a read in flight keeps its slot"
  keeps_slot(address)
  & forall p: Port do
      keeps_slot(dispatch[p])
      & forall i: 0..QUEUE_DEPTH-1 do keeps_slot(queue[p][i]) end
    end;

invariant "reads in flight are counted"
  forall s: Slot do table[s].inflight = reads_on(s) end;

invariant "an open ID is not allocated again"
  forall s: Slot do
    (stale[s] -> (open[s] & table[s].state = Free))
    & ((table[s].state = Filling | table[s].state = Failed) -> (open[s] & !stale[s]))
  end;

invariant "the link agrees with L2"
  forall s: Slot do
    open[s] = (l2[s].open | ar_for(s))
  end;

-- DATA

invariant "a resident slot holds its treelet"
  forall s: Slot do forall k: Line do
    table[s].state = Resident
      -> ((!isundefined(data[s][k]) & data[s][k] = table[s].treelet)
          | fill_writes(s, k, table[s].treelet))
  end end;

-- PROGRESS

liveness "every read is answered"
  !CHECK_PROGRESS | !address.valid & forall p: Port do outstanding(p) = 0 end;

liveness "every burst closes"
  !CHECK_PROGRESS | !ar_valid & forall s: Slot do !open[s] end;

liveness "every slot request is decided"
  !CHECK_PROGRESS | forall x: Treelet do !pending[x] end;

-- REACHABILITY

cover "two slots resident"
  forall s: Slot do table[s].state = Resident end;

cover "miss waiting in a queue"
  exists p: Port do queue[p][0].valid & !queue[p][0].hit end;

cover "request waiting for the AR register"
  exists x: Treelet do pending[x] end & ar_valid;

cover "stale burst beside a new fill"
  !WITH_RESETS | exists a: Slot do exists b: Slot do stale[a] & table[b].state = Filling end end;

cover "failed slot waiting for RLAST"
  exists s: Slot do table[s].state = Failed end;

cover "resident slot with reads queued"
  !SECOND_PORT | exists s: Slot do table[s].state = Resident & table[s].inflight >= 2 end;
