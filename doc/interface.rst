Samoa-RCE interface
===================

``samoa_rce`` takes ray packets, volume occupancy and voxel bricks on the core
clock ``clk``, and returns pixels and brick requests. A configuration ring on
its own clock ``ring_clk`` sets the rendering parameters and reads the status
counters. This document gives what you see at the ports and in the ring
segment: the timing, the formats, the reset behaviour, the rules that the
surroundings must keep, and the outcome wherever two requests meet on one
address or resource. How the block computes a pixel is fixed in the
specification.

Ports
-----

Every handshake is valid/ready. A transfer happens on a rising edge of ``clk``
with valid and ready both high. Every ready and valid output is driven from a
register, and every input but two goes straight into a register. The two
exceptions are ``pix_ready`` and ``req_ready``. Each passes through one or two
gates into the load enable of its port register, because the port must know in
the cycle of the edge whether the word it holds was taken. A registered ready
would need a ready latency and a skid buffer that this interface does not
define.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - while the logic behind it is in reset
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     -
     -
   * - ``ray_valid``, ``ray_data``
     - in
     - 1, 448
     - ``clk``
     - 530 ps
     - ignored
   * - ``ray_ready``
     - out
     - 1
     - ``clk``
     - 530 ps
     - 0
   * - ``fill_tvalid``, ``fill_tdata``, ``fill_tuser``, ``fill_tlast``
     - in
     - 1, 128, 13, 1
     - ``clk``
     - 640 ps
     - ignored
   * - ``fill_tready``
     - out
     - 1
     - ``clk``
     - 640 ps
     - 0
   * - ``req_valid``, ``req_data``
     - out
     - 1, 16
     - ``clk``
     - 640 ps
     - 0, undefined
   * - ``req_ready``
     - in
     - 1
     - ``clk``
     - 640 ps
     - ignored
   * - ``pix_valid``, ``pix_data``
     - out
     - 1, 128
     - ``clk``
     - 470 ps
     - 0, undefined
   * - ``pix_ready``
     - in
     - 1
     - ``clk``
     - 470 ps
     - ignored
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     -
     -
   * - ``ring_ctl``, ``ring_in``
     - in
     - 2, 8
     - ``ring_clk``
     - 4 ns
     - ignored
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - 4 ns
     - 0
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 4 ns in ``shift``
     - not reset, held at 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21 each
     - bit 20 on ``ring_clk``
     - 4 ns in ``shift``
     - not reset, unused in ``func``

Handshakes and timing
---------------------

A source of an input interface (rays and fill) may raise valid at any time and
must then hold valid and its data unchanged until the transfer. The block does
the same on its outputs (requests and pixels). It never lowers a valid without
a transfer and never changes the data under a raised valid. A ready may rise
and fall without a transfer, on either side. ``ring_ctl`` and ``ring_in`` are
sampled on every rising edge of ``ring_clk``, and ``ring_out`` changes only
after a rising edge of ``ring_clk``.

A budget is the part of the cycle that the logic outside the block uses,
counted from the mean arrival of the clock at the block's registers. The
registers on port paths lie within the kit's port-skew window of that mean.
An input may change right after the clock edge (a minimum delay of 0), and the
block meets hold for it.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget outside
     - left inside the block
   * - ``ray_*``
     - ``func``
     - 530 ps
     - 646 ps
   * - ``fill_*``, ``req_*``
     - ``func``
     - 640 ps
     - 536 ps
   * - ``pix_*``
     - ``func``
     - 470 ps
     - 706 ps
   * - ``ring_*``
     - both
     - 4 ns
     - 6 ns
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``func``
     - 588 ps
     - 588 ps
   * - every port
     - ``shift``
     - 4 ns
     - 6 ns

Resets
------

``rst_n`` resets the core, which is everything on ``clk``. ``ring_rst_n``
resets the ring segment and its side of the crossings, on ``ring_clk``. Both
are active low and synchronous, each behind a two-flop reset synchronizer, and
both clocks must run during either reset. Outside a reset ``ring_clk`` may stop.
The core goes on rendering, and updates and captures resume when the clock
runs again.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - low for 64 rising edges of ``clk``
   * - ``ring_rst_n``
     - low for 8 rising edges of ``ring_clk``

