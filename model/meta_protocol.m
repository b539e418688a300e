-- Metadata miss protocol

const
  RequestCount: 3;
  KeyCount: 2;
  MissCount: 2;
  ReplayDepth: 2;
  EntryCount: 2;
  CandidateCount: 1;

  DataChannel: 0;
  HomeChannel: 1;

type
  RequestId: 0..RequestCount-1;
  Key: 0..KeyCount-1;
  MissId: 0..MissCount-1;
  ReplayIndex: 0..ReplayDepth-1;
  ReplayFill: 0..ReplayDepth;
  EntryId: 0..EntryCount-1;
  Channel: 0..1;

  -- KeyCount marks rows never written
  RowContent: 0..KeyCount;

  RequestState: enum { Idle, InIntake, InReplay, InDispatch, InPartition };
  MissState: enum { Free, Waiting, Dispatched, Sent, Filling, Holding };
  Status: enum { Okay, Unavail };
  CommandKind: enum { DataRead, MetaRead };

  Request: record
    state: RequestState;
    key: Key;
  end;

  MissRegister: record
    state: MissState;
    key: Key;
  end;

  ReplayEntry: record
    request: RequestId;
    bound: boolean;
    miss: MissId;
  end;

  Command: record
    valid: boolean;
    kind: CommandKind;
    request: RequestId;
    miss: MissId;
  end;

  Partition: record
    enabled: boolean;
    resetting: boolean;
  end;

  ScoreboardEntry: record
    valid: boolean;
    key: Key;
    miss: MissId;
  end;

  LineReturn: record
    valid: boolean;
    miss: MissId;
    status: Status;
  end;

  Candidate: record
    valid: boolean;
    key: Key;
  end;

  FillStep: enum { FillIdle, FillInvalidate, FillRows, FillTag };

var
  requests: array[RequestId] of Request;
  intake: RequestId;
  intakeValid: boolean;
  replay: array[ReplayIndex] of ReplayEntry;
  replayCount: ReplayFill;
  misses: array[MissId] of MissRegister;
  dispatch: array[Channel] of Command;
  partitions: array[Channel] of Partition;
  scoreboard: array[EntryId] of ScoreboardEntry;
  line: LineReturn;
  candidates: array[0..CandidateCount-1] of Candidate;

  tagValid: boolean;
  tagKey: Key;
  rows: RowContent;
  fillStep: FillStep;
  fillMiss: MissId;

-- Helpers

function Up(channel: Channel): boolean;
begin
  return partitions[channel].enabled & !partitions[channel].resetting;
end;

function Hit(key: Key): boolean;
begin
  return tagValid & tagKey = key;
end;

function OwnerOf(key: Key): MissId;
begin
  for m: MissId do
    if misses[m].state != Free & misses[m].key = key then
      return m;
    end;
  end;
  error "no miss register holds the key";
end;

function Owned(key: Key): boolean;
begin
  return exists m: MissId do misses[m].state != Free & misses[m].key = key endexists;
end;

function AnyFree(): boolean;
begin
  return exists m: MissId do misses[m].state = Free endexists;
end;

function FirstFree(): MissId;
begin
  for m: MissId do
    if misses[m].state = Free then
      return m;
    end;
  end;
  error "no free miss register";
end;

-- A hit waits while the data command register is full
function CanLookup(id: RequestId): boolean;
begin
  return !dispatch[DataChannel].valid
         | !Up(DataChannel) | !Up(HomeChannel) | !Hit(requests[id].key);
end;

function HeadEligible(): boolean;
begin
  if replayCount = 0 then
    return false;
  end;
  if replay[0].bound then
    return misses[replay[0].miss].state = Free;
  end;
  return AnyFree();
end;

procedure Answer(id: RequestId; status: Status);
begin
  assert requests[id].state != Idle "request answered twice";
  requests[id].state := Idle;
  undefine requests[id].key;
end;

procedure FreeMiss(m: MissId);
begin
  misses[m].state := Free;
  undefine misses[m].key;
end;

procedure PushReplay(id: RequestId; bound: boolean; m: MissId);
begin
  assert replayCount < ReplayDepth "replay queue overflow";
  replay[replayCount].request := id;
  replay[replayCount].bound := bound;
  if bound then
    replay[replayCount].miss := m;
  else
    undefine replay[replayCount].miss;
  end;
  replayCount := replayCount + 1;
  requests[id].state := InReplay;
end;

procedure PopReplay();
begin
  for i: ReplayIndex do
    if i < replayCount - 1 then
      replay[i] := replay[i + 1];
    end;
  end;
  replayCount := replayCount - 1;
  undefine replay[replayCount];
