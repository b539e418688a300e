-- Lookup and fill pipeline

const
  RequestCount: 3;
  KeyCount: 2;
  RowCount: 2;
  MissCount: 2;
  ReplayDepth: 2;
  CandidateCount: 1;
  EntryCount: 3;
  WaiterCount: 2;

  -- Scaled down from 8 so that a deferred fill is reachable with three requests
  FillDeferral: 2;
  HoldCycles: 2;
  DrainCycles: 48;
  NoArrival: KeyCount*RowCount;

  -- Design choices that the model can turn off to show the hazard each one covers
  StageThreeRecheck: true;
  ReplayAtTagWrite: true;
  StrobeClosesEntry: true;
  TagAfterRows: true;
  HoldForReplays: true;

type
  RequestId: 0..RequestCount-1;
  Key: 0..KeyCount-1;
  Row: 0..RowCount-1;
  MissId: 0..MissCount-1;
  ReplayIndex: 0..ReplayDepth-1;
  ReplayFill: 0..ReplayDepth;
  CandidateIndex: 0..CandidateCount-1;
  CandidateFill: 0..CandidateCount;
  EntryIndex: 0..EntryCount-1;
  EntryFill: 0..EntryCount;
  WaiterIndex: 0..WaiterCount-1;
  WaiterFill: 0..WaiterCount;
  FillAge: 0..FillDeferral;
  HoldCount: 0..HoldCycles;
  MissFill: 0..MissCount;
  Arrival: 0..NoArrival;

  -- KeyCount marks a row never written
  RowContent: 0..KeyCount;

  Outcome: enum { OutcomeHit, OutcomeOwned, OutcomeMiss };
  MissState: enum { Free, Waiting, Sent, Filling, Holding, Bound };
  FillStep: enum { FillIdle, FillInvalidate, FillRow0, FillRow1, FillTag };
  Grant: enum { GrantNone, GrantFill, GrantMain, GrantProbe };
  Source: enum { SourceNone, SourceReread, SourceReplay, SourceIntake };

  Request: record
    busy: boolean;
    key: Key;
    row: Row;
  end;

  StageOne: record
    valid: boolean;
    id: RequestId;
    bound: boolean;
    miss: MissId;
    read: boolean;
    tagValid: boolean;
    tagKey: Key;
    content: RowContent;
  end;

  StageTwo: record
    valid: boolean;
    id: RequestId;
    outcome: Outcome;
    miss: MissId;
  end;

  -- kept is defined in Bound only: the register's own fill wrote the line
  MissRegister: record
    state: MissState;
    key: Key;
    hold: HoldCount;
    kept: boolean;
  end;

  ReplayEntry: record
    id: RequestId;
    bound: boolean;
    miss: MissId;
  end;

  Probe: record
    valid: boolean;
    key: Key;
    hit: boolean;
  end;

  Entry: record
    key: Key;
    started: boolean;
    count: WaiterFill;
    waiters: array[WaiterIndex] of RequestId;
  end;

var
  requests: array[RequestId] of Request;

  intakeValid: boolean;
  intake: RequestId;
  stageOne: StageOne;
  stageTwo: StageTwo;

  tagValid: boolean;
  tagKey: Key;
  rows: array[Row] of RowContent;

  misses: array[MissId] of MissRegister;
  replay: array[ReplayIndex] of ReplayEntry;
  replayCount: ReplayFill;

  candidates: array[CandidateIndex] of Key;
  candidateCount: CandidateFill;
  probe: Probe;

  homeQueue: array[MissId] of MissId;
  homeCount: MissFill;

  fillStep: FillStep;
  fillMiss: MissId;
  fillAge: FillAge;

  dispatchValid: boolean;
  dispatchId: RequestId;
  captureValid: boolean;
  captureId: RequestId;
  commandReady: boolean;
  entries: array[EntryIndex] of Entry;
  entryCount: EntryFill;
  latched: array[WaiterIndex] of RequestId;
  latchedCount: WaiterFill;
  latchedNext: WaiterFill;

-- Helpers

function FreeMiss(): boolean;
begin
  return exists m: MissId do misses[m].state = Free endexists;
end;

