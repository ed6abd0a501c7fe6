-- Reference unit update pipeline, one rule firing per rising edge of clk

const
  CHAIN: 2;
  SLOTS: 4;
  STAGES: 2;
  COUNT_MAX: 2;
  QUEUE_DEPTH: 2;
  STREAMS: 3;

type
  Slot: 0 .. SLOTS - 1;
  SlotTotal: 0 .. SLOTS;
  File: 0 .. 1;
  Row: 0 .. SLOTS / 2 - 1;
  Position: 0 .. CHAIN - 1;
  Stage: 0 .. STAGES - 1;
  Count: 0 .. COUNT_MAX;
  Stream: 0 .. STREAMS - 1;
  Chain: array [Position] of Slot;

  WalkKind: enum { ALLOCATE, INCREMENT, DECREMENT };
  StreamState: enum { STREAM_IDLE, REQUEST, WAIT };

  -- one register-file row
  Entry: record
    count: Count;
    link: Slot;
    stage: Stage;
  end;

  Walk: record
    kind: WalkKind;
    chain: Chain;
    stage: Stage;
    expected: Count;
  end;

  -- requests offered to the walk queue in one cycle
  Request: 0 .. 2 * STAGES + 2 * SLOTS;

var
  -- register files, even slots in file 0 and odd slots in file 1
  memory: array [File] of array [Row] of Entry;
  readData: array [File] of Entry;

  -- update pipeline
  update: record
    valid: boolean;
    walk: Walk;
    slot: Slot;
    position: Position;
  end;
  forward: record
    valid: boolean;
    slot: Slot;
    entry: Entry;
  end;
  engine: record
    active: boolean;
    walk: Walk;
    position: Position;
    next: Slot;
    followRead: boolean;
  end;
  queue: array [0 .. QUEUE_DEPTH - 1] of Walk;
  queueCount: 0 .. QUEUE_DEPTH;

  -- allocator
  free: array [Slot] of boolean;
  used: array [Stage] of SlotTotal;

  -- ingress, egress 0 and egress 1 walking their chains
  stream: array [Stream] of record
    state: StreamState;
    head: Slot;
    position: Position;
    slot: Slot;
  end;

  -- shadow of every live chain, by head slot
  shadow: array [Slot] of record
    live: boolean;
    visible: boolean;
    chain: Chain;
    stage: Stage;
    references: Count;
  end;

function fileOf(s: Slot): File;
begin
  return s % 2;
end;

function rowOf(s: Slot): Row;
begin
  return s / 2;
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

-- request encoding: 0 none, then ALLOCATE lowest-first and highest-first per stage,
-- then INCREMENT and DECREMENT per head slot
function isAllocate(r: Request): boolean;
begin
  return r >= 1 & r <= 2 * STAGES;
end;

function allocateStage(r: Request): Stage;
begin
  return (r - 1) / 2;
end;

function allocateLowFirst(r: Request): boolean;
begin
  return (r - 1) % 2 = 0;
end;

function isIncrement(r: Request): boolean;
begin
  return r > 2 * STAGES & r <= 2 * STAGES + SLOTS;
end;

function isDecrement(r: Request): boolean;
begin
  return r > 2 * STAGES + SLOTS;
end;

function requestHead(r: Request): Slot;
begin
  if isIncrement(r) then
    return r - 2 * STAGES - 1;
  end;
  return r - 2 * STAGES - SLOTS - 1;
end;

function streamOn(h: Slot): boolean;
begin
  return exists i: Stream do stream[i].state != STREAM_IDLE & stream[i].head = h end;
end;

function picks(r: Request): Chain;
var c: Chain;
    n: 0 .. CHAIN;
begin
  n := 0;
  if allocateLowFirst(r) then
    for s := 0 to SLOTS - 1 do
      if free[s] & n < CHAIN then
        c[n] := s;
        n := n + 1;
      end;
    end;
  else
    for s := SLOTS - 1 to 0 by -1 do
      if free[s] & n < CHAIN then
        c[n] := s;
        n := n + 1;
      end;
    end;
  end;
  return c;
