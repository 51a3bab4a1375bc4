-- Residency messages

const
  -- Set PINNING, WAKE_ON_RELEASE or CLAIMS to false to switch an
  -- implemented rule off. IN_ORDER false lets the fabric return bricks in
  -- any order.
  PINNING : true;
  WAKE_ON_RELEASE : true;
  CLAIMS : true;
  IN_ORDER : true;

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

type
  PacketId : 0..PACKETS-1;
  PacketCount : 0..PACKETS;
  SlotId : 0..SLOTS-1;
  SlotCount : 0..SLOTS;
  Tag : 0..TAGS-1;
  PointId : 0..POINTS-1;
  PathId : 0..PATHS-1;

  SlotState : enum { Invalid, Pending, Valid };

  Slot : record
    state : SlotState;
    tag : Tag;
    waiters : PacketCount;
    pinned : boolean;
    claimed : boolean;
    flag : boolean;
    wake : boolean;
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
    slot : SlotId;
    tag : Tag;
  end;

var
  slot : array [SlotId] of Slot;
  data : array [SlotId] of Data;
  packet : array [PacketId] of Packet;
  entered : PacketCount;
  fabric : array [SlotId] of Request;
  fabricLength : SlotCount;
  filling : boolean;
  serving : SlotId;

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

function RequestsFor(s : SlotId) : SlotCount;
var
  count : SlotCount;
begin
  count := 0;
  if slot[s].flag then
    count := count + 1;
  end;
  for i : SlotId do
    if i < fabricLength then
      if fabric[i].slot = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function Hits(p : PacketId; s : SlotId) : boolean;
begin
  return slot[s].state = Valid & slot[s].tag = packet[p].want[s];
end;

-- A parked packet that is not woken must have a wake still to come

function WakeComing(p : PacketId) : boolean;
var
  s : SlotId;
begin
  s := packet[p].parkSlot;
  if slot[s].state = Pending then
    return true;
  end;
  if slot[s].state = Valid & slot[s].tag != packet[p].parkTag then
    if slot[s].claimed & Oldest(p) then
      return false;
    end;
    return slot[s].pinned & !Oldest(p) | slot[s].waiters > 0 | slot[s].wake;
  end;
  return false;
end;

-- Wake the packets parked on a slot

procedure Wake(s : SlotId);
begin
  for q : PacketId do
    if packet[q].place = Parked & !packet[q].woken & packet[q].parkSlot = s then
      assert isundefined(packet[q].wakeSlot) "wake of a packet that holds a count";
      packet[q].woken := true;
      packet[q].wakeSlot := s;
      slot[s].waiters := slot[s].waiters + 1;
    end;
  end;
end;

-- Change the pins and queue a wake for each slot that loses its pin

procedure SetPins(p : PacketId; keep : boolean);
begin
  for s : SlotId do
    if slot[s].pinned & !(keep & Needs(packet[p].path, packet[p].point, s)) then
      if WAKE_ON_RELEASE then
        slot[s].wake := true;
      end;
    end;
    slot[s].pinned := keep & Needs(packet[p].path, packet[p].point, s);
    if !keep then
      slot[s].claimed := false;
    end;
  end;
end;

-- Pass one packet through L5

procedure Pass(p : PacketId);
var
  miss : array [SlotId] of boolean;
  replace : array [SlotId] of boolean;
  hit : boolean;
  oldest : boolean;
  othersZero : boolean;
  keep : array [SlotId] of boolean;
  canWait : boolean;
  recorded : boolean;
  recordSlot : SlotId;
  path : PathId;
  point : PointId;
  woken : boolean;
  wakeSlot : SlotId;
