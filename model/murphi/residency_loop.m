-- Residency loop, cycle by cycle

const
  -- Set one of these to false to switch an implemented rule off
  PINNING : true;
  WAKE_ON_RELEASE : true;
  WAKE_ON_PARK : true;
  HOLD_ON_PARK : true;
  CLAIMS : true;
  PRIORITY : true;

  -- Set STRICT_COUNTS to false to drop the checks that a woken packet's
  -- slot is valid and that a pending slot has no count.
  STRICT_COUNTS : true;

  -- Set KEEP_OWN_MISSES to false to let the oldest packet park on a valid
  -- slot that it misses and has not pinned yet, whose wake its own claim
  -- then holds back. CLAIMS false drops this rule as well.
  KEEP_OWN_MISSES : true;

  -- Set CANCEL_ON_REPLACE to false to keep a release wake whose slot is
  -- replaced in the same cycle. Its count then lands on a pending slot.
  CANCEL_ON_REPLACE : true;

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
  LATENCY_MAX : 3;
  FILL_BOUND : 8;

  -- The fill port stages beat 3 of a brick five cycles after beat 0 is
  -- taken, then a plane every PLANE_CYCLES cycles: five at full rate,
  -- because the staging waits one cycle for each write. The next brick can
  -- follow after eight planes.
  PLANES : 8;
  FIRST_PLANE : 5;
  PLANE_CYCLES : 5;
  FILL_CYCLES : PLANES * PLANE_CYCLES;
  LAST_PLANE : FIRST_PLANE + (PLANES - 1) * PLANE_CYCLES;

  -- The pins of a packet that left stay for three cycles, two of them with
  -- no packet marked oldest, because the entry order is registered twice.
  SETTLE : 3;

  -- A REQUEST_LIMIT above zero bounds the requests of one volume
  REQUEST_LIMIT : 0;

  -- Passes in a row that plane writes may hold the oldest packet before
  -- its next pass defers the write (2 * ceil(4/LANES) + 1 at four lanes)
  WRITE_PASSES : 3;

type
  PacketId : 0..PACKETS-1;
  PacketCount : 0..PACKETS;
  SlotId : 0..SLOTS-1;
  SlotCount : 0..SLOTS;
  Tag : 0..TAGS-1;
  PointId : 0..POINTS-1;
  PathId : 0..PATHS-1;
  EntryId : 0..PARK_ENTRIES-1;
  Latency : 0..LATENCY_MAX;
  FillCount : 0..FILL_BOUND+1;
  FillCycle : 0..FILL_CYCLES;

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

  Place : enum { Queued, Looping, Parking, Parked, Done };

  Packet : record
    path : PathId;
    want : array [SlotId] of Tag;
    place : Place;
    point : PointId;
    age : PacketId;
    wakeSlot : SlotId;
    parkSlot : SlotId;
    parkTag : Tag;
    priority : boolean;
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
    cycles : FillCycle;
    late : boolean;
  end;

  Write : record
    valid : boolean;
    slot : SlotId;
    tag : Tag;
    last : boolean;
  end;

  Completion : record
    valid : boolean;
    slot : SlotId;
  end;

  Sample : record
    valid : boolean;
    id : PacketId;
    point : PointId;
  end;

  -- Park entry flags and contents, as in samoa_park
  Entry : record
    reserved : boolean;
    parked : boolean;
    woken : boolean;
    id : PacketId;
    slot : SlotId;
  end;

  -- Park decided at L5, written in the next cycle (pk_write)
  ParkWrite : record
    valid : boolean;
    id : PacketId;
    woken : boolean;
  end;

  Select : record
    valid : boolean;
    entry : EntryId;
  end;

  ZeroWake : record
    valid : boolean;
    slot : SlotId;
  end;

var
  slot : array [SlotId] of Slot;
  data : array [SlotId] of Data;
  packet : array [PacketId] of Packet;
  pipe : array [1..STAGES-1] of PacketId;
  back : boolean;
  backId : PacketId;
  entered : PacketCount;
  request : Request;
  port : Request;
  fabric : array [SlotId] of Request;
  fabricLength : SlotCount;
  waited : Latency;
  receive : Receive;
  writeNext : Write;
  writeNow : Write;
  fillDone : Completion;
  sample : Sample;
  entry : array [EntryId] of Entry;
  parkWrite : ParkWrite;
  target : EntryId;
  wake : Select;
  room : boolean;
  zeroWake : ZeroWake;
  zeroCheck : ZeroWake;
  settle : 0..SETTLE;
  writeCount : 0..WRITE_PASSES;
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
  return packet[p].place = Looping | packet[p].place = Parking | packet[p].place = Parked;
