-- Residency loop, cycle by cycle

const
  -- Set PINNING or WAKE_ON_PARK to false, or PARK_ON_IDLE_PIN or
  -- DRAIN_ON_REPLACE to true, to reproduce the counterexamples of the draft
  -- rules.
  PINNING : true;
  PARK_ON_IDLE_PIN : false;
  DRAIN_ON_REPLACE : false;
  WAKE_ON_PARK : true;

  PACKETS : 2;
  SLOTS : 2;
  TAGS : 2;
  POINTS : 2;
  PATHS : 5;
  PARK_ENTRIES : 1;

  -- Scenarios: PATH_CHOICES is PATHS^PACKETS, TAG_CHOICES is
  -- TAGS^(SLOTS*(PACKETS-1)). Paths 6 with tags 3 is the case of bricks
  -- bx 0 and 1 against bx 4 and 5.
  PATH_CHOICES : 25;
  TAG_CHOICES : 4;
  FIRST_PATHS : 0;
  LAST_PATHS : PATH_CHOICES-1;
  FIRST_TAGS : 0;
  LAST_TAGS : TAG_CHOICES-1;

  STAGES : 6;
  BEATS : 32;
  PLANE_BEATS : 4;
  LATENCY_MAX : 3;
  FILL_BOUND : 8;

  -- A REQUEST_LIMIT above zero bounds the requests of one volume
  REQUEST_LIMIT : 0;

type
  PacketId : 0..PACKETS-1;
  PacketCount : 0..PACKETS;
  SlotId : 0..SLOTS-1;
  SlotCount : 0..SLOTS;
  Tag : 0..TAGS-1;
  PointId : 0..POINTS-1;
  PathId : 0..PATHS-1;
  Stage : 0..STAGES-1;
  Beat : 0..BEATS-1;
  Latency : 0..LATENCY_MAX;
  FillCount : 0..FILL_BOUND+1;

  SlotState : enum { Invalid, Pending, Valid };

  Slot : record
    state : SlotState;
    tag : Tag;
    waiters : PacketCount;
    pinned : boolean;
    flag : boolean;
  end;

  -- Ghost contents of the slot's voxel words
  Data : record
    owner : Tag;
    complete : boolean;
  end;

  Place : enum { Queued, Looping, Parked, Done };

  Packet : record
    path : PathId;
    want : array [SlotId] of Tag;
    place : Place;
    point : PointId;
    age : PacketId;
    woken : boolean;
    wakeSlot : SlotId;
    parkSlot : SlotId;
    parkTag : Tag;
  end;

  Request : record
    valid : boolean;
    slot : SlotId;
    tag : Tag;
  end;

  Receive : record
    active : boolean;
    slot : SlotId;
    tag : Tag;
    beat : Beat;
  end;

  Write : record
    valid : boolean;
    slot : SlotId;
    tag : Tag;
    last : boolean;
  end;

  Sample : record
    valid : boolean;
    id : PacketId;
    point : PointId;
  end;

var
  slot : array [SlotId] of Slot;
  data : array [SlotId] of Data;
  packet : array [PacketId] of Packet;
  pipe : array [Stage] of PacketId;
  entered : PacketCount;
  request : Request;
  fabric : array [SlotId] of Request;
  fabricLength : SlotCount;
  waited : Latency;
  receive : Receive;
  writeNext : Write;
  writeNow : Write;
  sample : Sample;
  starved : FillCount;
  requests : 0..REQUEST_LIMIT+1;

-- Sample points of each path

function Needs(path : PathId; point : PointId; s : SlotId) : boolean;
begin
  switch path
  case 0: return s = 0 & point = 0;
  case 1: return point = 0;
  case 2: return point = 0 & s = 0 | point = 1;
  case 3: return point = 0 | point = 1 & s = 1;
  else return s = 1 & point = 0;
  end;
end;

function LastPoint(path : PathId) : PointId;
begin
  if path = 2 | path = 3 then
    return 1;
  end;
  return 0;
end;

function InFlight(p : PacketId) : boolean;
begin
  return packet[p].place = Looping | packet[p].place = Parked;
