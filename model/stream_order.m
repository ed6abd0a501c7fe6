-- Stream order against writes: ingress, spine, one bank and both egress ports, one rule firing
-- per rising edge of clk

const
  BEATS: 2;
  SUB_BANKS: 2;
  DEPTH: 2;
  PORTS: 1;

  -- writes and XORs accepted in a run, over both beats
  OPS: 4;

  -- edges allowed to empty the pipeline, checked when DRAIN_CHECK is 1
  DRAIN: 48;
  DRAIN_CHECK: 0;

  -- 1 keeps a rule of the design, 0 takes it out
  BANK_WAIT: 1;
  EGRESS_WAIT: 1;

  -- 0 makes a read wait for every stored write of its beat, later ones included, as the bank
  -- did before it marked the writes ahead of a read
  BANK_MARKS: 1;

  -- 1 lets the ingress send writes and XORs without end and keeps no data, and a read at the
  -- head of its queue may then wait at most WAIT_LIMIT cycles
  WAIT_CHECK: 0;
  WAIT_LIMIT: 3 * DEPTH - 2;

type
  Beat: 0 .. BEATS - 1;
  Sub: 0 .. SUB_BANKS - 1;
  Version: 0 .. OPS;
  Fill: 0 .. DEPTH;
  Port: 0 .. 1;
  Gap: -16 .. 15;
  Waited: 0 .. WAIT_LIMIT;

  -- acceptance history: 0 no beat, 1 + b beat b
  Arrival: 0 .. BEATS;

  -- ingress input: 0 none, 1 + 2 * b + x beat b, XOR when x is 1
  Input: 0 .. 2 * BEATS;

  -- The version of a beat is the number of writes and XORs of it that have taken effect
  Write: record
    beat: Beat;
    xor: boolean;
    version: Version;
  end;

  Stage: record
    valid: boolean;
    item: Write;
  end;

  Read: record
    beat: Beat;
    older: boolean;
  end;

  ReadStage: record
    valid: boolean;
    read: Read;
  end;

  Pop: record
    valid: boolean;
    beat: Beat;
  end;

  Ingress: record
    ready: boolean;
    capture: Stage;
    queue: array [0 .. 1] of Write;
    queueCount: 0 .. 2;
    check: Stage;
    issue: Stage;
    issueCredit: boolean;
    credit: Fill;
    history: array [0 .. 4] of Arrival;
    accepted: array [Beat] of Version;
    oldBehind: Gap;
  end;

  Spine: record
    write: Stage;
    read: array [Port] of ReadStage;
    egress1Older: boolean;
  end;

  Bank: record
    portWrite: Stage;
    portRead: array [Port] of ReadStage;
    portPop: array [Port] of Pop;
    writeQueue: array [0 .. DEPTH - 1] of Write;
    writeCount: Fill;
    readQueue: array [Port] of array [0 .. DEPTH - 1] of Read;
    readCount: array [Port] of Fill;
    readWaited: array [Port] of boolean;
    aheadKept: array [Port] of array [0 .. DEPTH - 1] of boolean;
    headWait: array [Port] of Waited;
    creditPulse: boolean;
    memory: array [Beat] of Version;
    sramOut: array [Sub] of Version;
    xorRead: record
      valid: boolean;
      beat: Beat;
      forward: boolean;
      operand: Version;
    end;
    writeback: record
      valid: boolean;
      beat: Beat;
      value: Version;
    end;
    returnStage: array [Port] of record
      valid: boolean;
      beat: Beat;
      forward: boolean;
    end;
    fifo: array [Port] of array [0 .. DEPTH - 1] of Beat;
    fifoCount: array [Port] of Fill;
  end;

  Egress: record
    requestReady: boolean;
    capture: boolean;
    busy: boolean;
    lookupWait: boolean;
    lookupDone: boolean;
    targetBehind: Gap;
    settled: boolean;
    startPending: boolean;
    startBeat: Beat;
    streaming: boolean;
    required: array [Beat] of Version;
    issued: 0 .. BEATS;
    credit: Fill;
    popped: 0 .. BEATS;
    pop: Pop;
  end;

  State: record
    ingress: Ingress;
    spine: Spine;
    bank: Bank;
    egress: array [Port] of Egress;
  end;

  -- inputs of one edge
  Inputs: record
    beat: Input;
    request: array [Port] of boolean;
    issue: array [Port] of boolean;
    pop: array [Port] of boolean;
  end;