function Eligible(): boolean;
begin
  if replayCount = 0 then
    return false;
  end;
  if replay[0].bound then
    return misses[replay[0].miss].state = Free
           | (ReplayAtTagWrite & (misses[replay[0].miss].state = Holding | misses[replay[0].miss].state = Bound));
  end;
  return FreeMiss() | exists m: MissId do misses[m].state = Bound endexists;
end;

-- Replays bound to a register, queued, in stage 1 or about to be pushed by stage 3
function Bindings(m: MissId): boolean;
begin
  return (exists i: ReplayIndex do i < replayCount & replay[i].bound & replay[i].miss = m endexists)
         | (stageOne.valid & stageOne.bound & stageOne.miss = m)
         | (stageTwo.valid & stageTwo.outcome = OutcomeOwned & stageTwo.miss = m);
end;

-- A register holding after its fill, or held for replays with its line written
function Keeps(m: MissId): boolean;
begin
  return misses[m].state = Holding | (misses[m].state = Bound & misses[m].kept);
end;

function StageCount(): 0..3;
var count: 0..3;
begin
  count := 0;
  if intakeValid then count := count + 1; end;
  if stageOne.valid then count := count + 1; end;
  if stageTwo.valid then count := count + 1; end;
  return count;
end;

procedure ClearStageOne();
begin
  stageOne.valid := false;
  undefine stageOne.id;
  stageOne.bound := false;
  undefine stageOne.miss;
  stageOne.read := false;
  undefine stageOne.tagValid;
  undefine stageOne.tagKey;
  undefine stageOne.content;
end;

procedure ClearStageTwo();
begin
  stageTwo.valid := false;
  undefine stageTwo.id;
  undefine stageTwo.outcome;
  undefine stageTwo.miss;
end;

procedure ReleaseMiss(m: MissId);
begin
  misses[m].state := Free;
  undefine misses[m].key;
  undefine misses[m].hold;
  undefine misses[m].kept;
end;

-- Free a completed register, or keep it for the replays bound to it
procedure CompleteMiss(m: MissId; kept: boolean);
begin
  if HoldForReplays & Bindings(m) then
    misses[m].state := Bound;
    undefine misses[m].hold;
    misses[m].kept := kept;
  else
    ReleaseMiss(m);
  end;
end;

procedure Allocate(m: MissId; key: Key);
begin
  misses[m].state := Waiting;
  misses[m].key := key;
end;

procedure PushReplay(id: RequestId; bound: boolean; m: MissId);
begin
  assert replayCount < ReplayDepth "replay queue overflow";
  replay[replayCount].id := id;
  replay[replayCount].bound := bound;
  if bound then
    replay[replayCount].miss := m;
  else
    undefine replay[replayCount].miss;
  end;
  replayCount := replayCount + 1;
end;

procedure PopReplay();
begin
  for i: ReplayIndex do
    if i + 1 < replayCount then
      replay[i] := replay[i + 1];
    end;
  end;
  replayCount := replayCount - 1;
  undefine replay[replayCount];
end;

procedure QueueCandidate(key: Key);
begin
  if candidateCount < CandidateCount then
    candidates[candidateCount] := key;
    candidateCount := candidateCount + 1;
  end;
end;

procedure PopCandidate();
begin
  for i: CandidateIndex do
    if i + 1 < candidateCount then
      candidates[i] := candidates[i + 1];
    end;
  end;
  candidateCount := candidateCount - 1;
  undefine candidates[candidateCount];
end;

procedure Answer(id: RequestId);
begin
  assert requests[id].busy "request answered twice";
  requests[id].busy := false;
  undefine requests[id].key;
  undefine requests[id].row;
end;

-- The successor of the last modelled line wraps to the first
function NextLine(key: Key): Key;
begin
  return (key + 1) % KeyCount;
end;

function Owner(key: Key; view: array[MissId] of MissRegister): MissFill;
begin
  for m: MissId do
    if view[m].state != Free & view[m].state != Bound & view[m].key = key then
      return m;
    end;
  end;
  return MissCount;
end;

function FirstFree(): MissFill;
begin
  for m: MissId do
    if misses[m].state = Free then
      return m;
    end;
  end;
  return MissCount;
end;

-- One core_clk cycle

procedure Cycle(arrival: Arrival; lineReturns: boolean; blockReady: boolean;
                partitionBusy: boolean);