end;

-- The command unit offers an EXTEND only when a whole chain is free, a SHARE only of a complete
-- plane below the count limit, and a holder queues the last decrement only after its stream.
function legalRequest(r: Request; starting: 0 .. 7; startHead: Slot): boolean;
var h: Slot;
begin
  if r = 0 then
    return true;
  end;
  if queueCount = QUEUE_DEPTH then
    return false;
  end;
  if isAllocate(r) then
    return freeCount() >= CHAIN;
  end;
  h := requestHead(r);
  if !shadow[h].live then
    return false;
  end;
  if !shadow[h].visible | shadow[h].references = 0 then
    return false;
  end;
  if isIncrement(r) then
    return shadow[h].references < COUNT_MAX;
  end;
  return shadow[h].references > 1 | (!streamOn(h) & !(starting != 0 & startHead = h));
end;

function legalStart(starting: 0 .. 7; startHead: Slot): boolean;
begin
  if starting = 0 then
    return startHead = 0;
  end;
  if CHAIN = 1 then
    return false;
  end;
  if !shadow[startHead].live then
    return false;
  end;
  if !shadow[startHead].visible | shadow[startHead].references = 0 then
    return false;
  end;
  return forall i: Stream do ((starting / (1 << i)) % 2 = 0) | stream[i].state = STREAM_IDLE end;
end;

startstate
begin
  undefine memory;
  undefine readData;
  update.valid := false;
  undefine update.walk;
  undefine update.slot;
  undefine update.position;
  forward.valid := false;
  undefine forward.slot;
  undefine forward.entry;
  engine.active := false;
  undefine engine.walk;
  undefine engine.position;
  undefine engine.next;
  undefine engine.followRead;
  undefine queue;
  queueCount := 0;
  for s: Slot do
    free[s] := true;
    shadow[s].live := false;
    undefine shadow[s].visible;
    undefine shadow[s].chain;
    undefine shadow[s].stage;
    undefine shadow[s].references;
  end;
  for t: Stage do
    used[t] := 0;
  end;
  for i: Stream do
    stream[i].state := STREAM_IDLE;
    undefine stream[i].head;
    undefine stream[i].position;
    undefine stream[i].slot;
  end;
end;