end;

function Oldest(p : PacketId) : boolean;
begin
  return InFlight(p) & forall q : PacketId do
    q = p | !InFlight(q) | packet[q].age > packet[p].age
  end;
end;

function ParkedCount() : PacketCount;
var
  count : PacketCount;
begin
  count := 0;
  for q : PacketId do
    if packet[q].place = Parked then
      count := count + 1;
    end;
  end;
  return count;
end;

function WokenOn(s : SlotId) : PacketCount;
var
  count : PacketCount;
begin
  count := 0;
  for q : PacketId do
    if !isundefined(packet[q].wakeSlot) then
      if packet[q].wakeSlot = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function RequestsFor(s : SlotId) : 0..SLOTS+3;
var
  count : 0..SLOTS+3;
begin
  count := 0;
  if slot[s].flag then
    count := count + 1;
  end;
  if request.valid then
    if request.slot = s then
      count := count + 1;
    end;
  end;
  for i : SlotId do
    if i < fabricLength then
      if fabric[i].slot = s then
        count := count + 1;
      end;
    end;
  end;
  if receive.active & receive.slot = s
     | writeNext.valid & writeNext.slot = s
     | writeNow.valid & writeNow.slot = s then
    count := count + 1;
  end;
  return count;
end;

function Hits(p : PacketId; s : SlotId) : boolean;
begin
  return slot[s].state = Valid & slot[s].tag = packet[p].want[s];
end;

function WokenWaiting() : boolean;
begin
  return exists q : PacketId do packet[q].place = Parked & packet[q].woken end;
end;

procedure ReleasePins();
begin
  for s : SlotId do
    slot[s].pinned := false;
  end;
end;

procedure Park(p : PacketId; s : SlotId);
begin
  packet[p].place := Parked;
  packet[p].parkSlot := s;
  packet[p].parkTag := packet[p].want[s];
end;

procedure Unpark(q : PacketId);
begin
  packet[q].place := Looping;
  packet[q].woken := false;
  undefine packet[q].parkSlot;
  undefine packet[q].parkTag;
end;

-- Run one clock cycle. The environment picks the new ray, the fill start
-- and the woken packet that enters L0.

procedure Cycle(offer : boolean; start : boolean; pick : PacketId);
var
  before : array [SlotId] of Slot;
  wasParked : array [PacketId] of boolean;
  wasWoken : array [PacketId] of boolean;
  drained : array [PacketId] of boolean;
  fillWake : array [PacketId] of boolean;
  stall : boolean;
  l5 : boolean;
  p : PacketId;
  hit : boolean;
  oldest : boolean;
  onlyPinned : boolean;
  recorded : boolean;
  recordSlot : SlotId;
  path : PathId;
  point : PointId;
  woken : boolean;
  wakeSlot : SlotId;
  returning : boolean;
  parking : boolean;
  entering : boolean;
  enter : PacketId;
  load : boolean;
  loadSlot : SlotId;
  done : boolean;
  doneSlot : SlotId;