end;

procedure QueueCandidate(key: Key);
begin
  for c: 0..CandidateCount-1 do
    if !candidates[c].valid then
      candidates[c].valid := true;
      candidates[c].key := key;
      return;
    end;
  end;
end;

-- The successor of the last modelled line wraps to the first
function NextLine(key: Key): Key;
begin
  return (key + 1) % KeyCount;
end;

-- Lookup of one operation, outcomes in the specification's order
procedure Lookup(id: RequestId);
var key: Key;
var m: MissId;
begin
  key := requests[id].key;

  if !Up(DataChannel) | !Up(HomeChannel) then
    Answer(id, Unavail);

  elsif Hit(key) then
    assert rows = key "hit on rows of another line";
    dispatch[DataChannel].valid := true;
    dispatch[DataChannel].kind := DataRead;
    dispatch[DataChannel].request := id;
    requests[id].state := InDispatch;

  elsif Owned(key) then
    PushReplay(id, true, OwnerOf(key));

  elsif AnyFree() then
    m := FirstFree();
    misses[m].state := Waiting;
    misses[m].key := key;
    PushReplay(id, true, m);
    QueueCandidate(NextLine(key));

  else
    PushReplay(id, false, 0);
    QueueCandidate(NextLine(key));
  end;
end;

-- Host requests

ruleset id: RequestId; key: Key do
  rule "host request"
    requests[id].state = Idle & !intakeValid & replayCount < ReplayDepth
  ==>
  begin
    requests[id].state := InIntake;
    requests[id].key := key;
    intake := id;
    intakeValid := true;
  end;
end;

rule "lookup new request"
  intakeValid & !HeadEligible() & CanLookup(intake)
==>
begin
  intakeValid := false;
  Lookup(intake);
  undefine intake;
end;

rule "lookup replay"
  HeadEligible() & CanLookup(replay[0].request)
==>
var id: RequestId;
begin
  id := replay[0].request;
  PopReplay();
  Lookup(id);
end;

-- Prefetch probe

ruleset c: 0..CandidateCount-1 do
  rule "prefetch probe"
    candidates[c].valid
  ==>
  var m: MissId;
  begin
    if !Hit(candidates[c].key) & !Owned(candidates[c].key) & AnyFree() then
      m := FirstFree();
      misses[m].state := Waiting;
      misses[m].key := candidates[c].key;
    end;
    candidates[c].valid := false;
    undefine candidates[c].key;
  end;
end;

-- Metadata read command

ruleset m: MissId do
  rule "send metadata read"
    misses[m].state = Waiting & !dispatch[HomeChannel].valid
  ==>
  begin
    dispatch[HomeChannel].valid := true;
    dispatch[HomeChannel].kind := MetaRead;
    dispatch[HomeChannel].miss := m;
    misses[m].state := Dispatched;
  end;
end;

-- Dispatch registers

ruleset p: Channel do
  rule "partition takes command"
    dispatch[p].valid & Up(p)
    & (dispatch[p].kind = DataRead
       | exists e: EntryId do !scoreboard[e].valid endexists)
  ==>
  var m: MissId;
  var key: Key;
  begin
    switch dispatch[p].kind
    case DataRead:
      assert requests[dispatch[p].request].state = InDispatch "data command for an idle request";
      requests[dispatch[p].request].state := InPartition;

    case MetaRead:
      m := dispatch[p].miss;
      if misses[m].state != Dispatched then
        error "metadata read command for a miss register not dispatching";
      end;
      key := misses[m].key;
      for e: EntryId do
        if scoreboard[e].valid & scoreboard[e].key = key then
          error "second metadata read of a line in flight";
        end;
      end;
      for e: EntryId do
        if !scoreboard[e].valid & misses[m].state = Dispatched then
          scoreboard[e].valid := true;
          scoreboard[e].key := key;
          scoreboard[e].miss := m;
          misses[m].state := Sent;
        end;
      end;
    end;

    dispatch[p].valid := false;
    undefine dispatch[p].kind;
    undefine dispatch[p].request;
    undefine dispatch[p].miss;
  end;

  rule "withdraw command"
    dispatch[p].valid & !Up(p)
  ==>
  var m: MissId;
  begin
    switch dispatch[p].kind
    case DataRead:
      Answer(dispatch[p].request, Unavail);

    case MetaRead:
      m := dispatch[p].miss;
      if misses[m].state != Dispatched then
        error "withdrawn read for a miss register not dispatching";
      end;
      FreeMiss(m);
    end;

    dispatch[p].valid := false;
    undefine dispatch[p].kind;
    undefine dispatch[p].request;
    undefine dispatch[p].miss;
  end;