ruleset request: Request; starting: 0 .. 7; startHead: Slot do
  rule "clock edge"
    legalStart(starting, startHead) & legalRequest(request, starting, startHead)
  ==>
  var
    writeValid: boolean;
    writeSlot: Slot;
    writeEntry: Entry;
    base: Entry;
    linkOut: Slot;
    freedStage: Stage;
    freeing: boolean;
    readValid: array [File] of boolean;
    readSlot: array [File] of Slot;
    wins: array [Stream] of boolean;
    address: Slot;
    issued: boolean;
    nextUpdate: Walk;
    nextUpdateValid: boolean;
    nextUpdateSlot: Slot;
    nextUpdatePosition: Position;
    newRead: array [File] of Entry;
    w: Walk;
    c: Chain;
    h: Slot;
  begin
    -- allocator picks from the free map as it stood before this edge
    if isAllocate(request) then
      c := picks(request);
    end;

    -- update of the slot read at the last edge
    writeValid := false;
    freeing := false;
    if update.valid then
      writeSlot := update.slot;
      writeValid := true;
      if update.walk.kind = ALLOCATE then
        writeEntry.count := 1;
        writeEntry.stage := update.walk.stage;
        if update.position < CHAIN - 1 then
          writeEntry.link := update.walk.chain[update.position + 1];
        else
          undefine writeEntry.link;
        end;
      else
        -- The register file returns the old row when it is written on the read edge
        if forward.valid & forward.slot = update.slot then
          base := forward.entry;
        else
          base := readData[fileOf(update.slot)];
        end;
        writeEntry := base;
        if update.walk.kind = INCREMENT then
          assert base.count < COUNT_MAX "count overflow";
          writeEntry.count := base.count + 1;
        else
          assert base.count > 0 "count underflow";
          writeEntry.count := base.count - 1;
          if writeEntry.count = 0 then
            assert base.stage = update.walk.stage "stage field lost";
            freeing := true;
            freedStage := base.stage;
          end;
        end;
        if update.position < CHAIN - 1 then
          linkOut := base.link;
        end;
      end;
      assert writeEntry.count = update.walk.expected "lost or misordered count update";
    end;

    -- stream link reads, ingress first
    for f: File do
      readValid[f] := false;
    end;
    for i: Stream do
      wins[i] := false;
      if stream[i].state = REQUEST & !readValid[fileOf(stream[i].slot)] then
        readValid[fileOf(stream[i].slot)] := true;
        readSlot[fileOf(stream[i].slot)] := stream[i].slot;
        wins[i] := true;
      end;
    end;

    -- walk engine issues the next slot of its walk
    nextUpdateValid := false;
    if engine.active then
      issued := false;
      if engine.walk.kind = ALLOCATE then
        address := engine.walk.chain[engine.position];
        issued := true;
      else
        if engine.followRead then
          assert update.valid "link taken from an empty update stage";
          address := linkOut;
        else
          address := engine.next;
        end;
        assert address = engine.walk.chain[engine.position] "walk left its chain";
        if readValid[fileOf(address)] then
          assert exists i: Stream do wins[i] & fileOf(stream[i].slot) = fileOf(address) end
            "walk stalled with no stream read of its file";
          engine.next := address;
          engine.followRead := false;
        else
          readValid[fileOf(address)] := true;
          readSlot[fileOf(address)] := address;
          issued := true;
        end;
      end;

      if issued then
        nextUpdateValid := true;
        nextUpdate := engine.walk;
        nextUpdateSlot := address;
        nextUpdatePosition := engine.position;
        if engine.position = CHAIN - 1 then
          engine.active := false;
          undefine engine.walk;
          undefine engine.position;
          undefine engine.next;
          undefine engine.followRead;
        else
          engine.position := engine.position + 1;
          engine.followRead := engine.walk.kind != ALLOCATE;
          undefine engine.next;
        end;
      end;
    end;

    -- next walk starts on the edge that issues the last slot of the one before
    if !engine.active & queueCount > 0 then
      engine.active := true;
      engine.walk := queue[0];
      engine.position := 0;
      engine.next := queue[0].chain[0];
      engine.followRead := false;
      for i: 0 .. QUEUE_DEPTH - 2 do
        if i + 1 < queueCount then
          queue[i] := queue[i + 1];
        end;
      end;
      queueCount := queueCount - 1;
      undefine queue[queueCount];
    end;

    -- streams take their link and then request the next one
    for i: Stream do
      alias g: stream[i] do
        if g.state = WAIT then
          assert readData[fileOf(g.slot)].link = shadow[g.head].chain[g.position + 1] "stream read a wrong link";
          g.slot := readData[fileOf(g.slot)].link;
          g.position := g.position + 1;
          if g.position = CHAIN - 1 then
            g.state := STREAM_IDLE;
            undefine g.head;
            undefine g.position;
            undefine g.slot;
          else
            g.state := REQUEST;
          end;
        elsif g.state = REQUEST & wins[i] then
          g.state := WAIT;
        elsif g.state = STREAM_IDLE & (starting / (1 << i)) % 2 = 1 then
          g.state := REQUEST;
          g.head := startHead;
          g.position := 0;
          g.slot := startHead;
        end;
      end;
    end;

    -- register files: reads see the row as it was before this edge
    for f: File do
      if readValid[f] then
        newRead[f] := memory[f][rowOf(readSlot[f])];
      else
        undefine newRead[f];
      end;
    end;
    if writeValid then
      memory[fileOf(writeSlot)][rowOf(writeSlot)] := writeEntry;
      forward.valid := true;
      forward.slot := writeSlot;
      forward.entry := writeEntry;
    else
      forward.valid := false;
      undefine forward.slot;
      undefine forward.entry;
    end;
    readData := newRead;

    -- free map, stage use and the shadow at the write
    if writeValid then
      if update.walk.kind = ALLOCATE & update.position = CHAIN - 1 then
        shadow[update.walk.chain[0]].visible := true;
      end;
      if freeing then
        assert !free[writeSlot] "slot freed twice";
        free[writeSlot] := true;
        used[freedStage] := used[freedStage] - 1;
        undefine memory[fileOf(writeSlot)][rowOf(writeSlot)];
        if update.position = 0 then
          h := update.walk.chain[0];
          assert shadow[h].live & shadow[h].references = 0 & !streamOn(h) "chain freed while referenced or read";
          shadow[h].live := false;
          undefine shadow[h].visible;
          undefine shadow[h].chain;
          undefine shadow[h].stage;
          undefine shadow[h].references;
        end;
      end;
    end;

    if nextUpdateValid then
      update.valid := true;
      update.walk := nextUpdate;
      update.slot := nextUpdateSlot;
      update.position := nextUpdatePosition;
    else
      update.valid := false;
      undefine update.walk;
      undefine update.slot;
      undefine update.position;
    end;

    -- walk queue takes this cycle's request
    if request != 0 then
      if isAllocate(request) then
        for i: Position do
          free[c[i]] := false;
        end;
        w.kind := ALLOCATE;
        w.chain := c;
        w.stage := allocateStage(request);
        w.expected := 1;
        used[w.stage] := used[w.stage] + CHAIN;
        shadow[c[0]].live := true;
        shadow[c[0]].visible := false;
        shadow[c[0]].chain := c;
        shadow[c[0]].stage := w.stage;
        shadow[c[0]].references := 1;
      else
        h := requestHead(request);
        if isIncrement(request) then
          w.kind := INCREMENT;
          shadow[h].references := shadow[h].references + 1;
        else
          w.kind := DECREMENT;
          shadow[h].references := shadow[h].references - 1;
        end;
        w.chain := shadow[h].chain;
        w.stage := shadow[h].stage;
        w.expected := shadow[h].references;
      end;
      assert queueCount < QUEUE_DEPTH "walk queue overflow";
      queue[queueCount] := w;
      queueCount := queueCount + 1;
    end;
  end;