begin
  before := slot;
  for q : PacketId do
    wasParked[q] := packet[q].place = Parked;
    wasWoken[q] := wasParked[q] & packet[q].woken;
    drained[q] := false;
    fillWake[q] := false;
  end;
  stall := writeNext.valid;
  done := writeNow.valid & writeNow.last;
  if done then
    doneSlot := writeNow.slot;
  end;

  -- Read the voxel banks for the sample issued last cycle
  if sample.valid then
    assert !writeNow.valid "fill write in the cycle of a sample read";
    for s : SlotId do
      if Needs(packet[sample.id].path, sample.point, s) then
        assert data[s].owner = packet[sample.id].want[s] & data[s].complete "stale data sampled";
      end;
    end;
    sample.valid := false;
    undefine sample.id;
    undefine sample.point;
  end;

  -- Pass the packet at L5
  l5 := !isundefined(pipe[STAGES-1]);
  returning := false;
  parking := false;
  if l5 then
    p := pipe[STAGES-1];
    path := packet[p].path;
    point := packet[p].point;
    oldest := Oldest(p);
    woken := !isundefined(packet[p].wakeSlot);
    if woken then
      wakeSlot := packet[p].wakeSlot;
      assert before[wakeSlot].state = Valid "woken on a slot that is not valid";
      for q : PacketId do
        if wasParked[q] & !wasWoken[q] & packet[q].parkSlot = wakeSlot then
          drained[q] := packet[q].parkTag != before[wakeSlot].tag;
        end;
      end;
    end;

    -- Look up the neighbourhood
    hit := true;
    for s : SlotId do
      if Needs(path, point, s) & !Hits(p, s) then
        hit := false;
      end;
    end;

    -- Pin the oldest packet's resident bricks
    if PINNING & oldest then
      for s : SlotId do
        if Needs(path, point, s) & Hits(p, s) then
          slot[s].pinned := true;
        end;
      end;
    end;

    -- Take back the packet's own wake
    if woken then
      slot[wakeSlot].waiters := slot[wakeSlot].waiters - 1;
      undefine packet[p].wakeSlot;
    end;

    if hit & !stall then

      -- Issue the sample and move on
      sample.valid := true;
      sample.id := p;
      sample.point := point;
      starved := 0;
      if oldest then
        ReleasePins();
      end;
      if point = LastPoint(path) then
        packet[p].place := Done;
      else
        packet[p].point := point + 1;
        returning := true;
      end;

    elsif hit then

      -- Hold for the fill write
      returning := true;

    else

      -- Request or wait for each missed brick
      onlyPinned := true;
      for s : SlotId do
        if Needs(path, point, s) & !Hits(p, s) then
          if !slot[s].pinned then
            onlyPinned := false;
          end;
          if slot[s].state = Invalid
             | slot[s].state = Valid & !slot[s].pinned & slot[s].waiters = 0 then
            slot[s].state := Pending;
            slot[s].tag := packet[p].want[s];
            slot[s].flag := true;
          end;
        end;
      end;

      -- Record a pending slot first
      recorded := false;
      for s : SlotId do
        if !recorded & Needs(path, point, s) & !Hits(p, s) & slot[s].state = Pending then
          recorded := true;
          recordSlot := s;
        end;
      end;

      -- Else the first missed brick, or the first that has woken waiters
      for s : SlotId do
        if !recorded & Needs(path, point, s) & !Hits(p, s) then
          if PARK_ON_IDLE_PIN & !onlyPinned | !PARK_ON_IDLE_PIN & slot[s].waiters > 0 then
            recorded := true;
            recordSlot := s;
          end;
        end;
      end;

      -- Park when an entry is free or a woken packet can swap
      parking := recorded & (ParkedCount() < PARK_ENTRIES | WokenWaiting());
      returning := !parking;
    end;
  end;

  -- Choose what enters L0
  entering := false;
  if returning then
    entering := true;
    enter := p;
  elsif WokenWaiting() then
    assert wasWoken[pick] "pick is not a woken packet";
    entering := true;
    enter := pick;
    Unpark(pick);
  elsif offer & entered < PACKETS then
    entering := true;
    enter := entered;
    packet[enter].place := Looping;
    packet[enter].age := entered;
    entered := entered + 1;
  end;
  if parking then
    Park(p, recordSlot);
    assert ParkedCount() <= PARK_ENTRIES "park buffer overflow";
  end;

  -- Drop the pins of a packet that leaves
  if l5 then
    if packet[p].place = Done & oldest then
      ReleasePins();
    end;
  end;

  -- Write a plane of the fill
  if writeNow.valid then
    if !(slot[writeNow.slot].state = Pending & slot[writeNow.slot].tag = writeNow.tag) then
      error "fill write for a slot that does not expect it";
    end;
    data[writeNow.slot].owner := writeNow.tag;
    data[writeNow.slot].complete := writeNow.last;
  end;

  -- Make the filled slot valid and wake its parked packets. The wake sees
  -- the park entries of the start of the cycle, so a packet that parks on
  -- this slot now must be parked woken, or its wake is lost.
  if done then
    slot[doneSlot].state := Valid;
    for q : PacketId do
      if wasParked[q] & !wasWoken[q] & packet[q].parkSlot = doneSlot then
        fillWake[q] := true;
      end;
    end;
    if parking & WAKE_ON_PARK & recordSlot = doneSlot then
      fillWake[p] := true;
    end;
    for q : PacketId do
      if fillWake[q] then
        assert isundefined(packet[q].wakeSlot) "wake of a packet that holds a count";
        packet[q].woken := true;
        packet[q].wakeSlot := doneSlot;
        slot[doneSlot].waiters := slot[doneSlot].waiters + 1;
      end;
    end;
    if starved <= FILL_BOUND then
      starved := starved + 1;
    end;
  end;

  -- Wake the other-brick waiters of a drained slot that stays valid. A slot
  -- replaced in this pass wakes its waiters with its fill.
  if l5 then
    if woken then
      if slot[wakeSlot].waiters = 0
         & (DRAIN_ON_REPLACE | slot[wakeSlot].state = Valid) then
        for q : PacketId do
          if drained[q] & packet[q].place = Parked then
            packet[q].woken := true;
            packet[q].wakeSlot := wakeSlot;
            slot[wakeSlot].waiters := slot[wakeSlot].waiters + 1;
          end;
        end;
      end;
    end;
  end;

  -- Advance the loop
  for k := STAGES-1 to 1 by -1 do
    if isundefined(pipe[k-1]) then
      undefine pipe[k];
    else
      pipe[k] := pipe[k-1];
    end;
  end;
  if entering then
    pipe[0] := enter;
  else
    undefine pipe[0];
  end;

  -- Pass the announced write on
  writeNow := writeNext;
  clear writeNext;
  undefine writeNext.slot;
  undefine writeNext.tag;

  -- Receive a fill beat
  if !receive.active & start then
    if !(before[fabric[0].slot].state = Pending & before[fabric[0].slot].tag = fabric[0].tag) then
      error "fill for a slot that does not expect it";
    end;
    receive.active := true;
    receive.slot := fabric[0].slot;
    receive.tag := fabric[0].tag;
    receive.beat := 0;
    for i : SlotId do
      if i + 1 < fabricLength then
        fabric[i] := fabric[i + 1];
      end;
    end;
    fabricLength := fabricLength - 1;
    undefine fabric[fabricLength];
    waited := 0;
  elsif receive.active then
    receive.beat := receive.beat + 1;
  elsif fabricLength > 0 then
    waited := waited + 1;
  end;
  if receive.active then
    if receive.beat % PLANE_BEATS = PLANE_BEATS - 1 then
      writeNext.valid := true;
      writeNext.slot := receive.slot;
      writeNext.tag := receive.tag;
      writeNext.last := receive.beat = BEATS - 1;
    end;
    if receive.beat = BEATS - 1 then
      clear receive;
      undefine receive.slot;
      undefine receive.tag;
      undefine receive.beat;
    end;
  end;

  -- Hand the request to the fabric and load the next flag
  if request.valid then
    fabric[fabricLength].slot := request.slot;
    fabric[fabricLength].tag := request.tag;
    fabric[fabricLength].valid := true;
    fabricLength := fabricLength + 1;
  end;
  load := false;
  for s : SlotId do
    if !load & before[s].flag then
      load := true;
      loadSlot := s;
    end;
  end;
  if load then
    assert slot[loadSlot].state = Pending "request from a slot that is not pending";
    slot[loadSlot].flag := false;
    request.valid := true;
    if REQUEST_LIMIT > 0 & requests <= REQUEST_LIMIT then
      requests := requests + 1;
    end;
    request.slot := loadSlot;
    request.tag := slot[loadSlot].tag;
  else
    clear request;
    undefine request.slot;
    undefine request.tag;
  end;