Count the rising edges of the reset's own clock at which the reset input is
low as edges 1, 2, 3 and so on. A port can still complete a transfer on edges 1
to 3. The registers take their reset values at edge 3, and from edge 4 no port
of that domain takes a transfer until the reset ends. An input taken on edges 1
to 3 is lost with the reset, and an output taken on them has left the block.
After the reset input rises, count the rising edges at which it is high in the
same way. The logic leaves reset at edge 3, and a port can take its first
transfer at edge 4. Keep ``ring_ctl`` at 0 (hold) on edges 1 to 3 after
``ring_rst_n`` rises. The ring has no ready, and an operation on edge 3 would
act while the status snapshot still holds its reset value.

A core reset alone does the following:

* It empties the loop, the park buffer, the pixel queue and the request flags,
  and frees every packet ID. Packets in flight are lost, and their pixels never
  leave.
* It makes every slot invalid and the volume not built, so rays are refused
  until a new occupancy has been built.
* It drops an occupancy in progress. Its remaining beats are dropped and
  counted as they arrive.
* Fills that answer requests sent before the reset are dropped and counted as
  unexpected. A brick that the reset cuts is either finished by the fabric up
  to its ``fill_tlast``, when its remaining beats are dropped and counted once
  in ``unexpected``, or not continued at all.
* It returns the core's pending and active configuration to their reset values.
  The ring's shadow keeps the last update, so a capture shows the shadow and not
  the configuration that the core uses, until you update again.
* It clears the status counters and flags.
* The core's side of both crossings returns to idle. A configuration whose
  request is still high when the core leaves reset is taken then.

A ring reset alone does the following:

* It returns the ring segment and the ring's configuration shadow to the reset
  values in the segment table below. ``ring_ctl`` is ignored during the reset.
* It does not send the reset values to the core. The core keeps its
  configuration, its counters and its traffic, and rendering goes on.
* The ring's side of both crossings returns to idle. An update reaches the
  core whole or not at all when a ring reset starts within 12 ``ring_clk``
  cycles after it, and it reaches the core otherwise.

Both resets together do both. The macros are not reset, and their contents do
not matter until a volume is built.

Ray packets
-----------

Lane ``i`` (0 top left, 1 top right, 2 bottom left, 3 bottom right) occupies
``ray_data[108*i +: 108]``. Within a lane, from the least significant bit:
entry x ``[19:0]``, entry y ``[39:20]``, entry z ``[59:40]`` (unsigned 7.13
voxels), then step x ``[75:60]``, step y ``[91:76]``, step z ``[107:92]``
(signed 0.15 voxels a step). ``ray_data[447:432]`` is the packet's pixel
address. A zero step marks a lane with no ray. Entries lie in [0, 127) and
each step has a Euclidean length of at most one voxel.

``ray_ready`` is low while no volume is built, while an occupancy beat waits
at the fill port, and while all 16 packet IDs are in use.

In normal operation the ray generator offers packets once a volume is built,
and the block takes them as long as it has a free packet ID. A packet takes the
lowest free ID as it leaves the port register, at the latest when the next
packet is accepted, and gives it back when its pixel leaves, so up to 16
packets are in flight. ``ray_ready`` can also be low for a few cycles
while fewer than two IDs are free or while an accepted packet waits for its
turn at L0. No packet is accepted from the third rising edge of ``clk`` after
occupancy beat 0 is first offered until the new volume is built, nor while any
other occupancy beat waits at the port.

The block does not check entries and steps. A packet whose lanes all have a
zero step, or any packet while the step limit is 0, gives a pixel of empty
lanes.

Fill stream
-----------

``fill_tuser[12]`` marks an occupancy beat.

Occupancy. 256 beats in cell order (x fastest), bit ``j`` of beat ``k`` is
cell ``128k + j``, so cell ``(cx, cy, cz)`` is bit ``cx + 32*(cy % 4)`` of beat
``8*cz + cy/4``. ``fill_tuser[7:0]`` carries the beat number, and
``fill_tuser[11:8]`` is ignored. An occupancy is taken only from beat 0, with
``fill_tlast`` on beat 255. Any other occupancy beat is dropped and counted.