end;

function Oldest(p : PacketId) : boolean;
begin
  return settle <= 1 & InFlight(p) & forall q : PacketId do
    q = p | !InFlight(q) | packet[q].age > packet[p].age
  end;
end;

-- The pins and claims are the packet's own once the last owner's are gone
function Owns(p : PacketId) : boolean;
begin
  return settle = 0 & Oldest(p);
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

function RequestsFor(s : SlotId) : 0..SLOTS+5;
var
  count : 0..SLOTS+5;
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
  if port.valid then
    if port.slot = s then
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
     | writeNow.valid & writeNow.slot = s
     | fillDone.valid & fillDone.slot = s then
    count := count + 1;
  end;
  return count;
end;

-- The fourth beat of a plane is staged in a cycle with this count
function PlaneDue(cycles : FillCycle) : boolean;
begin
  return cycles >= FIRST_PLANE & (cycles - FIRST_PLANE) % PLANE_CYCLES = 0
         & cycles <= LAST_PLANE;
end;

-- A priority pass at L4 defers the plane write (fill_defer)
function Deferring() : boolean;
begin
  if isundefined(pipe[STAGES-2]) then
    return false;
  end;
  return packet[pipe[STAGES-2]].priority;
end;

-- At full rate a deferred beat backs up the port, so the brick stands still
-- for a cycle
function Holding() : boolean;
begin
  return receive.active & PLANE_CYCLES = 5 & Deferring()
         & (receive.late | PlaneDue(receive.cycles + 1));
end;

-- The receiver can take the first beat of a brick in this cycle
function ReceiveFree() : boolean;
begin
  return !receive.active | receive.cycles + 1 >= FILL_CYCLES & !Holding();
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
    if slot[s].claimed & Owns(p) then
      return zeroWake.valid & zeroWake.slot = s;
    end;
    return slot[s].pinned & !Owns(p) | slot[s].waiters > 0 | slot[s].wake
           | zeroWake.valid & zeroWake.slot = s
           | zeroCheck.valid & zeroCheck.slot = s;
  end;
  return false;
end;

function EntryOf(p : PacketId) : 0..PARK_ENTRIES;
var
  count : 0..PARK_ENTRIES;
begin
  count := 0;
  for e : EntryId do
    if entry[e].parked & entry[e].id = p then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure WakeOn(q : PacketId; s : SlotId);
begin
  assert isundefined(packet[q].wakeSlot) "wake of a packet that holds a count";
  packet[q].wakeSlot := s;
  slot[s].waiters := slot[s].waiters + 1;
end;

-- Run one clock cycle. The environment picks whether a new ray is offered
-- and whether the fabric starts the next brick.

procedure Cycle(offer : boolean; start : boolean);
var
  before : array [SlotId] of Slot;
  miss : array [SlotId] of boolean;
  replace : array [SlotId] of boolean;
  pinNext : array [SlotId] of boolean;
  claimNext : array [SlotId] of boolean;
  keep : array [SlotId] of boolean;
  taken : array [EntryId] of boolean;
  written : array [EntryId] of boolean;
  fillMatch : array [EntryId] of boolean;
  zeroMatch : array [EntryId] of boolean;
  reservedNext : array [EntryId] of boolean;
  parkedNext : array [EntryId] of boolean;
  wokenNext : array [EntryId] of boolean;
  stall : boolean;
  priority : boolean;
  defer : boolean;
  hold : boolean;
  free : boolean;
  l5 : boolean;
  p : PacketId;
  hit : boolean;
  oldest : boolean;
  othersZero : boolean;
  lateBlock : boolean;
  canWait : boolean;
  recorded : boolean;
  recordSlot : SlotId;
  fromPending : boolean;
  path : PathId;
  point : PointId;
  woken : boolean;
  wakeSlot : SlotId;
  returning : boolean;
  parking : boolean;
  leaving : boolean;
  entering : boolean;
  enter : PacketId;
  take : boolean;
  done : boolean;
  doneSlot : SlotId;
  zero : boolean;
  writing : boolean;
  writeId : PacketId;
  writeSlot : SlotId;
  lateWoken : boolean;
  recordFill : boolean;
  recordZero : boolean;
  hasFree : boolean;
  freeEntry : EntryId;
  targetNext : EntryId;
  swap : boolean;
  wakeNext : Select;
  full : boolean;
  pickWake : boolean;
  pickSlot : SlotId;
  load : boolean;
  move : boolean;
  loadSlot : SlotId;
  plane : boolean;