end;

-- Scenario. Packet p takes path (paths / PATHS^p) % PATHS. Packet 0 wants
-- tag 0 on every slot, and the others take their tags from tags.

ruleset paths : FIRST_PATHS..LAST_PATHS; tags : FIRST_TAGS..LAST_TAGS do
  startstate "paths"
  var
    pathChoice : 0..PATH_CHOICES-1;
    tagChoice : 0..TAG_CHOICES-1;
  begin
    for s : SlotId do
      slot[s].state := Invalid;
      undefine slot[s].tag;
      slot[s].waiters := 0;
      slot[s].pinned := false;
      slot[s].flag := false;
      undefine data[s];
      undefine fabric[s];
    end;
    for p : PacketId do
      packet[p].place := Queued;
      packet[p].point := 0;
      undefine packet[p].age;
      packet[p].woken := false;
      undefine packet[p].wakeSlot;
      undefine packet[p].parkSlot;
      undefine packet[p].parkTag;
    end;
    pathChoice := paths;
    tagChoice := tags;
    for p : PacketId do
      packet[p].path := pathChoice % PATHS;
      pathChoice := pathChoice / PATHS;
      for s : SlotId do
        if p = 0 then
          packet[p].want[s] := 0;
        else
          packet[p].want[s] := tagChoice % TAGS;
          tagChoice := tagChoice / TAGS;
        end;
      end;
    end;
    for k : Stage do
      undefine pipe[k];
    end;
    entered := 0;
    clear request;
    undefine request.slot;
    undefine request.tag;
    fabricLength := 0;
    waited := 0;
    clear receive;
    undefine receive.slot;
    undefine receive.tag;
    undefine receive.beat;
    clear writeNext;
    undefine writeNext.slot;
    undefine writeNext.tag;
    clear writeNow;
    undefine writeNow.slot;
    undefine writeNow.tag;
    clear sample;
    undefine sample.id;
    undefine sample.point;
    starved := 0;
    requests := 0;
  end;