var
  s: State;

-- Beat b of the model is in sub-bank b % SUB_BANKS at row b / SUB_BANKS, so with one sub-bank
-- the two beats share it at two rows.
function subOf(b: Beat): Sub;
begin
  return b % SUB_BANKS;
end;

procedure clearStage(var t: Stage);
begin
  t.valid := false;
  undefine t.item;
end;

procedure edge(var m: State; x: Inputs);
var
  n: State;

  -- ingress
  accept: boolean;
  sourceValid: boolean;
  source: Write;
  issueFree: boolean;
  checkAdvance: boolean;
  checkLeave: boolean;
  takeSource: boolean;
  issueNow: boolean;
  ingressLookup: boolean;
  queuePop: boolean;
  queuePush: boolean;
  queueCountNext: 0 .. 3;
  retired: 0 .. 1;
  arrivalNow: Arrival;
  incoming: Write;

  -- bank
  writeValid: boolean;
  writeHead: Write;
  readValid: array [Port] of boolean;
  readHead: array [Port] of Read;
  behind: array [Port] of boolean;
  ahead: array [Port] of array [0 .. DEPTH - 1] of boolean;
  fieldsPop: boolean;
  asking: array [Port] of boolean;
  clash: boolean;
  readOneFirst: boolean;
  readGrant: array [Port] of boolean;
  readBusy: array [Sub] of boolean;
  queueFree: boolean;
  writebackFree: boolean;
  writebackHere: boolean;
  sameBeat: boolean;
  xorReady: boolean;
  xorGrant: boolean;
  writeGrant: boolean;
  queueGrant: boolean;
  writebackGrant: boolean;
  forwardNext: array [Port] of boolean;
  old: Version;
  value: Version;

  -- egress
  grant: array [Port] of boolean;
  granted: boolean;
  pending: array [Port] of boolean;
  behindNow: Gap;
  settledNow: boolean;
  startWait: boolean;
  firstIssue: boolean;
  streamIssue: boolean;
  readNow: boolean;
  streamDone: boolean;
  popNow: boolean;
  missing: Version;