begin
  before := slot;
  free := ReceiveFree();
  defer := Deferring();
  hold := Holding();
  done := fillDone.valid;
  if done then
    doneSlot := fillDone.slot;
  end;
  zero := zeroWake.valid;
  if zero then
    zero := before[zeroWake.slot].state = Valid;
  end;
  writing := parkWrite.valid;
  lateWoken := false;
  if writing then
    writeId := parkWrite.id;
    writeSlot := packet[writeId].parkSlot;
    lateWoken := parkWrite.woken;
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

  -- Select what enters L0: a returning packet, then a woken one, then a new one
  for e : EntryId do
    taken[e] := false;
  end;
  take := false;
  entering := false;
  if back then
    entering := true;
    enter := backId;
  elsif wake.valid then
    assert entry[wake.entry].parked & entry[wake.entry].woken "woken entry selected";
    take := true;
    taken[wake.entry] := true;
    entering := true;
    enter := entry[wake.entry].id;
    packet[enter].place := Looping;
    undefine packet[enter].parkSlot;
    undefine packet[enter].parkTag;
  elsif offer & entered < PACKETS then
    entering := true;
    enter := entered;
    packet[enter].place := Looping;
    packet[enter].age := entered;
    entered := entered + 1;
  end;

  -- Pass the packet at L5
  l5 := !isundefined(pipe[STAGES-1]);
  returning := false;
  parking := false;
  leaving := false;
  oldest := false;
  woken := false;
  for s : SlotId do
    pinNext[s] := before[s].pinned;
    claimNext[s] := before[s].claimed;
    replace[s] := false;
  end;
  if l5 then
    p := pipe[STAGES-1];
    path := packet[p].path;
    point := packet[p].point;
    oldest := Oldest(p);
    priority := packet[p].priority;
    packet[p].priority := false;

    -- Hold every lane in the cycle of fill_write_next. A priority pass
    -- ignores it, because its plane write was deferred.
    stall := writeNext.valid & !priority;
    woken := !isundefined(packet[p].wakeSlot);
    if woken then
      wakeSlot := packet[p].wakeSlot;
      assert !STRICT_COUNTS | before[wakeSlot].state = Valid "woken on a slot that is not valid";
    end;

    -- Look up the neighbourhood
    hit := true;
    for s : SlotId do
      miss[s] := Needs(path, point, s)
                 & !(before[s].state = Valid & before[s].tag = packet[p].want[s]);
      if miss[s] then
        hit := false;
      end;
    end;

    -- Replace free slots, never one held by a pin or by another woken packet
    for s : SlotId do
      othersZero := before[s].waiters = 0
                    | before[s].waiters = 1 & woken & wakeSlot = s;
      lateBlock := HOLD_ON_PARK & lateWoken & writeSlot = s;
      replace[s] := miss[s]
                    & (before[s].state = Invalid
                       | before[s].state = Valid & (!before[s].pinned | oldest)
                         & othersZero & !lateBlock);
    end;

    -- The oldest packet may not wait on a valid slot that it pins or
    -- misses (own_keep), even when it replaces that slot now. With one lane
    -- every miss is a miss of the lowest lane.
    canWait := false;
    for s : SlotId do
      keep[s] := before[s].state = Valid & oldest
                 & (before[s].pinned | KEEP_OWN_MISSES & CLAIMS & miss[s]);
      if miss[s] & !keep[s] then
        canWait := true;
      end;
    end;

    -- Record the lowest pending miss, else the lowest held slot
    recorded := false;
    fromPending := false;
    for s : SlotId do
      if !recorded & miss[s] & (before[s].state = Pending | replace[s]) then
        recorded := true;
        fromPending := true;
        recordSlot := s;
      end;
    end;
    for s : SlotId do
      if !recorded & miss[s] & before[s].state = Valid & !replace[s] & !keep[s] then
        recorded := true;
        recordSlot := s;
      end;
    end;

    -- Pin everything that the oldest packet needs, and claim the valid
    -- slots that it misses and cannot replace
    if PINNING & oldest then
      for s : SlotId do
        pinNext[s] := Needs(path, point, s);
      end;
    end;
    for s : SlotId do
      if oldest then
        claimNext[s] := CLAIMS & miss[s] & before[s].state = Valid & !replace[s];
      else
        claimNext[s] := before[s].claimed & !replace[s];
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
      if point = LastPoint(path) then
        packet[p].place := Done;
        leaving := true;
      else
        packet[p].point := point + 1;
        returning := true;
      end;

    elsif hit then

      -- Hold for the fill write. The oldest packet takes priority on its
      -- next pass once plane writes have held it WRITE_PASSES times in a row.
      returning := true;
      packet[p].priority := PRIORITY & oldest & writeCount >= WRITE_PASSES - 1;

    else

      -- Request each replaced slot
      for s : SlotId do
        if replace[s] then
          slot[s].state := Pending;
          slot[s].tag := packet[p].want[s];
          slot[s].flag := true;
        end;
      end;

      -- Park when the buffer has room, else go round again
      parking := canWait & room;
      if parking then
        assert recorded "park without a record";
      end;
      returning := !parking;
    end;

    -- Count the oldest packet's passes in a row that a plane write held.
    -- The count saturates at WRITE_PASSES, because only its reaching
    -- WRITE_PASSES - 1 matters and without priority passes it can run on.
    if oldest then
      if hit & stall then
        if writeCount < WRITE_PASSES then
          writeCount := writeCount + 1;
        end;
      else
        writeCount := 0;
      end;
    end;
  end;

  -- Cancel a release wake of a slot replaced now
  if CANCEL_ON_REPLACE & zero then
    if replace[zeroWake.slot] then
      zero := false;
    end;
  end;

  -- Wake entries parked on the filled slot or on a released held slot
  for e : EntryId do
    fillMatch[e] := false;
    zeroMatch[e] := false;
    if entry[e].parked & !entry[e].woken then
      if done & entry[e].slot = doneSlot then
        fillMatch[e] := true;
        WakeOn(entry[e].id, doneSlot);
      elsif zero & entry[e].slot = zeroWake.slot then
        zeroMatch[e] := true;
        WakeOn(entry[e].id, zeroWake.slot);
      end;
    end;
  end;

  -- Write the entry of the packet that parked last cycle, catching the
  -- wakes of this cycle
  for e : EntryId do
    written[e] := false;
  end;
  if writing then
    written[target] := true;
  end;
  recordFill := false;
  recordZero := false;
  if writing then
    assert !entry[target].parked | taken[target] "park entry overwritten";
    packet[writeId].place := Parked;
    if lateWoken then
      WakeOn(writeId, writeSlot);
    elsif done & writeSlot = doneSlot then
      recordFill := true;
      WakeOn(writeId, doneSlot);
    elsif zero & writeSlot = zeroWake.slot then
      recordZero := true;
      WakeOn(writeId, zeroWake.slot);
    end;
    entry[target].id := writeId;
    entry[target].slot := writeSlot;
  end;

  -- Update the park entries: a free entry for a parking packet, else the
  -- woken entry, whose packet swaps into L0 in the next cycle
  hasFree := false;
  for e : EntryId do
    if !hasFree & !entry[e].reserved then
      hasFree := true;
      freeEntry := e;
    end;
  end;
  if parking then
    if hasFree then
      targetNext := freeEntry;
    else
      assert wake.valid "park into a full buffer without a woken entry";
      targetNext := wake.entry;
    end;
  end;
  swap := parking & !hasFree & !take;
  for e : EntryId do
    reservedNext[e] := entry[e].reserved & !taken[e] | written[e];
    if parking then
      if targetNext = e then
        reservedNext[e] := true;
      end;
    end;
    parkedNext[e] := entry[e].parked & !taken[e] | written[e];
    if written[e] then
      wokenNext[e] := lateWoken | recordFill | recordZero;
    else
      wokenNext[e] := (entry[e].woken | fillMatch[e] | zeroMatch[e]) & !taken[e];
    end;
  end;
  clear wakeNext;
  undefine wakeNext.entry;
  for e : EntryId do
    if !wakeNext.valid & parkedNext[e] & wokenNext[e] then
      wakeNext.valid := true;
      wakeNext.entry := e;
    end;
  end;
  full := true;
  for e : EntryId do
    entry[e].reserved := reservedNext[e];
    entry[e].parked := parkedNext[e];
    entry[e].woken := wokenNext[e];
    if !reservedNext[e] then
      full := false;
      undefine entry[e].id;
      undefine entry[e].slot;
    end;
  end;
  if parking then
    target := targetNext;
  else
    undefine target;
  end;
  if !swap then
    wake := wakeNext;
  end;
  room := !full | wakeNext.valid & !swap;

  -- Reserve the entry of a packet that parks now
  clear parkWrite;
  undefine parkWrite.id;
  if parking then
    packet[p].place := Parking;
    packet[p].parkSlot := recordSlot;
    packet[p].parkTag := packet[p].want[recordSlot];
    parkWrite.valid := true;
    parkWrite.id := p;
    parkWrite.woken := WAKE_ON_PARK & fromPending & done & recordSlot = doneSlot;
  end;

  -- Write a plane of the fill
  if writeNow.valid then
    if !(slot[writeNow.slot].state = Pending & slot[writeNow.slot].tag = writeNow.tag) then
      error "fill write for a slot that does not expect it";
    end;
    data[writeNow.slot].owner := writeNow.tag;
    data[writeNow.slot].complete := writeNow.last;
  end;

  -- Complete the fill one cycle after its last write
  if done then
    slot[doneSlot].state := Valid;
    if starved <= FILL_BOUND then
      starved := starved + 1;
    end;
  end;

  -- Queue a wake for the next unclaimed slot in line
  pickWake := false;
  for s : SlotId do
    if !pickWake & before[s].wake & !before[s].claimed then
      pickWake := true;
      pickSlot := s;
    end;
  end;
  if pickWake then
    slot[pickSlot].wake := false;
    zeroWake.valid := true;
    zeroWake.slot := pickSlot;
  else
    clear zeroWake;
    undefine zeroWake.slot;
  end;

  -- Test the count one cycle after the pass that took it back, once the
  -- wakes of that cycle are counted
  if zeroCheck.valid then
    if before[zeroCheck.slot].waiters = 0 then
      slot[zeroCheck.slot].wake := true;
    end;
  end;
  if l5 & woken then
    zeroCheck.valid := true;
    zeroCheck.slot := wakeSlot;
  else
    clear zeroCheck;
    undefine zeroCheck.slot;
  end;

  -- Release the pins and claims of a packet that is no longer the oldest
  if !(l5 & oldest) & settle = 1 then
    for s : SlotId do
      pinNext[s] := false;
      claimNext[s] := false;
    end;
  end;
  for s : SlotId do
    if WAKE_ON_RELEASE & before[s].pinned & !pinNext[s] then
      slot[s].wake := true;
    end;
    slot[s].pinned := pinNext[s];
    slot[s].claimed := claimNext[s];
  end;
  if leaving & oldest then
    settle := SETTLE;
  elsif settle > 0 then
    settle := settle - 1;
  end;

  -- Advance the loop
  for k := STAGES-1 to 2 by -1 do
    if isundefined(pipe[k-1]) then
      undefine pipe[k];
    else
      pipe[k] := pipe[k-1];
    end;
  end;
  if entering then
    pipe[1] := enter;
  else
    undefine pipe[1];
  end;
  back := returning;
  if returning then
    backId := p;
  else
    undefine backId;
  end;

  -- Pass the fill's write registers on
  fillDone.valid := writeNow.valid & writeNow.last;
  if fillDone.valid then
    fillDone.slot := writeNow.slot;
  else
    undefine fillDone.slot;
  end;
  writeNow := writeNext;
  clear writeNext;
  undefine writeNext.slot;
  undefine writeNext.tag;

  -- Stage the beats of the brick in flight and announce each full plane.
  -- A deferred plane is staged one cycle late. A fabric that pauses once a
  -- plane absorbs that cycle, so only the deferred plane moves.
  if receive.active & !hold then
    receive.cycles := receive.cycles + 1;
    plane := receive.late | PlaneDue(receive.cycles);
    if plane & defer then
      receive.late := true;
    elsif plane then
      writeNext.valid := true;
      writeNext.slot := receive.slot;
      writeNext.tag := receive.tag;
      writeNext.last := (receive.late ? receive.cycles - 1 : receive.cycles) = LAST_PLANE;
      receive.late := false;
    end;
    if receive.cycles >= FILL_CYCLES then
      clear receive;
      undefine receive.slot;
      undefine receive.tag;
      undefine receive.cycles;
    end;
  end;

  -- Take the first beat of the next brick
  if start then
    if !(before[fabric[0].slot].state = Pending & before[fabric[0].slot].tag = fabric[0].tag) then
      error "fill for a slot that does not expect it";
    end;
    receive.active := true;
    receive.slot := fabric[0].slot;
    receive.tag := fabric[0].tag;
    receive.cycles := 0;
    receive.late := false;
    for i : SlotId do
      if i + 1 < fabricLength then
        fabric[i] := fabric[i + 1];
      end;
    end;
    fabricLength := fabricLength - 1;
    undefine fabric[fabricLength];
    waited := 0;
  elsif fabricLength > 0 & free then
    waited := waited + 1;
  end;

  -- Hand the port register to the fabric, which is always ready
  if port.valid then
    fabric[fabricLength].slot := port.slot;
    fabric[fabricLength].tag := port.tag;
    fabric[fabricLength].valid := true;
    fabricLength := fabricLength + 1;
  end;

  -- Move the request into the port register only when that register was
  -- empty, which spaces requests two cycles apart
  move := request.valid & !port.valid;
  if move then
    port := request;
  else
    clear port;
    undefine port.slot;
    undefine port.tag;
  end;

  -- Load the lowest flag into the request register
  load := false;
  for s : SlotId do
    if !load & before[s].flag then
      load := true;
      loadSlot := s;
    end;
  end;
  if load & (!request.valid | move) then
    assert slot[loadSlot].state = Pending "request from a slot that is not pending";
    slot[loadSlot].flag := false;
    request.valid := true;
    if REQUEST_LIMIT > 0 & requests <= REQUEST_LIMIT then
      requests := requests + 1;
    end;
    request.slot := loadSlot;
    request.tag := slot[loadSlot].tag;
  elsif move then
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
      undefine packet[p].wakeSlot;
      undefine packet[p].parkSlot;
      undefine packet[p].parkTag;
      packet[p].priority := false;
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
    for k : 1..STAGES-1 do
      undefine pipe[k];
    end;
    back := false;
    undefine backId;
    entered := 0;
    clear request;
    undefine request.slot;
    undefine request.tag;
    clear port;
    undefine port.slot;
    undefine port.tag;
    fabricLength := 0;
    waited := 0;
    clear receive;
    undefine receive.slot;
    undefine receive.tag;
    undefine receive.cycles;
    clear writeNext;
    undefine writeNext.slot;
    undefine writeNext.tag;
    clear writeNow;
    undefine writeNow.slot;
    undefine writeNow.tag;
    clear fillDone;
    undefine fillDone.slot;
    clear sample;
    undefine sample.id;
    undefine sample.point;
    for e : EntryId do
      clear entry[e];
      undefine entry[e].id;
      undefine entry[e].slot;
    end;
    clear parkWrite;
    undefine parkWrite.id;
    undefine target;
    clear wake;
    undefine wake.entry;
    room := true;
    clear zeroWake;
    undefine zeroWake.slot;
    clear zeroCheck;
    undefine zeroCheck.slot;
    settle := 0;
    writeCount := 0;
    starved := 0;
    requests := 0;
  end;
