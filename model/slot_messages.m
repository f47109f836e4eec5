const
  SLOT_COUNT: 2;
  PORT_COUNT: 2;
  TREELET_COUNT: 2;
  BEATS: 2;                   -- lines of a treelet, 32 in the design
  REF_MAX: 1;                 -- largest reference count, 4095 in the design

  -- Rules that the checks below found necessary. Each is a switch so that
  -- the failing case can be shown again.
  OPEN_AT_GRANT: true;        -- ID is open from the grant, not from the AR handshake
  EXIT_AFTER_DRAIN: true;     -- falling mbist_mode clears the table only once drained
  FAILED_UNTIL_RLAST: true;   -- an error response keeps the slot failed until RLAST

type
  Slot: 0..SLOT_COUNT-1;
  Port: scalarset(PORT_COUNT);
  Treelet: scalarset(TREELET_COUNT);
  Line: 0..BEATS-1;
  SlotState: enum { Free, Filling, Failed, Resident };
  Mode: enum { Run, Sweep, Drain, March };

  SlotEntry: record
    state: SlotState;
    treelet: Treelet;
    refs: 0..REF_MAX;
    inflight: 0..PORT_COUNT;
    fill: Line;               -- next beat expected
  end;

  Read: record
    busy: boolean;
    treelet: Treelet;
    line: Line;
    hit: boolean;
    slot: Slot;
  end;

  Burst: record               -- a burst as L2 sees it
    open: boolean;
    treelet: Treelet;
    beat: Line;
  end;

var
  mode: Mode;
  mbist_mode: boolean;

  -- residency table and node buffer
  table: array[Slot] of SlotEntry;
  data: array[Slot] of array[Line] of Treelet;  -- treelet whose line is held, undefined if none
  newest: Slot;

  -- counter pipelines, one slot request each
  pending: array[Treelet] of boolean;

  -- traversal side
  read: array[Port] of Read;
  held: array[Port] of Treelet;                 -- reference held by the port's ray

  -- L2 link
  ar_valid: boolean;
  ar_slot: Slot;
  ar_treelet: Treelet;
  open: array[Slot] of boolean;
  stale: array[Slot] of boolean;

  -- L2
  l2: array[Slot] of Burst;

-- HELPERS

function present(t: Treelet): boolean;
begin
  return exists s: Slot do table[s].state != Free & table[s].treelet = t end;
end;

function resident_slot(t: Treelet): Slot;
begin
  for s: Slot do
    if table[s].state = Resident & table[s].treelet = t then
      return s;
    end;
  end;
  error "no resident slot";
end;

function evictable(s: Slot): boolean;
begin
  return table[s].state = Resident & table[s].refs = 0 & table[s].inflight = 0;
end;

function has_victim(): boolean;
begin
  return exists s: Slot do
    (table[s].state = Free & !open[s]) | evictable(s)
  end;
end;

-- Lowest free slot with its ID closed, else the oldest evictable slot.
function victim(): Slot;
begin
  for s: Slot do
    if table[s].state = Free & !open[s] then
      return s;
    end;
  end;
  for s: Slot do
    if evictable(s) & s != newest then
      return s;
    end;
  end;
  for s: Slot do
    if evictable(s) then
      return s;
    end;
  end;
  error "no victim";
end;

function drained(): boolean;
begin
  return !ar_valid
       & (forall s: Slot do !open[s] end)
       & (forall p: Port do !read[p].busy end);
end;

function reads_on(s: Slot): 0..PORT_COUNT;
var n: 0..PORT_COUNT;
begin
  n := 0;
  for p: Port do
    if read[p].busy then
      if read[p].hit then
        if read[p].slot = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function holders_of(t: Treelet): 0..PORT_COUNT;
var n: 0..PORT_COUNT;
begin
  n := 0;
  for p: Port do
    if !isundefined(held[p]) then
      if held[p] = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function ar_for(s: Slot): boolean;
begin
  if ar_valid then
    return ar_slot = s;
  end;
  return false;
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

procedure clear_core();
begin
  for s: Slot do
    free_slot(s);
  end;
  undefine newest;
  for t: Treelet do
    pending[t] := false;
  end;
  for p: Port do
    read[p].busy := false;
    undefine read[p].treelet;
    undefine read[p].line;
    undefine read[p].hit;
    undefine read[p].slot;
    undefine held[p];
  end;
end;