var before: array[MissId] of MissRegister;
var strobe: boolean;
var dispatchTaken: boolean;
var stageTwoMoves: boolean;
var stageOneMoves: boolean;
var source: Source;
var grant: Grant;
var fillWants: boolean;
var owner: MissFill;
var free: MissFill;
var newId: RequestId;
var key: Key;
var hit: boolean;
var outcome: Outcome;
var target: EntryFill;
var accept: boolean;
begin
  before := misses;

  -- Decide stalls and the bank grant from the registered state
  dispatchTaken := dispatchValid & commandReady;
  stageTwoMoves := stageTwo.valid
                   & (stageTwo.outcome != OutcomeHit | !dispatchValid | dispatchTaken);
  stageOneMoves := stageOne.valid & stageOne.read & (!stageTwo.valid | stageTwoMoves);

  source := SourceNone;
  if stageOne.valid & !stageOne.read then
    if !stageTwo.valid | stageTwoMoves then
      source := SourceReread;
    end;
  elsif !stageOne.valid | stageOneMoves then
    if Eligible() then
      source := SourceReplay;
    elsif intakeValid then
      source := SourceIntake;
    end;
  end;

  fillWants := fillStep != FillIdle;
  if fillWants & fillAge = FillDeferral then
    grant := GrantFill;
  elsif source != SourceNone then
    grant := GrantMain;
  elsif fillWants then
    grant := GrantFill;
  elsif candidateCount > 0 & !probe.valid then
    grant := GrantProbe;
  else
    grant := GrantNone;
  end;

  -- Count credits before any stage moves
  accept := arrival != NoArrival
            & exists id: RequestId do !requests[id].busy endexists
            & ReplayDepth - replayCount > StageCount()
            & (!intakeValid | (source = SourceIntake & grant = GrantMain));

  -- Latch the oldest entry's waiters on the start strobe
  strobe := latchedCount = 0 & entryCount > 0 & !entries[0].started & blockReady;
  if strobe then
    entries[0].started := true;
    latched := entries[0].waiters;
    latchedCount := entries[0].count;
    latchedNext := 0;
  end;

  -- Expand and answer one latched waiter a cycle
  if latchedCount > 0 & !strobe then
    Answer(latched[latchedNext]);
    latchedNext := latchedNext + 1;
    if latchedNext = latchedCount then
      assert entries[0].count = latchedCount "waiter joined after the start strobe";
      for e: EntryIndex do
        if e + 1 < entryCount then
          entries[e] := entries[e + 1];
        end;
      end;
      entryCount := entryCount - 1;
      undefine entries[entryCount];
      latchedCount := 0;
      latchedNext := 0;
      undefine latched;
    end;
  end;

  -- Match or allocate the captured command
  if captureValid then
    target := EntryCount;
    for e: EntryIndex do
      if e < entryCount & target = EntryCount
         & entries[e].key = requests[captureId].key
         & entries[e].count < WaiterCount
         & !(entries[e].started & !(strobe & e = 0 & !StrobeClosesEntry)) then
        target := e;
      end;
    end;
    if target = EntryCount then
      assert entryCount < EntryCount "scoreboard overflow";
      target := entryCount;
      entries[target].key := requests[captureId].key;
      entries[target].started := false;
      entries[target].count := 0;
      entryCount := entryCount + 1;
    end;
    entries[target].waiters[entries[target].count] := captureId;
    entries[target].count := entries[target].count + 1;
    captureValid := false;
    undefine captureId;
  end;

  -- Pass the data command to the partition
  if dispatchTaken then
    captureValid := true;
    captureId := dispatchId;
    dispatchValid := false;
    undefine dispatchId;
  end;
  commandReady := EntryCount - entryCount >= 2 & !partitionBusy;

  -- Register the stage 3 outcome
  if stageTwoMoves then
    switch stageTwo.outcome
    case OutcomeHit:
      dispatchValid := true;
      dispatchId := stageTwo.id;

    case OutcomeOwned:
      PushReplay(stageTwo.id, true, stageTwo.miss);

    case OutcomeMiss:
      key := requests[stageTwo.id].key;
      owner := MissCount;
      if StageThreeRecheck then
        owner := Owner(key, misses);
      end;
      free := FirstFree();
      if owner != MissCount then
        PushReplay(stageTwo.id, true, owner);
      elsif free != MissCount then
        Allocate(free, key);
        PushReplay(stageTwo.id, true, free);
      else
        PushReplay(stageTwo.id, false, 0);
      end;
    end;
    ClearStageTwo();
  end;

  -- Compare the probed line and allocate for it
  if probe.valid then
    if StageThreeRecheck then
      owner := Owner(probe.key, misses);
    else
      owner := Owner(probe.key, before);
    end;
    free := FirstFree();
    if !probe.hit & owner = MissCount & free != MissCount then
      Allocate(free, probe.key);
    end;
    probe.valid := false;
    undefine probe.key;
    undefine probe.hit;
  end;

  -- Compare tags and miss registers in stage 2
  if stageOneMoves then
    key := requests[stageOne.id].key;
    hit := stageOne.tagValid & stageOne.tagKey = key;
    owner := Owner(key, before);
    if hit then
      assert stageOne.content = key "hit returned rows of another line";
      outcome := OutcomeHit;
    elsif owner != MissCount then
      outcome := OutcomeOwned;
    else
      outcome := OutcomeMiss;
    end;
    stageTwo.valid := true;
    stageTwo.id := stageOne.id;
    stageTwo.outcome := outcome;
    if outcome = OutcomeOwned then
      stageTwo.miss := owner;
    end;
    if !hit | requests[stageOne.id].row = 0 then
      QueueCandidate(NextLine(key));
    end;
    ClearStageOne();
  elsif stageOne.valid & stageOne.read then
    stageOne.read := false;
    undefine stageOne.tagValid;
    undefine stageOne.tagKey;
    undefine stageOne.content;
  end;

  -- Read the bank for the main operation
  if grant = GrantMain then
    switch source
    case SourceReplay:
      stageOne.id := replay[0].id;
      stageOne.bound := replay[0].bound;
      if replay[0].bound then
        stageOne.miss := replay[0].miss;
      end;
      PopReplay();
    case SourceIntake:
      stageOne.id := intake;
      intakeValid := false;
      undefine intake;
    case SourceReread:
    end;
    stageOne.valid := true;
    stageOne.read := true;
    stageOne.tagValid := tagValid;
    if tagValid then
      stageOne.tagKey := tagKey;
    end;
    stageOne.content := rows[requests[stageOne.id].row];
  end;

  -- Count down the hold after each tag write, then keep the register while
  -- replays are bound to it
  for m: MissId do
    if misses[m].state = Holding then
      if misses[m].hold <= 1 then
        CompleteMiss(m, true);
      else
        misses[m].hold := misses[m].hold - 1;
      end;
    elsif misses[m].state = Bound & !Bindings(m) then
      ReleaseMiss(m);
    end;
  end;

  -- Write one step of the fill
  if grant = GrantFill then
    assert misses[fillMiss].state = Filling "fill write for a register not filling";
    key := misses[fillMiss].key;
    switch fillStep
    case FillInvalidate:
      tagValid := false;
      undefine tagKey;
      if TagAfterRows then
        fillStep := FillRow0;
      else
        fillStep := FillTag;
      end;
    case FillRow0:
      rows[0] := key;
      fillStep := FillRow1;
    case FillRow1:
      rows[1] := key;
      if TagAfterRows then
        fillStep := FillTag;
      else
        fillStep := FillIdle;
      end;
    case FillTag:
      tagValid := true;
      tagKey := key;
      if TagAfterRows then
        fillStep := FillIdle;
      else
        fillStep := FillRow0;
      end;
    end;
    if fillStep = FillIdle then
      if HoldCycles = 0 then
        CompleteMiss(fillMiss, true);
      else
        misses[fillMiss].state := Holding;
        misses[fillMiss].hold := HoldCycles;
      end;
      undefine fillMiss;
      undefine fillAge;
    else
      fillAge := 0;
    end;
  elsif fillWants then
    if fillAge < FillDeferral then
      fillAge := fillAge + 1;
    end;
  end;

  -- Read the tag set for a prefetch candidate
  if grant = GrantProbe then
    probe.valid := true;
    probe.key := candidates[0];
    probe.hit := tagValid & tagKey = candidates[0];
    PopCandidate();
  end;

  -- Take a returned metadata line into the fill path
  -- With the only way kept for replays the fill ends as a failed read would.
  if lineReturns & homeCount > 0 & !fillWants then
    assert misses[homeQueue[0]].state = Sent "line return for a register without a read";
    if HoldForReplays & exists m: MissId do Keeps(m) endexists then
      CompleteMiss(homeQueue[0], false);
    else
      fillMiss := homeQueue[0];
      misses[fillMiss].state := Filling;
      fillStep := FillInvalidate;
      fillAge := 0;
    end;
    for i: MissId do
      if i + 1 < homeCount then
        homeQueue[i] := homeQueue[i + 1];
      end;
    end;
    homeCount := homeCount - 1;
    undefine homeQueue[homeCount];
  end;

  -- Send one metadata read a cycle to the home partition
  free := MissCount;
  for m: MissId do
    if free = MissCount & before[m].state = Waiting & misses[m].state = Waiting then
      free := m;
    end;
  end;
  if free != MissCount then
    misses[free].state := Sent;
    homeQueue[homeCount] := free;
    homeCount := homeCount + 1;
  end;

  -- Accept a host request into stage 0
  if accept then
    newId := 0;
    for id: RequestId do
      if requests[id].busy & newId = id & id < RequestCount - 1 then
        newId := id + 1;
      end;
    end;
    assert !requests[newId].busy "no free request identifier";
    requests[newId].busy := true;
    requests[newId].key := arrival / RowCount;
    requests[newId].row := arrival % RowCount;
    intakeValid := true;
    intake := newId;
  end;