begin
  n := m;

  -- Ingress stages
  accept := x.beat != 0 & m.ingress.ready;
  sourceValid := m.ingress.queueCount > 0 | m.ingress.capture.valid;
  if m.ingress.queueCount > 0 then
    source := m.ingress.queue[0];
  elsif m.ingress.capture.valid then
    source := m.ingress.capture.item;
  end;
  issueFree := !m.ingress.issue.valid | m.ingress.issueCredit;
  checkAdvance := !m.ingress.check.valid | issueFree;
  checkLeave := m.ingress.check.valid & checkAdvance;
  takeSource := sourceValid & checkAdvance;
  issueNow := m.ingress.issue.valid & m.ingress.issueCredit;
  ingressLookup := takeSource & source.beat = 0;
  queuePop := takeSource & m.ingress.queueCount > 0;
  queuePush := m.ingress.capture.valid & !(takeSource & m.ingress.queueCount = 0);

  if issueNow then
    assert m.ingress.credit > 0 "write sent without a credit";
  end;

  -- Skid queue
  queueCountNext := m.ingress.queueCount;
  if queuePop then
    n.ingress.queue[0] := m.ingress.queue[1];
    undefine n.ingress.queue[1];
    queueCountNext := queueCountNext - 1;
  end;
  if queuePush then
    assert queueCountNext < 2 "ingress skid queue overflow";
    n.ingress.queue[queueCountNext] := m.ingress.capture.item;
    queueCountNext := queueCountNext + 1;
  end;
  n.ingress.queueCount := queueCountNext;
  n.ingress.ready := queueCountNext + (m.ingress.ready ? 1 : 0) <= 1;

  -- Port register
  arrivalNow := 0;
  if accept then
    incoming.beat := (x.beat - 1) / 2;
    incoming.xor := (x.beat - 1) % 2 = 1;
    if WAIT_CHECK = 0 then
      incoming.version := m.ingress.accepted[incoming.beat] + 1;
      n.ingress.accepted[incoming.beat] := incoming.version;
    else
      incoming.version := 0;
    end;
    arrivalNow := 1 + incoming.beat;
    n.ingress.capture.valid := true;
    n.ingress.capture.item := incoming;
  else
    clearStage(n.ingress.capture);
  end;

  -- Check and issue stages
  if checkAdvance then
    if sourceValid then
      n.ingress.check.valid := true;
      n.ingress.check.item := source;
    else
      clearStage(n.ingress.check);
    end;
  end;
  if checkLeave then
    n.ingress.issue := m.ingress.check;
  elsif issueNow then
    clearStage(n.ingress.issue);
  end;

  -- Write credits, one cycle ahead for the issue stage's bank
  n.ingress.credit := m.ingress.credit + (m.bank.creditPulse ? 1 : 0) - (issueNow ? 1 : 0);
  assert n.ingress.credit <= DEPTH "write credits above the queue depth";
  if n.ingress.issue.valid then
    n.ingress.issueCredit := m.bank.creditPulse | m.ingress.credit > 1
                             | (m.ingress.credit = 1 & !issueNow);
  else
    undefine n.ingress.issueCredit;
  end;

  -- Progress: beats accepted 6 or more cycles ago less beats written. The wait run without the
  -- egress wait needs neither, so they stay at 0 there.
  retired := issueNow ? 1 : 0;
  if WAIT_CHECK = 0 | EGRESS_WAIT = 1 then
    for i := 4 to 1 by -1 do
      n.ingress.history[i] := m.ingress.history[i - 1];
    end;
    n.ingress.history[0] := arrivalNow;
    assert m.ingress.oldBehind + (m.ingress.history[4] != 0 ? 1 : 0) - retired >= -16
      "progress counters leave their window";
    n.ingress.oldBehind := m.ingress.oldBehind + (m.ingress.history[4] != 0 ? 1 : 0) - retired;
  end;

  -- Context lookups, the ingress first, then egress 0, then egress 1
  granted := ingressLookup;
  for p: Port do
    pending[p] := m.egress[p].capture | m.egress[p].lookupWait;
    grant[p] := pending[p] & !granted;
    if pending[p] then
      granted := true;
    end;
  end;

  -- Spine registers
  if issueNow then
    n.spine.write := m.ingress.issue;
  else
    clearStage(n.spine.write);
  end;
  if m.egress[0].capture then
    n.spine.egress1Older := m.egress[1].busy & !m.egress[1].capture;
  elsif m.egress[1].capture then
    n.spine.egress1Older := !m.egress[0].busy;
  end;

  -- Bank port registers
  n.bank.portWrite := m.spine.write;
  n.bank.portRead := m.spine.read;

  -- Request heads
  writeValid := m.bank.writeCount > 0 | m.bank.portWrite.valid;
  if m.bank.writeCount > 0 then
    writeHead := m.bank.writeQueue[0];
  elsif m.bank.portWrite.valid then
    writeHead := m.bank.portWrite.item;
  end;
  for p: Port do
    readValid[p] := m.bank.readCount[p] > 0 | m.bank.portRead[p].valid;
    if m.bank.readCount[p] > 0 then
      readHead[p] := m.bank.readQueue[p][0];
    elsif m.bank.portRead[p].valid then
      readHead[p] := m.bank.portRead[p].read;
    end;
  end;

  -- Writes ahead of a read. In the cycle in which a read heads its queue, the stored writes of
  -- its beat are marked, and the read does not ask for its sub-bank while a marked write is left.
  for p: Port do
    if m.bank.readWaited[p] & BANK_MARKS = 1 then
      ahead[p] := m.bank.aheadKept[p];
    else
      for i: 0 .. DEPTH - 1 do
        ahead[p][i] := false;
        if readValid[p] & i < m.bank.writeCount then
          ahead[p][i] := m.bank.writeQueue[i].beat = readHead[p].beat;
        end;
      end;
    end;
    behind[p] := false;
    if readValid[p] & BANK_WAIT = 1 then
      behind[p] := exists i: 0 .. DEPTH - 1 do ahead[p][i] end;
    end;
    asking[p] := readValid[p] & !behind[p];
  end;

  -- Sub-bank arbiter
  for t: Sub do
    readBusy[t] := false;
  end;
  for p: Port do
    if asking[p] then
      readBusy[subOf(readHead[p].beat)] := true;
    end;
  end;
  clash := asking[0] & asking[1];
  if clash then
    clash := subOf(readHead[0].beat) = subOf(readHead[1].beat);
  end;
  readOneFirst := false;
  if asking[1] then
    readOneFirst := readHead[1].older;
    if asking[0] then
      readOneFirst := readHead[1].older & !readHead[0].older;
    end;
  end;
  readGrant[0] := asking[0] & !(clash & readOneFirst);
  readGrant[1] := asking[1] & !(clash & !readOneFirst);

  queueFree := true;
  writebackHere := false;
  sameBeat := false;
  if writeValid then
    queueFree := !readBusy[subOf(writeHead.beat)];
    if m.bank.writeback.valid then
      writebackHere := subOf(m.bank.writeback.beat) = subOf(writeHead.beat);
      sameBeat := m.bank.writeback.beat = writeHead.beat;
    end;
  end;
  writebackFree := true;
  if m.bank.writeback.valid then
    writebackFree := !readBusy[subOf(m.bank.writeback.beat)];
  end;
  xorReady := writeValid & !m.bank.xorRead.valid & queueFree;
  if xorReady then
    xorReady := writeHead.xor;
  end;
  xorGrant := xorReady & (!m.bank.writeback.valid | sameBeat | (!writebackHere & writebackFree));
  writeGrant := writeValid & queueFree & !m.bank.xorRead.valid & !m.bank.writeback.valid;
  if writeGrant then
    writeGrant := !writeHead.xor;
  end;
  queueGrant := xorGrant | writeGrant;
  writebackGrant := m.bank.writeback.valid & writebackFree & !(xorReady & sameBeat);

  -- Write queue and its credit pulse
  n.bank.writeCount := m.bank.writeCount;
  if queueGrant & m.bank.writeCount > 0 then
    for i: 0 .. DEPTH - 2 do
      n.bank.writeQueue[i] := m.bank.writeQueue[i + 1];
    end;
    undefine n.bank.writeQueue[DEPTH - 1];
    n.bank.writeCount := m.bank.writeCount - 1;
  end;
  if m.bank.portWrite.valid & !(queueGrant & m.bank.writeCount = 0) then
    assert n.bank.writeCount < DEPTH "bank write queue overflow";
    n.bank.writeQueue[n.bank.writeCount] := m.bank.portWrite.item;
    n.bank.writeCount := n.bank.writeCount + 1;
  end;
  n.bank.creditPulse := queueGrant;

  -- Marks move with the entries they belong to
  fieldsPop := queueGrant & m.bank.writeCount > 0;
  for p: Port do
    n.bank.readWaited[p] := readValid[p] & !readGrant[p];
    for i: 0 .. DEPTH - 1 do
      if !n.bank.readWaited[p] then
        undefine n.bank.aheadKept[p][i];
      elsif !fieldsPop then
        n.bank.aheadKept[p][i] := ahead[p][i];
      elsif i < DEPTH - 1 then
        n.bank.aheadKept[p][i] := ahead[p][i + 1];
      else
        n.bank.aheadKept[p][i] := false;
      end;
    end;
  end;

  -- Cycles that the read at the head of each queue has waited
  if WAIT_CHECK = 1 then
    for p: Port do
      if n.bank.readWaited[p] then
        assert m.bank.headWait[p] < WAIT_LIMIT "a read at the head of its queue waits too long";
        n.bank.headWait[p] := m.bank.headWait[p] + 1;
      else
        n.bank.headWait[p] := 0;
      end;
    end;
  end;

  -- Read queues
  for p: Port do
    n.bank.readCount[p] := m.bank.readCount[p];
    if readGrant[p] & m.bank.readCount[p] > 0 then
      for i: 0 .. DEPTH - 2 do
        n.bank.readQueue[p][i] := m.bank.readQueue[p][i + 1];
      end;
      undefine n.bank.readQueue[p][DEPTH - 1];
      n.bank.readCount[p] := m.bank.readCount[p] - 1;
    end;
    if m.bank.portRead[p].valid & !(readGrant[p] & m.bank.readCount[p] = 0) then
      assert n.bank.readCount[p] < DEPTH "bank read queue overflow";
      n.bank.readQueue[p][n.bank.readCount[p]] := m.bank.portRead[p].read;
      n.bank.readCount[p] := n.bank.readCount[p] + 1;
    end;
  end;

  -- Return forwarding from the XOR read stage, or else from a pending write-back
  for p: Port do
    forwardNext[p] := false;
    if readGrant[p] then
      if m.bank.xorRead.valid then
        forwardNext[p] := m.bank.xorRead.beat = readHead[p].beat;
      elsif m.bank.writeback.valid then
        forwardNext[p] := m.bank.writeback.beat = readHead[p].beat;
      end;
    end;
  end;

  -- SRAM reads see the rows as they were before this edge
  for t: Sub do
    undefine n.bank.sramOut[t];
  end;
  for p: Port do
    if readGrant[p] then
      n.bank.sramOut[subOf(readHead[p].beat)] := m.bank.memory[readHead[p].beat];
    end;
  end;
  if xorGrant then
    n.bank.sramOut[subOf(writeHead.beat)] := m.bank.memory[writeHead.beat];
  end;

  -- SRAM writes
  if writeGrant & WAIT_CHECK = 0 then
    assert writeHead.version > m.bank.memory[writeHead.beat] "writes of one beat out of order";
  end;
  if writeGrant then
    n.bank.memory[writeHead.beat] := writeHead.version;
  end;
  if writebackGrant & WAIT_CHECK = 0 then
    assert m.bank.writeback.value > m.bank.memory[m.bank.writeback.beat] "writes of one beat out of order";
  end;
  if writebackGrant then
    n.bank.memory[m.bank.writeback.beat] := m.bank.writeback.value;
  end;

  -- XOR read stage and write-back register
  if m.bank.xorRead.valid & m.bank.writeback.valid & !writebackGrant then
    assert m.bank.xorRead.forward & m.bank.writeback.beat = m.bank.xorRead.beat "XOR write-back lost";
  end;
  if xorGrant then
    n.bank.xorRead.valid := true;
    n.bank.xorRead.beat := writeHead.beat;
    n.bank.xorRead.forward := sameBeat;
    n.bank.xorRead.operand := writeHead.version;
  else
    n.bank.xorRead.valid := false;
    undefine n.bank.xorRead.beat;
    undefine n.bank.xorRead.forward;
    undefine n.bank.xorRead.operand;
  end;
  n.bank.writeback.valid := m.bank.xorRead.valid | (m.bank.writeback.valid & !writebackGrant);
  if m.bank.xorRead.valid then
    if m.bank.xorRead.forward then
      old := m.bank.writeback.value;
    else
      old := m.bank.sramOut[subOf(m.bank.xorRead.beat)];
    end;
    if WAIT_CHECK = 0 then
      assert old + 1 = m.bank.xorRead.operand "XOR read a stale beat";
    end;
    n.bank.writeback.beat := m.bank.xorRead.beat;
    n.bank.writeback.value := m.bank.xorRead.operand;
  end;

  -- Return stages and FIFOs
  for p: Port do
    n.bank.fifoCount[p] := m.bank.fifoCount[p];
    if m.bank.portPop[p].valid then
      assert m.bank.fifoCount[p] > 0 "return FIFO pop while empty";
      assert m.bank.fifo[p][0] = m.bank.portPop[p].beat "return out of beat order";
      for i: 0 .. DEPTH - 2 do
        if i + 1 < m.bank.fifoCount[p] then
          n.bank.fifo[p][i] := m.bank.fifo[p][i + 1];
        else
          undefine n.bank.fifo[p][i];
        end;
      end;
      undefine n.bank.fifo[p][DEPTH - 1];
      n.bank.fifoCount[p] := m.bank.fifoCount[p] - 1;
    end;
    if m.bank.returnStage[p].valid then
      if m.bank.returnStage[p].forward then
        value := m.bank.writeback.value;
      else
        value := m.bank.sramOut[subOf(m.bank.returnStage[p].beat)];
      end;
      if WAIT_CHECK = 0 then
        assert value >= m.egress[p].required[m.bank.returnStage[p].beat]
          "stream misses a write accepted 5 or more cycles before its request";
      end;
      assert n.bank.fifoCount[p] < DEPTH "return FIFO overflow";
      n.bank.fifo[p][n.bank.fifoCount[p]] := m.bank.returnStage[p].beat;
      n.bank.fifoCount[p] := n.bank.fifoCount[p] + 1;
    end;
    if readGrant[p] then
      n.bank.returnStage[p].valid := true;
      n.bank.returnStage[p].beat := readHead[p].beat;
      n.bank.returnStage[p].forward := forwardNext[p];
    else
      n.bank.returnStage[p].valid := false;
      undefine n.bank.returnStage[p].beat;
      undefine n.bank.returnStage[p].forward;
    end;
  end;

  -- Egress ports
  for p: Port do
    alias e: m.egress[p]; f: n.egress[p] do

      -- Request and lookup
      f.requestReady := !(x.request[p] & e.requestReady) & !e.capture & !e.busy;
      f.capture := x.request[p] & e.requestReady;
      if f.capture & WAIT_CHECK = 0 then
        for b: Beat do
          missing := 0;
          for i: 0 .. 3 do
            if m.ingress.history[i] = 1 + b then
              missing := missing + 1;
            end;
          end;
          f.required[b] := m.ingress.accepted[b] - missing;
        end;
      end;
      f.lookupWait := pending[p] & !grant[p];
      f.lookupDone := grant[p];

      -- The first read waits until the ingress has no beat left that was accepted 5 or more
      -- cycles before the request. The flag is a register, so it lags the counts by one edge.
      settledNow := true;
      if EGRESS_WAIT = 1 & (e.lookupDone | e.startPending) then
        settledNow := e.settled;
      end;
      startWait := e.lookupDone & !settledNow;
      firstIssue := (e.lookupDone | e.startPending) & settledNow;
      f.startPending := startWait | (e.startPending & !firstIssue);
      if e.lookupDone then
        f.startBeat := 0;
      end;

      -- The answer ends when the decoder takes the last beat after its pop
      streamDone := false;
      if e.streaming then
        streamDone := e.popped = BEATS & !e.pop.valid & x.pop[p];
      end;
      if e.capture then
        f.busy := true;
      elsif streamDone then
        f.busy := false;
      end;
      if firstIssue then
        f.streaming := true;
      elsif streamDone then
        f.streaming := false;
      end;

      -- Reads in beat order. Beat 0 goes at the lookup's result or when the ingress has caught
      -- up, the others when the credits allow.
      streamIssue := false;
      if e.streaming then
        streamIssue := e.issued < BEATS & e.credit > 0 & x.issue[p];
      end;
      readNow := firstIssue | streamIssue;
      if firstIssue then
        assert e.credit = DEPTH "egress stream starts with read credits out";
      end;
      if readNow then
        assert e.credit > 0 "read sent without a credit";
        n.spine.read[p].valid := true;
        if firstIssue & e.startPending then
          n.spine.read[p].read.beat := e.startBeat;
        elsif firstIssue then
          n.spine.read[p].read.beat := 0;
        else
          n.spine.read[p].read.beat := e.issued;
        end;
        n.spine.read[p].read.older := (p = 1) = m.spine.egress1Older;
      else
        n.spine.read[p].valid := false;
        undefine n.spine.read[p].read;
      end;
      if firstIssue then
        f.issued := 1;
      elsif streamIssue then
        f.issued := e.issued + 1;
      end;
      f.credit := e.credit - (readNow ? 1 : 0) + (e.pop.valid ? 1 : 0);
      assert f.credit <= DEPTH "read credits above the queue depth";

      -- Pops in beat order, never while an earlier pop of the port is still on its way
      popNow := false;
      if e.streaming then
        popNow := e.popped < BEATS & m.bank.fifoCount[p] > 0 & !e.pop.valid
                  & !m.bank.portPop[p].valid & x.pop[p];
      end;
      if popNow then
        f.pop.valid := true;
        f.pop.beat := e.popped;
        f.popped := e.popped + 1;
      else
        f.pop.valid := false;
        undefine f.pop.beat;
      end;
      if e.capture then
        f.popped := 0;
      end;
      n.bank.portPop[p] := e.pop;

      -- Progress of the ingress against the request, kept until the first read
      if EGRESS_WAIT = 1 & f.busy & !f.streaming then
        if e.capture then
          behindNow := m.ingress.oldBehind;
        else
          behindNow := e.targetBehind;
        end;
        assert behindNow - retired >= -16 "egress progress difference leaves its window";
        f.targetBehind := behindNow - retired;
        f.settled := behindNow <= 0;
      else
        undefine f.targetBehind;
        undefine f.settled;
      end;
      if !f.startPending then
        undefine f.startBeat;
      end;

      -- An idle port keeps no stream state
      if !f.busy & !f.capture then
        undefine f.required;
        undefine f.issued;
        undefine f.popped;
      end;
    end;
  end;

  -- The write-back register keeps its beat for a read or XOR that forwards it
  if !n.bank.writeback.valid & !(n.bank.xorRead.valid & n.bank.xorRead.forward = true)
     & !(n.bank.returnStage[0].valid & n.bank.returnStage[0].forward = true)
     & !(n.bank.returnStage[1].valid & n.bank.returnStage[1].forward = true) then
    undefine n.bank.writeback.beat;
    undefine n.bank.writeback.value;
  end;

  m := n;
