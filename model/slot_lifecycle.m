-- Slot life cycle at the message level: commands, holds, the walk queue and the free map

const
  CONTEXTS: 2;
  PLANES: 2;
  PORTS: 2;
  CHAIN: 2;
  SLOTS: 5;
  STAGES: 2;
  RESERVE1: 2;
  COUNT_MAX: 2;
  QUEUE_DEPTH: 2;

type
  Ctx: scalarset(CONTEXTS);
  Plane: scalarset(PLANES);
  Port: scalarset(PORTS);
  Slot: 0 .. SLOTS - 1;
  SlotTotal: 0 .. SLOTS;
  Position: 0 .. CHAIN - 1;
  Stage: 0 .. STAGES - 1;
  Count: 0 .. COUNT_MAX;
  Chain: array [Position] of Slot;

  PlaneState: enum { UNALLOCATED, ALLOCATED, COMPLETE, RELEASED };
  WalkKind: enum { ALLOCATE, INCREMENT, DECREMENT };
  Opcode: enum { OPEN, EXTEND, SHARE, RELEASE };
  IngressState: enum { INGRESS_IDLE, GRANTED, INGRESS_ENDING };
  EgressState: enum { EGRESS_IDLE, STREAMING, EGRESS_ENDING };

  Walk: record
    kind: WalkKind;
    chain: Chain;
    stage: Stage;
    notify: boolean;
  end;

  Hold: record
    valid: boolean;
    ctx: Ctx;
    plane: Plane;
  end;

var
  -- context table
  open: array [Ctx] of boolean;
  plane: array [Ctx] of array [Plane] of record
    state: PlaneState;
    chain: Chain;
  end;

  -- holds as the context table sees them
  pass: record
    valid: boolean;
    ctx: Ctx;
    plane: Plane;
    next: Position;
  end;
  ingressHold: Hold;
  egressHold: array [Port] of Hold;

  -- command unit
  command: record
    busy: boolean;
    opcode: Opcode;
    ctx: Ctx;
    plane: Plane;
    chain: Chain;
    outgoing: array [0 .. PLANES - 1] of Walk;
    outgoingCount: 0 .. PLANES;
    outstanding: 0 .. PLANES;
  end;

  -- allocator
  free: array [Slot] of boolean;
  used: array [Stage] of SlotTotal;

  -- reference unit
  slot: array [Slot] of record
    count: Count;
    link: Slot;
    stage: Stage;
  end;
  queue: array [0 .. QUEUE_DEPTH - 1] of Walk;
  queueCount: 0 .. QUEUE_DEPTH;
  walkPosition: Position;
  walkCurrent: Slot;

  -- ports
  ingress: record
    state: IngressState;
    ctx: Ctx;
    plane: Plane;
    beat: Position;
    slot: Slot;
    chain: Chain;
  end;
  egress: array [Port] of record
    state: EgressState;
    ctx: Ctx;
    plane: Plane;
    position: Position;
    slot: Slot;
    chain: Chain;
  end;

-- quota

function reserve(t: Stage): SlotTotal;
begin
  if t = 0 then
    return 0;
  end;
  return RESERVE1;
end;