end;

function Quiet(): boolean;
begin
  return forall id: RequestId do !requests[id].busy endforall
         & forall m: MissId do misses[m].state = Free endforall;
end;

-- Run idle cycles with every line returned and every block ready, then restore the state
procedure CheckDrain();
var savedRequests: array[RequestId] of Request;
var savedIntakeValid: boolean;
var savedIntake: RequestId;
var savedStageOne: StageOne;
var savedStageTwo: StageTwo;
var savedTagValid: boolean;
var savedTagKey: Key;
var savedRows: array[Row] of RowContent;
var savedMisses: array[MissId] of MissRegister;
var savedReplay: array[ReplayIndex] of ReplayEntry;
var savedReplayCount: ReplayFill;
var savedCandidates: array[CandidateIndex] of Key;
var savedCandidateCount: CandidateFill;
var savedProbe: Probe;
var savedHomeQueue: array[MissId] of MissId;
var savedHomeCount: MissFill;
var savedFillStep: FillStep;
var savedFillMiss: MissId;
var savedFillAge: FillAge;
var savedDispatchValid: boolean;
var savedDispatchId: RequestId;
var savedCaptureValid: boolean;
var savedCaptureId: RequestId;
var savedCommandReady: boolean;
var savedEntries: array[EntryIndex] of Entry;
var savedEntryCount: EntryFill;
var savedLatched: array[WaiterIndex] of RequestId;
var savedLatchedCount: WaiterFill;
var savedLatchedNext: WaiterFill;
begin
  -- Copy the state, keeping undefined scalars undefined
  savedRequests := requests;
  savedIntakeValid := intakeValid;
  if isundefined(intake) then undefine savedIntake; else savedIntake := intake; end;
  savedStageOne := stageOne;
  savedStageTwo := stageTwo;
  savedTagValid := tagValid;
  if isundefined(tagKey) then undefine savedTagKey; else savedTagKey := tagKey; end;
  savedRows := rows;
  savedMisses := misses;
  savedReplay := replay;
  savedReplayCount := replayCount;
  savedCandidates := candidates;
  savedCandidateCount := candidateCount;
  savedProbe := probe;
  savedHomeQueue := homeQueue;
  savedHomeCount := homeCount;
  savedFillStep := fillStep;
  if isundefined(fillMiss) then undefine savedFillMiss; else savedFillMiss := fillMiss; end;
  if isundefined(fillAge) then undefine savedFillAge; else savedFillAge := fillAge; end;
  savedDispatchValid := dispatchValid;
  if isundefined(dispatchId) then undefine savedDispatchId; else savedDispatchId := dispatchId; end;
  savedCaptureValid := captureValid;
  if isundefined(captureId) then undefine savedCaptureId; else savedCaptureId := captureId; end;
  savedCommandReady := commandReady;
  savedEntries := entries;
  savedEntryCount := entryCount;
  savedLatched := latched;
  savedLatchedCount := latchedCount;
  savedLatchedNext := latchedNext;

  -- Drain
  for cycle: 1..DrainCycles do
    if !Quiet() then
      Cycle(NoArrival, true, true, false);
    end;
  end;
  assert Quiet() "requests still outstanding after the drain limit";

  -- Restore the state
  requests := savedRequests;
  intakeValid := savedIntakeValid;
  if isundefined(savedIntake) then undefine intake; else intake := savedIntake; end;
  stageOne := savedStageOne;
  stageTwo := savedStageTwo;
  tagValid := savedTagValid;
  if isundefined(savedTagKey) then undefine tagKey; else tagKey := savedTagKey; end;
  rows := savedRows;
  misses := savedMisses;
  replay := savedReplay;
  replayCount := savedReplayCount;
  candidates := savedCandidates;
  candidateCount := savedCandidateCount;
  probe := savedProbe;
  homeQueue := savedHomeQueue;
  homeCount := savedHomeCount;
  fillStep := savedFillStep;
  if isundefined(savedFillMiss) then undefine fillMiss; else fillMiss := savedFillMiss; end;
  if isundefined(savedFillAge) then undefine fillAge; else fillAge := savedFillAge; end;
  dispatchValid := savedDispatchValid;
  if isundefined(savedDispatchId) then undefine dispatchId; else dispatchId := savedDispatchId; end;
  captureValid := savedCaptureValid;
  if isundefined(savedCaptureId) then undefine captureId; else captureId := savedCaptureId; end;
  commandReady := savedCommandReady;
  entries := savedEntries;
  entryCount := savedEntryCount;
  latched := savedLatched;
  latchedCount := savedLatchedCount;
  latchedNext := savedLatchedNext;