Brick. 32 beats with ``fill_tuser[12] = 0`` and ``fill_tuser[11:0]`` the brick
index ``{bz, by, bx}`` on every beat, ``fill_tlast`` on beat 31. Byte ``j`` of
beat ``b`` (``fill_tdata[8*j +: 8]``) is the voxel at brick-local
``x = j % 8``, ``y = 2*(b % 4) + j/8``, ``z = b/4``.

The fill stream is shared and in order. A new occupancy may be offered only
after every request has had its fill and the last pixel of the old volume has
left. The first ray packet of a new volume may be offered only after that
volume's occupancy beat 255 has been accepted.

Occupancy in detail
~~~~~~~~~~~~~~~~~~~

Beat 0 (without ``fill_tlast``) starts an occupancy. The fill port has a
two-beat input buffer, because ``fill_tready`` comes from a register, so up to
two beats can be taken at the port before the block looks at them. Beat 0 is
then held in that buffer, with ``fill_tready`` low, until no packet is in
flight and no slot is pending. Its acceptance into the builder starts a new
volume: every slot becomes invalid, the volume is no longer built, and a
pending configuration becomes active. Beats 1 to 255 must follow in order, and
``fill_tlast`` must be high on beat 255 and on no other beat. The forward sweep
runs as the beats arrive, so ``fill_tready`` paces the occupancy, and the
backward sweep follows beat 255. A build takes about 5,000 cycles, after which
the volume is built and rays are accepted again. A beat 0 that arrives during a
build is held in the port's buffer in the same way, with ``fill_tready`` low,
until the build ends and the new volume starts.

An occupancy beat that does not fit is dropped and adds one to
``occ_dropped``. That is any beat other than beat 0 while no occupancy is in
progress, beat 0 with ``fill_tlast``, and, while an occupancy is in progress,
a beat with another number than the next one or with ``fill_tlast`` on the wrong
beat. A beat that does not fit also ends an occupancy in progress. The volume
then stays unbuilt until a whole occupancy arrives, starting with beat 0. The
beats already taken are not counted. While no occupancy is in progress, a beat
that does not fit leaves a built volume built and a running build running.

Bricks in detail
~~~~~~~~~~~~~~~~

The block reads a brick's index from its first beat. The brick is taken when
its slot ``{bz[1:0], by[1:0], bx[1:0]}`` is pending with its tag ``{bz[3:2],
by[3:2], bx[3:2]}``. Every fourth beat completes a z-plane, which is written
into the cache, and the write of the last plane makes the slot valid and wakes
the packets parked on it. Any other brick is accepted, dropped whole and
counted once in ``unexpected``, and it changes no slot. A brick is never
refused, but ``fill_tready`` can fall for a few cycles around each plane write.
The block does not check a brick's framing. A brick must have exactly 32 beats,
the same index on every beat and ``fill_tlast`` on beat 31.

Requests
--------

``req_data`` is ``{volume[3:0], brick[11:0]}``, with the volume index from the
active configuration.

A request is sent for each slot that a miss makes pending, once, and each one
adds one to ``misses``. Waiting requests leave at most one every two cycles, lowest slot first.
``req_valid`` and ``req_data`` hold until ``req_ready`` takes them, and further
requests wait behind. The fabric answers each request with one fill of that
brick, in any order and after any latency.

Pixels
------

``pix_data[127:112]`` is the pixel address. Lane ``i`` is
``pix_data[28*i +: 28] = {depth[7:0], opacity[9:0], luminance[9:0]}``.
Pixels leave in the order that their packets finish, which is free.

A lane without a ray gives the field of a cleared accumulator, with depth 255,
opacity 0 and luminance 0. Every accepted packet gives exactly one pixel
unless a core reset removes it. A packet leaves the loop only with a credit for
the pixel queue, which holds four pixels, so while ``pix_ready`` is low the
packets go round the loop, the IDs run out and ``ray_ready`` falls. No pixel is
lost or reordered by back-pressure beyond the free order above.

Configuration ring
------------------