end;

-- Clock

ruleset offer : boolean; start : boolean do
  rule "cycle"
    (offer -> entered < PACKETS)
    & (start -> ReceiveFree() & fabricLength > 0)
    & (!start & ReceiveFree() & fabricLength > 0 -> waited < LATENCY_MAX - 1)
  ==>
  begin
    Cycle(offer, start);
  end;
end;

-- Start a new volume once the loop is idle

rule "new volume"
  entered = PACKETS
  & (forall p : PacketId do packet[p].place = Done end)
  & (forall s : SlotId do slot[s].state != Pending & !slot[s].wake end)
  & !sample.valid & !writeNow.valid & !writeNext.valid & !fillDone.valid
  & !zeroWake.valid & !zeroCheck.valid & settle = 0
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
  STRICT_COUNTS -> forall s : SlotId do
    slot[s].state = Pending -> slot[s].waiters = 0
  end;

invariant "waiter count matches the woken packets"
  forall s : SlotId do
    slot[s].waiters = WokenOn(s)
  end;

invariant "a parked packet has exactly one entry"
  forall p : PacketId do
    EntryOf(p) = (packet[p].place = Parked ? 1 : 0)
  end;

invariant "fills between samples stay bounded"
  starved <= FILL_BOUND;

invariant "every parked packet has a wake to come"
  forall p : PacketId do
    packet[p].place = Parked & isundefined(packet[p].wakeSlot) -> WakeComing(p)
  end;

invariant "a fill at full rate earns no priority pass"
  PLANE_CYCLES = 5 -> writeCount < WRITE_PASSES;

invariant "requests within the limit"
  REQUEST_LIMIT = 0 | requests <= REQUEST_LIMIT;

liveness "every packet samples"
  forall p : PacketId do packet[p].place = Done end;