end;

-- Check the drain once from every state, on its cooperative successor
ruleset arrival: Arrival; lineReturns: boolean; blockReady: boolean; partitionBusy: boolean do
  rule "cycle"
    true
  ==>
  begin
    Cycle(arrival, lineReturns, blockReady, partitionBusy);
    if arrival = NoArrival & lineReturns & blockReady & !partitionBusy then
      CheckDrain();
    end;
  end;
end;

startstate
begin
  for id: RequestId do
    requests[id].busy := false;
    undefine requests[id].key;
    undefine requests[id].row;
  end;

  intakeValid := false;
  undefine intake;
  ClearStageOne();
  ClearStageTwo();

  tagValid := false;
  undefine tagKey;
  for r: Row do
    rows[r] := KeyCount;
  end;

  for m: MissId do
    ReleaseMiss(m);
  end;
  replayCount := 0;
  undefine replay;
  candidateCount := 0;
  undefine candidates;
  probe.valid := false;
  undefine probe.key;
  undefine probe.hit;
  homeCount := 0;
  undefine homeQueue;

  fillStep := FillIdle;
  undefine fillMiss;
  undefine fillAge;

  dispatchValid := false;
  undefine dispatchId;
  captureValid := false;
  undefine captureId;
  commandReady := true;
  entryCount := 0;
  undefine entries;
  latchedCount := 0;
  latchedNext := 0;
  undefine latched;
end;

-- Properties

invariant "one miss register per line"
  forall a: MissId do forall b: MissId do
    a = b | misses[a].state = Free | misses[b].state = Free | misses[a].state = Bound | misses[b].state = Bound
    | misses[a].key != misses[b].key
  endforall endforall;

invariant "a queued replay names the register of its own line"
  forall i: ReplayIndex do
    i >= replayCount | !replay[i].bound
    | (misses[replay[i].miss].state != Free & misses[replay[i].miss].key = requests[replay[i].id].key)
  endforall;

invariant "a replay in stage 1 keeps its register"
  !stageOne.valid | !stageOne.bound
  | (misses[stageOne.miss].state != Free & misses[stageOne.miss].key = requests[stageOne.id].key);

invariant "a kept line stays in the way"
  forall m: MissId do
    !Keeps(m) | (tagValid & tagKey = misses[m].key)
  endforall;