procedure close_burst(s: Slot);
begin
  open[s] := false;
  stale[s] := false;
  l2[s].open := false;
  undefine l2[s].treelet;
  undefine l2[s].beat;
end;

-- START

startstate "power-up"
begin
  mode := Sweep;
  mbist_mode := false;
  clear_core();
  ar_valid := false;
  undefine ar_slot;
  undefine ar_treelet;
  for s: Slot do
    close_burst(s);
  end;
end;

-- TRAVERSAL REQUESTS

ruleset p: Port; t: Treelet; line: Line; acquire: boolean do
  rule "request and lookup"
    mode = Run & !read[p].busy & (!acquire | isundefined(held[p]))
  ==>
  var s: Slot;
  begin
    read[p].busy := true;
    read[p].treelet := t;
    read[p].line := line;
    read[p].hit := false;
    if exists x: Slot do table[x].state = Resident & table[x].treelet = t end then
      s := resident_slot(t);
      if !acquire | table[s].refs < REF_MAX then
        read[p].hit := true;
        read[p].slot := s;
        table[s].inflight := table[s].inflight + 1;
        if acquire then
          table[s].refs := table[s].refs + 1;
          held[p] := t;
        end;
      end;
    end;
  end;
end;

ruleset p: Port do
  rule "return"
    read[p].busy
  ==>
  var s: Slot;
  begin
    if read[p].hit then
      s := read[p].slot;
      assert !isundefined(data[s][read[p].line]) & data[s][read[p].line] = read[p].treelet
        "hit returns a line of another treelet";
      assert table[s].inflight > 0 "reads in flight underflow";
      table[s].inflight := table[s].inflight - 1;
    end;
    read[p].busy := false;
    undefine read[p].treelet;
    undefine read[p].line;
    undefine read[p].hit;
    undefine read[p].slot;
  end;
end;

-- RAY EVENTS

ruleset p: Port do
  rule "release"
    mode = Run & !isundefined(held[p])
  ==>
  var s: Slot;
  begin
    s := resident_slot(held[p]);
    assert table[s].refs > 0 "release finds no reference";
    table[s].refs := table[s].refs - 1;
    undefine held[p];
  end;
end;

-- A QUEUE event that crosses the threshold. Counts are left out: any event
-- may cross, which stands for every threshold.
ruleset t: Treelet do
  rule "threshold crossing"
    mode = Run & !present(t) & !pending[t]
  ==>
  begin
    pending[t] := true;
  end;
end;

-- FETCH

ruleset t: Treelet do
  rule "slot grant"
    mode = Run & pending[t] & !ar_valid
  ==>
  var v: Slot;
  begin
    pending[t] := false;
    if !present(t) & has_victim() then
      v := victim();
      assert !open[v] "allocation of an open ID";
      assert table[v].refs = 0 & table[v].inflight = 0 "eviction of a slot in use";
      table[v].state := Filling;
      table[v].treelet := t;
      table[v].refs := 0;
      table[v].inflight := 0;
      table[v].fill := 0;
      undefine data[v];
      newest := v;
      ar_valid := true;
      ar_slot := v;
      ar_treelet := t;
      if OPEN_AT_GRANT then
        open[v] := true;
      end;
    end;
  end;
end;

-- L2 LINK

rule "AR handshake"
  ar_valid
==>
begin
  assert !l2[ar_slot].open "second burst on an open ID";
  l2[ar_slot].open := true;
  l2[ar_slot].treelet := ar_treelet;
  l2[ar_slot].beat := 0;
  if !OPEN_AT_GRANT then
    open[ar_slot] := true;
  end;
  ar_valid := false;
  undefine ar_slot;
  undefine ar_treelet;
end;

ruleset id: Slot; error_response: boolean do
  rule "R beat"
    l2[id].open
  ==>
  var k: Line;
      last: boolean;
  begin
    k := l2[id].beat;
    last := k = BEATS - 1;

    if !open[id] then
      error "beat on a closed ID";
    end;

    if !stale[id] then
      switch table[id].state
      case Filling:
        assert table[id].fill = k "beat out of order";
        if error_response then
          table[id].state := Failed;
          undefine table[id].fill;
          if last | !FAILED_UNTIL_RLAST then
            free_slot(id);
          end;
        else
          data[id][k] := l2[id].treelet;
          if last then
            table[id].state := Resident;
            undefine table[id].fill;
          else
            table[id].fill := k + 1;
          end;
        end;
      case Failed:
        if last then
          free_slot(id);
        end;
      else
        error "beat for a slot that is not filling";
      end;
    end;

    if last then
      close_burst(id);
    else
      l2[id].beat := k + 1;
    end;
  end;