begin
  path := packet[p].path;
  point := packet[p].point;
  oldest := Oldest(p);
  woken := !isundefined(packet[p].wakeSlot);
  if woken then
    wakeSlot := packet[p].wakeSlot;
    assert slot[wakeSlot].state = Valid "woken on a slot that is not valid";
  end;

  -- Look up the neighbourhood
  hit := true;
  for s : SlotId do
    miss[s] := Needs(path, point, s) & !Hits(p, s);
    if miss[s] then
      hit := false;
    end;
  end;

  -- Replace free slots, never one held by a pin or by another woken packet
  for s : SlotId do
    othersZero := slot[s].waiters = 0
                  | slot[s].waiters = 1 & woken & wakeSlot = s;
    replace[s] := miss[s]
                  & (slot[s].state = Invalid
                     | slot[s].state = Valid & (!slot[s].pinned | oldest) & othersZero);
  end;

  -- The oldest packet may not wait on a valid slot that it pins or misses
  canWait := false;
  for s : SlotId do
    keep[s] := slot[s].state = Valid & oldest & (slot[s].pinned | CLAIMS & miss[s]);
    if miss[s] & !keep[s] then
      canWait := true;
    end;
  end;

  -- Record the lowest pending miss, else the lowest held slot
  recorded := false;
  for s : SlotId do
    if !recorded & miss[s] & (slot[s].state = Pending | replace[s]) then
      recorded := true;
      recordSlot := s;
    end;
  end;
  for s : SlotId do
    if !recorded & miss[s] & slot[s].state = Valid & !replace[s] & !keep[s] then
      recorded := true;
      recordSlot := s;
    end;
  end;

  -- Pin everything that the oldest packet needs, and claim the valid slots
  -- that it misses and cannot replace
  if PINNING & oldest then
    SetPins(p, true);
  end;
  for s : SlotId do
    if oldest then
      slot[s].claimed := CLAIMS & miss[s] & slot[s].state = Valid & !replace[s];
    elsif replace[s] then
      slot[s].claimed := false;
    end;
  end;

  -- Take back the packet's own wake
  if woken then
    slot[wakeSlot].waiters := slot[wakeSlot].waiters - 1;
    undefine packet[p].wakeSlot;
    if slot[wakeSlot].waiters = 0 then
      slot[wakeSlot].wake := true;
    end;
  end;

  if hit then

    -- Sample and move on
    for s : SlotId do
      if Needs(path, point, s) then
        assert data[s].owner = packet[p].want[s] & data[s].complete "stale data sampled";
      end;
    end;
    if point = LastPoint(path) then
      packet[p].place := Done;
      if oldest then
        SetPins(p, false);
      end;
    else
      packet[p].point := point + 1;
    end;

  else

    -- Request each replaced slot
    for s : SlotId do
      if replace[s] then
        slot[s].state := Pending;
        slot[s].tag := packet[p].want[s];
        slot[s].flag := true;
      end;
    end;

    -- Park, swap or go round again
    if canWait then
      assert recorded "park without a record";
      if ParkedCount() < PARK_ENTRIES then
        packet[p].place := Parked;
        packet[p].parkSlot := recordSlot;
        packet[p].parkTag := packet[p].want[recordSlot];
      else
        for q : PacketId do
          if packet[p].place = Looping & packet[q].place = Parked & packet[q].woken then
            packet[q].place := Looping;
            packet[q].woken := false;
            undefine packet[q].parkSlot;
            undefine packet[q].parkTag;
            packet[p].place := Parked;
            packet[p].parkSlot := recordSlot;
            packet[p].parkTag := packet[p].want[recordSlot];
          end;
        end;
      end;
    end;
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
      slot[s].claimed := false;
      slot[s].flag := false;
      slot[s].wake := false;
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
    entered := 0;
    fabricLength := 0;
    filling := false;
    undefine serving;
  end;
end;

-- Packets

ruleset p : PacketId do

  rule "enter"
    packet[p].place = Queued
  ==>
  begin
    packet[p].place := Looping;
    packet[p].age := entered;
    entered := entered + 1;
  end;

  rule "pass L5"
    packet[p].place = Looping
  ==>
  begin
    Pass(p);
  end;

  rule "leave park buffer"
    packet[p].place = Parked & packet[p].woken
  ==>
  begin
    packet[p].place := Looping;
    packet[p].woken := false;
    undefine packet[p].parkSlot;
    undefine packet[p].parkTag;
  end;

end;

-- Wake the packets parked on a slot whose count returned to zero or whose
-- pin was released, while it is valid. A claimed slot waits in the queue.

ruleset s : SlotId do
  rule "release wake"
    slot[s].wake & !slot[s].claimed
  ==>
  begin
    slot[s].wake := false;
    if slot[s].state = Valid then
      Wake(s);
    end;
  end;
end;

-- Requests

rule "send request"
  exists s : SlotId do slot[s].flag end
==>
var
  chosen : boolean;
begin
  chosen := false;
  for s : SlotId do
    if !chosen & slot[s].flag then
      chosen := true;
      assert slot[s].state = Pending "request from a slot that is not pending";
      for i : SlotId do
        if i < fabricLength then
          assert fabric[i].slot != s "second request for a slot";
        end;
      end;
      slot[s].flag := false;
      fabric[fabricLength].slot := s;
      fabric[fabricLength].tag := slot[s].tag;
      fabricLength := fabricLength + 1;
    end;
  end;
end;

-- Fills

ruleset i : SlotId do
  rule "fill first write"
    i < fabricLength & !filling & (IN_ORDER -> i = 0)
  ==>
  var
    s : SlotId;
  begin
    s := fabric[i].slot;
    if !(slot[s].state = Pending & slot[s].tag = fabric[i].tag) then
      error "fill for a slot that does not expect it";
    end;
    data[s].owner := fabric[i].tag;
    data[s].complete := false;
    filling := true;
    serving := i;
  end;
end;

rule "fill last write"
  filling
==>
var
  s : SlotId;
begin
  s := fabric[serving].slot;
  if !(slot[s].state = Pending & slot[s].tag = fabric[serving].tag) then
    error "fill done for a slot that does not expect it";
  end;
  data[s].complete := true;
  slot[s].state := Valid;
  Wake(s);
  for i : SlotId do
    if i >= serving & i + 1 < fabricLength then
      fabric[i] := fabric[i + 1];
    end;
  end;
  fabricLength := fabricLength - 1;
  undefine fabric[fabricLength];
  filling := false;
  undefine serving;
end;

-- Start a new volume once the loop is idle

rule "new volume"
  entered = PACKETS
  & (forall p : PacketId do packet[p].place = Done end)
  & (forall s : SlotId do slot[s].state != Pending & !slot[s].wake end)
==>
begin
  for s : SlotId do
    assert slot[s].waiters = 0 & !slot[s].pinned & !slot[s].claimed "counts, pins or claims left at idle";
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

invariant "park buffer within its size"
  ParkedCount() <= PARK_ENTRIES;

invariant "every parked packet has a wake to come"
  forall p : PacketId do
    packet[p].place = Parked & !packet[p].woken -> WakeComing(p)
  end;

liveness "every packet samples"
  forall p : PacketId do packet[p].place = Done end;