end;

-- properties

function idle(): boolean;
begin
  return !engine.active & !update.valid & queueCount = 0;
end;

function liveOn(s: Slot): boolean;
begin
  return exists h: Slot do shadow[h].live & exists i: Position do shadow[h].chain[i] = s end end;
end;

invariant "free map matches the live chains when the unit is idle"
  idle() -> forall s: Slot do free[s] = !liveOn(s) end;

invariant "counts, links and stages match the shadow when the unit is idle"
  idle() ->
  forall h: Slot do
    shadow[h].live ->
    forall i: Position do
      memory[fileOf(shadow[h].chain[i])][rowOf(shadow[h].chain[i])].count = shadow[h].references
      & memory[fileOf(shadow[h].chain[i])][rowOf(shadow[h].chain[i])].stage = shadow[h].stage
      & (i = CHAIN - 1 | memory[fileOf(shadow[h].chain[i])][rowOf(shadow[h].chain[i])].link = shadow[h].chain[i + 1])
    end
  end;

function usedTotal(): 0 .. SLOTS * STAGES;
var n: 0 .. SLOTS * STAGES;
begin
  n := 0;
  for t: Stage do
    n := n + used[t];
  end;
  return n;
end;

function liveAtStage(t: Stage): SlotTotal;
var n: SlotTotal;
begin
  n := 0;
  for h: Slot do
    if shadow[h].live then
      if shadow[h].stage = t then
        n := n + CHAIN;
      end;
    end;
  end;
  return n;
end;

invariant "stage use covers exactly the slots taken"
  usedTotal() + freeCount() = SLOTS;

invariant "stage use matches the live chains when the unit is idle"
  idle() -> forall t: Stage do used[t] = liveAtStage(t) end;