end;

-- RESETS

-- Core reset alone. The L2 link keeps its AR register and open flags, and
-- every open ID turns stale so that its remaining beats are dropped.
rule "core reset"
  true
==>
begin
  clear_core();
  for s: Slot do
    stale[s] := open[s];
  end;
  mode := Sweep;
end;

-- l2_rst_n with L2's own reset: the link, L2's bursts and the core restart.
rule "L2 link reset"
  true
==>
begin
  clear_core();
  ar_valid := false;
  undefine ar_slot;
  undefine ar_treelet;
  for s: Slot do
    close_burst(s);
  end;
  mode := Sweep;
end;

rule "counter sweep ends"
  mode = Sweep
==>
begin
  mode := Run;
end;

-- MBIST

rule "mbist_mode rises"
  !mbist_mode
==>
begin
  mbist_mode := true;
end;

rule "mbist_mode falls"
  mbist_mode
==>
begin
  mbist_mode := false;
end;

rule "drain starts"
  mode = Run & mbist_mode
==>
begin
  mode := Drain;
end;

-- The march overwrites every row of the node buffer.
rule "march starts"
  mode = Drain & mbist_mode & drained()
==>
begin
  for s: Slot do
    undefine data[s];
  end;
  mode := March;
end;

rule "march ends"
  (mode = March | (mode = Drain & (drained() | !EXIT_AFTER_DRAIN))) & !mbist_mode
==>
begin
  clear_core();
  mode := Sweep;
end;

-- OWNERSHIP

invariant "a treelet holds one slot at most"
  forall a: Slot do forall b: Slot do
    (a != b & table[a].state != Free & table[b].state != Free)
      -> table[a].treelet != table[b].treelet
  end end;

invariant "a read in flight keeps its slot"
  forall p: Port do
    (read[p].busy & read[p].hit)
      -> (table[read[p].slot].state = Resident & table[read[p].slot].treelet = read[p].treelet)
  end;


invariant "reads in flight are counted"
  forall s: Slot do
    table[s].inflight = reads_on(s)
  end;

invariant "references are counted"
  forall s: Slot do
    table[s].state = Resident
      ? table[s].refs = holders_of(table[s].treelet)
      : table[s].refs = 0
  end;

invariant "a held reference keeps its slot"
  forall p: Port do
    !isundefined(held[p])
      -> exists s: Slot do table[s].state = Resident & table[s].treelet = held[p] end
  end;

invariant "an open ID is not allocated again"
  forall s: Slot do
    (stale[s] -> (open[s] & table[s].state = Free))
    & ((table[s].state = Filling | table[s].state = Failed) -> ((open[s] & !stale[s]) | ar_for(s)))
  end;

invariant "the link agrees with L2"
  OPEN_AT_GRANT ->
    forall s: Slot do
      open[s] = (l2[s].open | ar_for(s))
    end;

-- DATA

invariant "a resident slot holds its treelet"
  mode != March ->
    forall s: Slot do forall k: Line do
      table[s].state = Resident
        -> (!isundefined(data[s][k]) & data[s][k] = table[s].treelet)
    end end;

-- PROGRESS

liveness "every read is answered"
  forall p: Port do !read[p].busy end;

liveness "every burst closes"
  !ar_valid & forall s: Slot do !open[s] end;

liveness "every fill ends"
  forall s: Slot do table[s].state != Filling & table[s].state != Failed end;

liveness "every slot request is decided"
  forall t: Treelet do !pending[t] end;

liveness "MBIST entry finishes its drain"
  mode != Drain;

-- REACHABILITY

cover "two slots resident"
  forall s: Slot do table[s].state = Resident end;

cover "failed slot waiting for RLAST"
  exists s: Slot do table[s].state = Failed end;

cover "stale burst beside a new fill"
  exists a: Slot do exists b: Slot do stale[a] & table[b].state = Filling end end;

cover "held reference and read in flight"
  exists p: Port do !isundefined(held[p]) end & exists s: Slot do table[s].inflight > 0 end;

cover "march with a resident slot"
  mode = March & exists s: Slot do table[s].state = Resident end;