``ring_ctl`` selects the operation on each rising edge of ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - ``ring_ctl``
     - operation
   * - 0
     - hold
   * - 1
     - shift: ``ring_in`` into byte 0, byte ``i`` into byte ``i+1``
   * - 2
     - capture: status into bytes 9 to 23, the ring's configuration shadow into bytes 0 to 8
   * - 3
     - update: bytes 0 to 8 into the ring's configuration shadow, which is then sent to the core

``ring_out`` is byte 23 of the segment, from a register. After 24 shifts the
first byte shifted in stands at offset 23 and the last at offset 0.

The segment is 24 bytes. Multi-byte fields are little endian.

.. list-table::
   :header-rows: 1

   * - offset
     - field
     - width
     - reset
     - meaning
   * - 0
     - ``ramp_low``
     - 8
     - 0x20
     - density at or below which opacity is zero
   * - 1
     - ``ramp_gain``
     - 8
     - 0x40
     - opacity gain, in eighths per density step
   * - 2, 3
     - ``ramp_max``
     - 10
     - 0x3ff
     - largest sample opacity
   * - 4, 5
     - ``threshold``
     - 10
     - 0x3f0
     - opacity at which a lane terminates
   * - 6
     - ``volume``
     - 4
     - 0
     - volume index sent with each request
   * - 7, 8
     - ``step_limit``
     - 12
     - 0xfff
     - a lane ends when its step index reaches this
   * - 9 to 12
     - ``samples``
     - 32
     - 0
     - samples issued
   * - 13 to 16
     - ``passes``
     - 32
     - 0
     - loop passes
   * - 17, 18
     - ``packets``
     - 16
     - 0
     - packets that have taken an ID
   * - 19, 20
     - ``misses``
     - 16
     - 0
     - brick requests, each counted as it is queued for the port, which can be
       up to two requests before the fabric takes it
   * - 21
     - ``unexpected``
     - 8
     - 0
     - brick fills dropped
   * - 22
     - ``occ_dropped``
     - 8
     - 0
     - occupancy beats dropped
   * - 23
     - ``flags``
     - 8
     - 0
     - bit 0 volume built, bit 1 packets in flight, bit 2 configuration pending

Counters wrap. The status fields read as zero after a core reset.

Bits of a byte above its field's width are ignored by an update and read as
zero after a capture. ``samples`` counts the samples that the loop issues,
including those of lanes that the compositor already marked done, because the
loop sees a termination late. ``passes`` counts every packet that passes L5.

To configure the block, shift the 24 bytes in, the byte meant for offset 23
first, and then update. To read the status, capture and shift 24 times, which
puts byte 23 on ``ring_out`` first and byte 0 last. A capture and an update can
follow each other on successive edges.

Crossings
~~~~~~~~~

An update reaches the core within 12 ``ring_clk`` cycles, even when an earlier
update is still crossing. An update that comes while the previous one is still
crossing is sent when that one completes, so the core always ends with the last
update. The core holds what it receives as its pending configuration, and
``flags`` bit 2 is set. The pending configuration becomes active when occupancy
beat 0 is accepted, and bit 2 clears then, so a volume renders with one
configuration from start to end. The volume index in requests and every
rendering parameter follow the active configuration only.

The core sends its status continuously. A capture returns a consistent
snapshot that is at most 12 ``ring_clk`` cycles old. A capture in the first 12
``ring_clk`` cycles after a ring reset ends returns a consistent snapshot that
can be from before or during the reset. After a core reset ends, a
capture taken 12 ``ring_clk`` cycles or more later reads the counts since the
reset.

Scan
----