end;

function idle(m: State): boolean;
begin
  return !m.ingress.capture.valid & m.ingress.queueCount = 0 & !m.ingress.check.valid
         & !m.ingress.issue.valid & m.ingress.credit = DEPTH
         & !m.spine.write.valid & !m.spine.read[0].valid & !m.spine.read[1].valid
         & !m.bank.portWrite.valid & m.bank.writeCount = 0 & !m.bank.creditPulse
         & !m.bank.xorRead.valid & !m.bank.writeback.valid
         & forall p: Port do
             !m.bank.portRead[p].valid & m.bank.readCount[p] = 0 & !m.bank.portPop[p].valid
             & !m.bank.returnStage[p].valid & m.bank.fifoCount[p] = 0
             & !m.egress[p].capture & !m.egress[p].busy & m.egress[p].credit = DEPTH
             & !m.egress[p].pop.valid
           end;
end;

-- With no new beat or request, ready decoders and prompt banks elsewhere, the pipeline must
-- empty, and then every accepted write and XOR has taken effect.
function drains(): boolean;
var
  m: State;
  x: Inputs;
begin
  m := s;
  x.beat := 0;
  for p: Port do
    x.request[p] := false;
    x.issue[p] := true;
    x.pop[p] := true;
  end;
  for k := 1 to DRAIN do
    if !idle(m) then
      edge(m, x);
    end;
  end;
  return idle(m) & forall b: Beat do m.bank.memory[b] = m.ingress.accepted[b] end;