function freeCount(): SlotTotal;
var n: SlotTotal;
begin
  n := 0;
  for s: Slot do
    if free[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function quota(s: Stage): 0 .. SLOTS * STAGES + CHAIN;
var n: 0 .. SLOTS * STAGES + CHAIN;
begin
  n := CHAIN;
  for t: Stage do
    if t > s & reserve(t) > used[t] then
      n := n + reserve(t) - used[t];
    end;
  end;
  return n;
end;

function lowerUse(s: Stage): SlotTotal;
var n: SlotTotal;
begin
  n := 0;
  for t: Stage do
    if t < s then
      n := n + used[t];
    end;
  end;
  return n;
end;

function reservesFrom(s: Stage): 0 .. SLOTS * STAGES;
var n: 0 .. SLOTS * STAGES;
begin
  n := 0;
  for t: Stage do
    if t >= s then
      n := n + reserve(t);
    end;
  end;
  return n;
end;

function slotsAtStage(t: Stage): SlotTotal;
var n: SlotTotal;
begin
  n := 0;
  for s: Slot do
    if !free[s] then
      if slot[s].stage = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function withinReserves(s: Stage): boolean;
begin
  if s = 0 | used[s] + CHAIN > reserve(s) then
    return false;
  end;
  for t: Stage do
    if t > s & used[t] > reserve(t) then
      return false;
    end;
  end;
  return true;
end;

-- lookups

function onChain(c: Chain; s: Slot): boolean;
begin
  return exists i: Position do c[i] = s end;
end;

function heldBy(h: Hold; c: Ctx; p: Plane): boolean;
begin
  return h.valid & h.ctx = c & h.plane = p;
end;

function held(c: Ctx; p: Plane): boolean;
begin
  return heldBy(ingressHold, c, p) | exists e: Port do heldBy(egressHold[e], c, p) end;
end;

function heldByOtherPort(c: Ctx; p: Plane; self: Port): boolean;
begin
  return exists e: Port do e != self & heldBy(egressHold[e], c, p) end;
end;

function references(s: Slot): 0 .. CONTEXTS * PLANES;
var n: 0 .. CONTEXTS * PLANES;
begin
  n := 0;
  for c: Ctx do
    for p: Plane do
      if plane[c][p].state != UNALLOCATED & onChain(plane[c][p].chain, s) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function inUse(s: Slot): boolean;
begin
  if references(s) > 0 then
    return true;
  end;
  if ingress.state != INGRESS_IDLE & onChain(ingress.chain, s) then
    return true;
  end;
  if exists e: Port do egress[e].state != EGRESS_IDLE & onChain(egress[e].chain, s) end then
    return true;
  end;
  if queueCount > 0 & exists i: Position do i >= walkPosition & queue[0].chain[i] = s end then
    return true;
  end;
  if exists i: 1 .. QUEUE_DEPTH - 1 do i < queueCount & onChain(queue[i].chain, s) end then
    return true;
  end;
  if command.busy & exists i: 0 .. PLANES - 1 do i < command.outgoingCount & onChain(command.outgoing[i].chain, s) end then
    return true;
  end;
  return false;
end;

function quiescent(): boolean;
begin
  return !command.busy & queueCount = 0 & ingress.state = INGRESS_IDLE
       & forall e: Port do egress[e].state != EGRESS_ENDING end;
end;

function notifiedWalks(): 0 .. QUEUE_DEPTH;
var n: 0 .. QUEUE_DEPTH;
begin
  n := 0;
  for i: 0 .. QUEUE_DEPTH - 1 do
    if i < queueCount then
      if queue[i].notify then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- walk queue

function queueRoom(): boolean;
begin
  return queueCount < QUEUE_DEPTH;
end;

procedure enqueue(w: Walk);
begin
  assert queueCount < QUEUE_DEPTH "walk queue overflow";
  if queueCount = 0 then
    walkPosition := 0;
    walkCurrent := w.chain[0];
  end;
  queue[queueCount] := w;
  queueCount := queueCount + 1;
end;

procedure dequeue();
begin
  for i: 0 .. QUEUE_DEPTH - 2 do
    if i + 1 < queueCount then
      queue[i] := queue[i + 1];
    end;
  end;
  queueCount := queueCount - 1;
  undefine queue[queueCount];
  if queueCount = 0 then
    undefine walkPosition;
    undefine walkCurrent;
  else
    walkPosition := 0;
    walkCurrent := queue[0].chain[0];
  end;
end;

-- A command's walk waits in the command unit while the queue is full
procedure issue(w: Walk);
begin
  if command.outgoingCount = 0 & queueRoom() then
    enqueue(w);
  else
    command.outgoing[command.outgoingCount] := w;
    command.outgoingCount := command.outgoingCount + 1;
  end;
  command.outstanding := command.outstanding + 1;
end;

procedure issueWalk(kind: WalkKind; c: Chain; s: Stage);
var w: Walk;
begin
  w.kind := kind;
  w.chain := c;
  if kind = ALLOCATE then
    w.stage := s;
  else
    undefine w.stage;
  end;
  w.notify := true;
  issue(w);
end;

-- The last hold on a released plane queues its decrement walk and frees the context
-- number. The caller has already dropped its own hold.
procedure resolve(c: Ctx; p: Plane);
var w: Walk;
begin
  if plane[c][p].state = RELEASED & !held(c, p) then
    w.kind := DECREMENT;
    w.chain := plane[c][p].chain;
    undefine w.stage;
    w.notify := false;
    enqueue(w);
    plane[c][p].state := UNALLOCATED;
    undefine plane[c][p].chain;
  end;
end;

procedure clearHold(var h: Hold);
begin
  h.valid := false;
  undefine h.ctx;
  undefine h.plane;
end;

procedure clearPass();
begin
  pass.valid := false;
  undefine pass.ctx;
  undefine pass.plane;
  undefine pass.next;
end;

procedure finishCommand();
begin
  command.busy := false;
  undefine command.opcode;
  undefine command.ctx;
  undefine command.plane;
  undefine command.chain;
  undefine command.outgoing;
end;

startstate
begin
  for c: Ctx do
    open[c] := false;
    for p: Plane do
      plane[c][p].state := UNALLOCATED;
      undefine plane[c][p].chain;
    end;
  end;
  clearPass();
  clearHold(ingressHold);
  for e: Port do
    clearHold(egressHold[e]);
  end;

  command.busy := false;
  undefine command.opcode;
  undefine command.ctx;
  undefine command.plane;
  undefine command.chain;
  undefine command.outgoing;
  command.outgoingCount := 0;
  command.outstanding := 0;

  for s: Slot do
    free[s] := true;
    undefine slot[s];
  end;
  for t: Stage do
    used[t] := 0;
  end;
  undefine queue;
  queueCount := 0;
  undefine walkPosition;
  undefine walkCurrent;

  ingress.state := INGRESS_IDLE;
  undefine ingress.ctx;
  undefine ingress.plane;
  undefine ingress.beat;
  undefine ingress.slot;
  undefine ingress.chain;
  for e: Port do
    egress[e].state := EGRESS_IDLE;
    undefine egress[e].ctx;
    undefine egress[e].plane;
    undefine egress[e].position;
    undefine egress[e].slot;
    undefine egress[e].chain;
  end;
end;

-- commands

ruleset c: Ctx do
  rule "OPEN"
    !command.busy & !open[c] & !exists p: Plane do plane[c][p].state = RELEASED end
  ==>
  begin
    open[c] := true;
  end;

  rule "RELEASE"
    !command.busy & open[c]
  ==>
  begin
    open[c] := false;
    if pass.valid & pass.ctx = c then
      clearPass();
    end;

    -- An ingress with no beat in flight ends its hold with the pass
    if ingressHold.valid & ingressHold.ctx = c & ingress.state = INGRESS_IDLE then
      clearHold(ingressHold);
      undefine ingress.slot;
      undefine ingress.chain;
    end;

    command.busy := true;
    command.opcode := RELEASE;
    command.ctx := c;
    for p: Plane do
      if plane[c][p].state = ALLOCATED | plane[c][p].state = COMPLETE then
        if held(c, p) then
          plane[c][p].state := RELEASED;
        else
          issueWalk(DECREMENT, plane[c][p].chain, 0);
          plane[c][p].state := UNALLOCATED;
          undefine plane[c][p].chain;
        end;
      end;
    end;
  end;
end;

ruleset c: Ctx; p: Plane; s: Stage do
  rule "EXTEND"
    !command.busy & open[c] & plane[c][p].state = UNALLOCATED
  ==>
  var picked: Chain;
      n: 0 .. CHAIN;
  begin
    if freeCount() < quota(s) then
      assert !withinReserves(s) "a stage inside its reserve was refused";
    else
      n := 0;
      for t: Slot do
        if free[t] & n < CHAIN then
          picked[n] := t;
          free[t] := false;
          n := n + 1;
        end;
      end;
      used[s] := used[s] + CHAIN;
      command.busy := true;
      command.opcode := EXTEND;
      command.ctx := c;
      command.plane := p;
      command.chain := picked;
      issueWalk(ALLOCATE, picked, s);
    end;
  end;
end;

ruleset c: Ctx; p: Plane; source: Ctx; sourcePlane: Plane do
  rule "SHARE"
    !command.busy & open[c] & plane[c][p].state = UNALLOCATED & open[source]
    & plane[source][sourcePlane].state = COMPLETE
  ==>
  begin
    if slot[plane[source][sourcePlane].chain[0]].count < COUNT_MAX then
      command.busy := true;
      command.opcode := SHARE;
      command.ctx := c;
      command.plane := p;
      command.chain := plane[source][sourcePlane].chain;
      issueWalk(INCREMENT, command.chain, 0);
    end;
  end;
end;

rule "command queues a walk"
  command.busy & command.outgoingCount > 0 & queueRoom()
==>
begin
  enqueue(command.outgoing[0]);
  for i: 0 .. PLANES - 2 do
    if i + 1 < command.outgoingCount then
      command.outgoing[i] := command.outgoing[i + 1];
    end;
  end;
  command.outgoingCount := command.outgoingCount - 1;
  undefine command.outgoing[command.outgoingCount];
end;

rule "command responds"
  command.busy & command.outgoingCount = 0 & command.outstanding = 0
==>
begin
  if command.opcode = EXTEND then
    plane[command.ctx][command.plane].state := ALLOCATED;
    plane[command.ctx][command.plane].chain := command.chain;
  elsif command.opcode = SHARE then
    plane[command.ctx][command.plane].state := COMPLETE;
    plane[command.ctx][command.plane].chain := command.chain;
  end;
  finishCommand();
end;

-- reference unit, one slot per step

rule "walk step"
  queueCount > 0
==>
var s: Slot;
    next: Slot;
begin
  alias w: queue[0] do
    s := walkCurrent;
    assert s = w.chain[walkPosition] "walk left its chain";
    if w.kind = ALLOCATE then
      assert !free[s] & isundefined(slot[s].count) "allocation over a live slot";
      slot[s].count := 1;
      slot[s].stage := w.stage;
      if walkPosition < CHAIN - 1 then
        slot[s].link := w.chain[walkPosition + 1];
      end;
    elsif w.kind = INCREMENT then
      assert !free[s] "increment of a free slot";
      assert slot[s].count < COUNT_MAX "count overflow";
      slot[s].count := slot[s].count + 1;
    else
      assert !free[s] "decrement of a free slot";
      assert slot[s].count > 0 "count underflow";
      slot[s].count := slot[s].count - 1;
    end;

    if walkPosition < CHAIN - 1 then
      next := slot[s].link;
    end;

    if w.kind = DECREMENT & slot[s].count = 0 then
      free[s] := true;
      used[slot[s].stage] := used[slot[s].stage] - 1;
      undefine slot[s];
    end;

    if walkPosition = CHAIN - 1 then
      if w.notify then
        assert command.busy & command.outstanding > 0 "walk completion that no command waits for";
        command.outstanding := command.outstanding - 1;
      end;
      dequeue();
    else
      walkPosition := walkPosition + 1;
      walkCurrent := next;
    end;
  end;
end;

-- ingress: one beat in flight between its check and its write

ruleset c: Ctx; p: Plane; b: Position do
  rule "ingress beat checked"
    ingress.state = INGRESS_IDLE & open[c] & plane[c][p].state != UNALLOCATED
    & (b = 0 | (pass.valid & pass.ctx = c & pass.plane = p & pass.next = b))
  ==>
  var store: boolean;
  begin
    store := false;
    if !open[c] | plane[c][p].state = UNALLOCATED then
      store := false;
    elsif b = 0 then
      store := true;
      if ingressHold.valid then
        assert plane[ingressHold.ctx][ingressHold.plane].state != RELEASED "idle ingress holds a released plane";
      end;
      ingressHold.valid := true;
      ingressHold.ctx := c;
      ingressHold.plane := p;
      ingress.slot := plane[c][p].chain[0];
      ingress.chain := plane[c][p].chain;
    elsif pass.valid & pass.ctx = c & pass.plane = p & pass.next = b then
      store := true;
    end;

    if store then
      if b = CHAIN - 1 then
        clearPass();
      else
        pass.valid := true;
        pass.ctx := c;
        pass.plane := p;
        pass.next := b + 1;
      end;
      ingress.state := GRANTED;
      ingress.ctx := c;
      ingress.plane := p;
      ingress.beat := b;
    end;
  end;
end;

rule "ingress beat written"
  ingress.state = GRANTED
==>
var s: Slot;
begin
  if ingress.beat = 0 then
    s := ingress.slot;
  else
    s := slot[ingress.slot].link;
  end;
  assert s = ingress.chain[ingress.beat] & !free[s] "ingress wrote outside its chain";
  ingress.slot := s;

  if ingress.beat = CHAIN - 1 | !pass.valid then
    ingress.state := INGRESS_ENDING;
  else
    ingress.state := INGRESS_IDLE;
    undefine ingress.ctx;
    undefine ingress.plane;
    undefine ingress.beat;
  end;
end;

rule "table takes the ingress hold end"
  ingress.state = INGRESS_ENDING
  & (queueRoom() | plane[ingress.ctx][ingress.plane].state != RELEASED
     | exists e: Port do heldBy(egressHold[e], ingress.ctx, ingress.plane) end)
==>
begin
  assert heldBy(ingressHold, ingress.ctx, ingress.plane) "ingress hold end without a hold";
  clearHold(ingressHold);
  if ingress.beat = CHAIN - 1 & plane[ingress.ctx][ingress.plane].state = ALLOCATED then
    plane[ingress.ctx][ingress.plane].state := COMPLETE;
  end;
  resolve(ingress.ctx, ingress.plane);
  undefine ingress;
  ingress.state := INGRESS_IDLE;
end;

-- egress

ruleset e: Port; c: Ctx; p: Plane do
  rule "egress request checked"
    egress[e].state = EGRESS_IDLE & open[c] & plane[c][p].state = COMPLETE
  ==>
  begin
    egressHold[e].valid := true;
    egressHold[e].ctx := c;
    egressHold[e].plane := p;
    egress[e].state := STREAMING;
    egress[e].ctx := c;
    egress[e].plane := p;
    egress[e].position := 0;
    egress[e].slot := plane[c][p].chain[0];
    egress[e].chain := plane[c][p].chain;
  end;
end;

ruleset e: Port do
  rule "egress reads a slot"
    egress[e].state = STREAMING
  ==>
  begin
    alias g: egress[e] do
      assert g.slot = g.chain[g.position] & !free[g.slot] "stream left the chain of its check";
      if g.position = CHAIN - 1 then
        g.state := EGRESS_ENDING;
      else
        g.slot := slot[g.slot].link;
        g.position := g.position + 1;
      end;
    end;
  end;

  rule "table takes an egress hold end"
    egress[e].state = EGRESS_ENDING
    & (queueRoom() | plane[egress[e].ctx][egress[e].plane].state != RELEASED
       | heldBy(ingressHold, egress[e].ctx, egress[e].plane)
       | heldByOtherPort(egress[e].ctx, egress[e].plane, e))
  ==>
  begin
    assert heldBy(egressHold[e], egress[e].ctx, egress[e].plane) "egress hold end without a hold";
    clearHold(egressHold[e]);
    resolve(egress[e].ctx, egress[e].plane);
    undefine egress[e];
    egress[e].state := EGRESS_IDLE;
  end;
end;

-- properties

invariant "no free slot is referenced or held"
  forall s: Slot do free[s] -> !inUse(s) end;

invariant "lower stages leave the reserves above them"
  forall s: Stage do
    s = 0 | lowerUse(s) + reservesFrom(s) <= SLOTS
  end;

invariant "counts equal references when the walk queue is idle"
  quiescent() ->
  forall s: Slot do
    (free[s] = (references(s) = 0)) & (!free[s] -> slot[s].count = references(s))
  end;

invariant "per-stage use matches the slots in use"
  quiescent() ->
  forall t: Stage do
    used[t] = slotsAtStage(t)
  end;

invariant "no leak"
  (quiescent() & forall c: Ctx do !open[c] & forall p: Plane do plane[c][p].state = UNALLOCATED end end
   & forall e: Port do egress[e].state = EGRESS_IDLE end)
  -> forall s: Slot do free[s] end;

invariant "a released plane keeps a holder"
  forall c: Ctx do forall p: Plane do
    plane[c][p].state = RELEASED -> held(c, p)
  end end;

invariant "the command waits only for walks that will complete"
  command.outstanding = command.outgoingCount + notifiedWalks();