end;

-- Data partition

ruleset id: RequestId do
  rule "data line leaves"
    requests[id].state = InPartition
  ==>
  begin
    if partitions[DataChannel].resetting then
      Answer(id, Unavail);
    else
      Answer(id, Okay);
    end;
  end;
end;

-- Home partition

ruleset e: EntryId; status: Status do
  rule "metadata line leaves"
    scoreboard[e].valid & !line.valid
    & (status = Unavail) = partitions[HomeChannel].resetting
  ==>
  begin
    line.valid := true;
    line.miss := scoreboard[e].miss;
    line.status := status;
    scoreboard[e].valid := false;
    undefine scoreboard[e].key;
    undefine scoreboard[e].miss;
  end;
end;

-- Fill path

rule "fill takes line"
  line.valid & fillStep = FillIdle
==>
var m: MissId;
begin
  m := line.miss;
  if misses[m].state != Sent then
    error "line return for a miss register without a read in flight";
  end;

  switch line.status
  case Okay:
    misses[m].state := Filling;
    fillMiss := m;
    fillStep := FillInvalidate;
  case Unavail:
    FreeMiss(m);
  end;

  line.valid := false;
  undefine line.miss;
  undefine line.status;
end;

rule "fill write"
  fillStep != FillIdle
==>
begin
  if misses[fillMiss].state != Filling then
    error "fill write for a miss register not filling";
  end;

  switch fillStep
  case FillInvalidate:
    tagValid := false;
    undefine tagKey;
    fillStep := FillRows;
  case FillRows:
    rows := misses[fillMiss].key;
    fillStep := FillTag;
  case FillTag:
    tagValid := true;
    tagKey := misses[fillMiss].key;
    misses[fillMiss].state := Holding;
    fillStep := FillIdle;
    undefine fillMiss;
  end;
end;

ruleset m: MissId do
  rule "miss register completes"
    misses[m].state = Holding
  ==>
  begin
    FreeMiss(m);
  end;
end;

-- Channel disable and reset

ruleset p: Channel do
  rule "disable channel"
    partitions[p].enabled
  ==>
  begin
    partitions[p].enabled := false;
  end;

  rule "enable channel"
    !partitions[p].enabled
  ==>
  begin
    partitions[p].enabled := true;
  end;

  rule "assert channel reset"
    !partitions[p].resetting
  ==>
  begin
    partitions[p].resetting := true;
  end;

  -- Release only after every held request has been answered
  rule "release channel reset"
    partitions[p].resetting
    & (p != DataChannel | forall id: RequestId do requests[id].state != InPartition endforall)
    & (p != HomeChannel | forall e: EntryId do !scoreboard[e].valid endforall)
  ==>
  begin
    partitions[p].resetting := false;
  end;
end;

startstate
begin
  for id: RequestId do
    requests[id].state := Idle;
    undefine requests[id].key;
  end;
  intakeValid := false;
  undefine intake;

  replayCount := 0;
  undefine replay;

  for m: MissId do
    FreeMiss(m);
  end;

  for p: Channel do
    dispatch[p].valid := false;
    undefine dispatch[p].kind;
    undefine dispatch[p].request;
    undefine dispatch[p].miss;
    partitions[p].enabled := true;
    partitions[p].resetting := false;
  end;

  for e: EntryId do
    scoreboard[e].valid := false;
    undefine scoreboard[e].key;
    undefine scoreboard[e].miss;
  end;

  line.valid := false;
  undefine line.miss;
  undefine line.status;

  for c: 0..CandidateCount-1 do
    candidates[c].valid := false;
    undefine candidates[c].key;
  end;

  tagValid := false;
  undefine tagKey;
  rows := KeyCount;
  fillStep := FillIdle;
  undefine fillMiss;
end;

-- Properties

invariant "one miss register per line"
  forall a: MissId do forall b: MissId do
    a = b | misses[a].state = Free | misses[b].state = Free | misses[a].key != misses[b].key
  endforall endforall;

invariant "valid tag has its own rows"
  !tagValid | rows = tagKey;

invariant "replay entries match their requests"
  forall i: ReplayIndex do
    i >= replayCount | requests[replay[i].request].state = InReplay
  endforall;

liveness "every request answered"
  forall id: RequestId do requests[id].state = Idle endforall
  & forall m: MissId do misses[m].state = Free endforall
  & replayCount = 0 & !line.valid & fillStep = FillIdle;