end;

startstate
begin
  undefine s;

  s.ingress.ready := true;
  s.ingress.capture.valid := false;
  s.ingress.queueCount := 0;
  s.ingress.check.valid := false;
  s.ingress.issue.valid := false;
  s.ingress.credit := DEPTH;
  for i: 0 .. 4 do
    s.ingress.history[i] := 0;
  end;
  for b: Beat do
    s.ingress.accepted[b] := 0;
    s.bank.memory[b] := 0;
  end;
  s.ingress.oldBehind := 0;

  s.spine.write.valid := false;
  s.spine.egress1Older := false;

  s.bank.portWrite.valid := false;
  s.bank.writeCount := 0;
  s.bank.creditPulse := false;
  s.bank.xorRead.valid := false;
  s.bank.writeback.valid := false;

  for p: Port do
    s.spine.read[p].valid := false;
    s.bank.portRead[p].valid := false;
    s.bank.portPop[p].valid := false;
    s.bank.readCount[p] := 0;
    s.bank.readWaited[p] := false;
    if WAIT_CHECK = 1 then
      s.bank.headWait[p] := 0;
    end;
    s.bank.returnStage[p].valid := false;
    s.bank.fifoCount[p] := 0;

    s.egress[p].requestReady := true;
    s.egress[p].capture := false;
    s.egress[p].busy := false;
    s.egress[p].lookupWait := false;
    s.egress[p].lookupDone := false;
    s.egress[p].startPending := false;
    s.egress[p].streaming := false;
    s.egress[p].credit := DEPTH;
    s.egress[p].pop.valid := false;
  end;