end;

-- Clock

ruleset offer : boolean; start : boolean; pick : PacketId do
  rule "cycle"
    (offer -> entered < PACKETS)
    & (start -> !receive.active & fabricLength > 0)
    & (!start & !receive.active & fabricLength > 0 -> waited < LATENCY_MAX - 1)
    & (WokenWaiting()
       ? packet[pick].place = Parked & packet[pick].woken
       : pick = 0)
  ==>
  begin
    Cycle(offer, start, pick);
  end;
end;

-- Start a new volume once the loop is idle

rule "new volume"
  entered = PACKETS
  & (forall p : PacketId do packet[p].place = Done end)
  & (forall s : SlotId do slot[s].state != Pending end)
  & !sample.valid & !writeNow.valid & !writeNext.valid
==>
begin
  for s : SlotId do
    assert slot[s].waiters = 0 & !slot[s].pinned "counts or pins left at idle";
    slot[s].state := Invalid;
    undefine slot[s].tag;
    undefine data[s];
  end;
  for p : PacketId do
    packet[p].place := Queued;
    packet[p].point := 0;
    undefine packet[p].age;
  end;
  entered := 0;
  starved := 0;
  requests := 0;
end;

-- Properties

invariant "a valid slot holds its own brick"
  forall s : SlotId do
    slot[s].state = Valid -> data[s].owner = slot[s].tag & data[s].complete
  end;

invariant "a pending slot has exactly one request, other slots none"
  forall s : SlotId do
    RequestsFor(s) = (slot[s].state = Pending ? 1 : 0)
  end;

invariant "a pending slot has no waiters"
  forall s : SlotId do
    slot[s].state = Pending -> slot[s].waiters = 0
  end;

invariant "waiter count matches the woken packets"
  forall s : SlotId do
    slot[s].waiters = WokenOn(s)
  end;

invariant "fills between samples stay bounded"
  starved <= FILL_BOUND;

invariant "no parked packet waits for a resident brick"
  forall p : PacketId do
    packet[p].place = Parked & !packet[p].woken ->
      !(slot[packet[p].parkSlot].state = Valid
        & slot[packet[p].parkSlot].tag = packet[p].parkTag)
  end;

invariant "requests within the limit"
  REQUEST_LIMIT = 0 | requests <= REQUEST_LIMIT;

liveness "every packet samples"
  forall p : PacketId do packet[p].place = Done end;