In ``func`` ``scan_en`` is 0 and the scan ports are not used. In ``shift``
``scan_en`` is 1, ``clk`` and ``ring_clk`` both run at 10 ns, and each
``scan_in[i]`` shifts through its chain to ``scan_out[i]``. Bits 0 to 19 are
the chains on ``clk`` and bit 20 is the chain on ``ring_clk``. Each chain holds
fewer than 1,100 flops and inverts at every flop. The scan ports stand in the
RTL with ``scan_out`` tied low, and they are wired when the chains are
stitched.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Two lanes of a packet on one distance bank
     - Lanes that need the same word share the read. The lowest active lane takes the bank, and a lane that needs another word of it makes the pass a fine pass. Pixels do not change, only the number of passes.
   * - Two lanes of a packet on one voxel bank
     - Lanes that need the same word share it. Otherwise the lane with the lowest step index wins, and among equal step indices the lowest lane. The others hold, with no sample and no move, and try again in the packet's next pass. Pixels do not change.
   * - A fill write against sample reads
     - The write takes the four banks of its z parity in the cycle after ``fill_write_next``, and no lane samples in that cycle. The lanes of that pass hold.
   * - A read of a brick against a later fill of its slot
     - The read comes first. The last read of the old brick comes two cycles after its last lookup at L5. The first write of the new brick comes at least eight cycles after that lookup, because the miss that replaces the slot, its request, four fill beats and the write announcement come between.
   * - Two bricks on one slot
     - The slot holds one of them. A miss replaces a valid slot only when it is not pinned and has no woken waiters other than the missing packet. Every packet parked on the slot wakes when the slot is filled, and packets parked for the other brick wake again when the woken ones have passed, so every packet finishes. Which brick is resident first is free.
   * - Two lanes of one packet missing different bricks on one slot
     - The lower lane's brick is requested.
   * - Two packets that need the same two slots for different bricks
     - The oldest packet in flight pins the slots of its lowest active lane, so its bricks stay until that lane samples, and neither packet can evict the other forever.
   * - Several slots waiting to request
     - At most one request every two cycles, lowest slot first.
   * - A returning packet, a woken packet and a new packet at L0
     - The returning packet enters first, then the woken one, then the new one. A new packet waits in the ray input, and ``ray_ready`` can stay low meanwhile.
   * - A packet that must park against a full park buffer
     - It swaps with a woken packet when one waits, which then enters L0 in the next cycle. Otherwise it goes round again.
   * - A packet that would exit without a pixel credit
     - It goes round again.
   * - An occupancy against outstanding fills or packets in flight
     - ``ray_ready`` falls. Beat 0, and possibly beat 1, are taken into the port's input buffer, and then ``fill_tready`` stays low until no packet is in flight and no slot is pending, when the new volume starts. A fill that a packet in flight needs meanwhile cannot pass the waiting beat, and the block hangs. This is why the surroundings must keep rule 1 below.
   * - A configuration update during rendering
     - It stays pending until the next occupancy beat 0 is accepted. Until then the volume index and every parameter of the old configuration apply.
   * - An update during a core reset
     - The ring waits, and the core takes the update as pending when it leaves reset.
   * - A brick fill for a slot that is not pending with its tag
     - Dropped whole and counted in ``unexpected``. This covers a second fill of one brick and a fill after a core reset.
   * - A brick fill in the middle of an occupancy
     - No slot is pending during a build, so it is dropped and counted in ``unexpected``. The occupancy goes on.
   * - A stray or out-of-order occupancy beat
     - Dropped and counted in ``occ_dropped``. An occupancy in progress ends, and the volume stays unbuilt until a whole occupancy arrives. With no occupancy in progress, a built volume stays built and a running build goes on.
   * - Rays offered at a volume boundary
     - From the third rising edge after the new occupancy's first beat is offered, packets wait at the port until the new volume is built. A packet taken before that is traced through the old volume. For a packet of the new volume this gives a wrong pixel, and its misses can hang the block, which is why the surroundings must keep rule 2 below.
   * - Several status events in one cycle
     - All are counted.

Rules for the surroundings
--------------------------

The block relies on these rules and does not check them.

1. Offer a new occupancy only after every request has had its fill and the last
   pixel of the old volume has left. After a core reset only the fills count,
   because the packets in flight are gone.
2. Offer the first ray packet of a new volume only after that volume's
   occupancy beat 255 has been accepted.
3. Answer every request with one fill of that brick. Send each brick as 32
   beats with the same index and ``fill_tlast`` on beat 31, and each occupancy
   as beats 0 to 255 with ``fill_tlast`` on beat 255.
4. Keep entries in [0, 127) and steps at most one voxel long.
5. Hold each valid and its data until the transfer.
6. Hold each reset low for at least its minimum length, with both clocks
   running.
7. Keep ``scan_en`` at 0 in ``func``.