end;

function acceptedTotal(): 0 .. OPS * BEATS;
var total: 0 .. OPS * BEATS;
begin
  total := 0;
  for b: Beat do
    total := total + s.ingress.accepted[b];
  end;
  return total;
end;

-- Inputs that cannot change the next state are offered only in one form
ruleset beat: Input;
        request0: boolean; request1: boolean;
        issue0: boolean; issue1: boolean;
        pop0: boolean; pop1: boolean do
  rule "clock edge"
    (beat = 0 | (s.ingress.ready & (WAIT_CHECK = 1 | acceptedTotal() < OPS)))
    & (!request0 | s.egress[0].requestReady) & (!request1 | (PORTS = 2 & s.egress[1].requestReady))
    & (issue0 | s.egress[0].streaming) & (issue1 | s.egress[1].streaming)
    & (pop0 | s.egress[0].streaming) & (pop1 | s.egress[1].streaming)
  ==>
  var x: Inputs;
  begin
    x.beat := beat;
    x.request[0] := request0;
    x.request[1] := request1;
    x.issue[0] := issue0;
    x.issue[1] := issue1;
    x.pop[0] := pop0;
    x.pop[1] := pop1;
    edge(s, x);
  end;
end;

-- properties

invariant "the pipeline drains and every write takes effect"
  DRAIN_CHECK = 0 | drains();
