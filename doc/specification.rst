Samoa-RCE specification
=======================

Samoa-RCE is the distance-field volume ray-cast engine of the 4D ultrasound
rendering chip. It takes the occupancy of a 128-cubed volume, builds a skip
distance field from it, and then casts 2x2 ray packets through the volume.
Empty space is crossed in jumps that the distance field makes safe. Near
tissue each ray steps one sample at a time, reads its trilinear neighbourhood
from a voxel cache that holds 64 bricks of 8x8x8 voxels, and composites the
samples front to back. Bricks that are not resident are requested from the
memory fabric while the packet waits in a park buffer.

The block is one flat level, ``samoa_rce``, on ASAP7 at 850 MHz
(1.176 ns) at the slow corner (SS, 0.63 V, 100 C), with twelve
``fakeram_256x128`` macros: four distance banks and eight voxel banks.
Port timing, formats and the register map are given in the interface
document. This document describes how the block works and fixes every
rule that the reference model and the testbench rely on. Its later sections
derive the floorplan, the power grid, the clock tree and the timing budgets,
and say how the block is verified.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``samoa_ray_in``
     - ray port skid buffer, packet unpacking, packet ID allocation and release
   * - ``samoa_step_loop``
     - the six-stage loop L0 to L5, the four distance banks and their arbitration
   * - ``samoa_residency``
     - slot table, miss detection, request flags, wake-up and pinning
   * - ``samoa_park``
     - eight park entries, wake selection and swap
   * - ``samoa_req_tx``
     - request port
   * - ``samoa_fill_rx``
     - fill port, occupancy beat checks, brick fill acceptance and staging
   * - ``samoa_voxel_cache``
     - eight voxel banks, fill writes, scratch access, read registers, lane select
   * - ``samoa_sampler``
     - one lane of trilinear interpolation and opacity ramp (``LANES`` copies)
   * - ``samoa_compositor``
     - per packet and lane accumulators, termination, pixel formation
   * - ``samoa_pix_out``
     - pixel queue and pixel port
   * - ``samoa_dist_build``
     - forward and backward 3-4-5 chamfer sweeps, radius table, distance bank writes
   * - ``samoa_ring``
     - ring segment, configuration shadows, status counters, clock-domain crossings
   * - ``samoa_sram_256x128``, ``samoa_clock_gate``, ``samoa_sync``, ``samoa_reset_sync``
     - wrappers of the macro, the ICG cell and the synchronizers

``LANES`` is the top parameter (default 4, legal 2 to 4). A packet always has
four lanes; ``LANES`` sets only the number of sampler copies.

Coordinates and positions
-------------------------

Voxel coordinates run from 0 to 127 on each axis. A cell is 4x4x4 voxels
(``c = v >> 2``, 32 cells an axis). A brick is 8x8x8 voxels
(``b = v >> 3``, 16 bricks an axis); its index is ``{bz, by, bx}`` (12 bits).

Inside the block a lane position is a 24-bit two's complement number per axis
in units of 2^-15 voxel: sign bit, carry bit, 7 integer bits and 15 fraction
bits. An entry coordinate (unsigned 7.13) is extended by two zero fraction
bits. A step component (signed 0.15, 16 bits) is sign-extended. The sampled
volume is [0, 127) on each axis, which is ``0 <= p < 127 * 2^15``.

A lane is active at entry when its step is not zero and the step limit is not
zero. The generator clips entries into the sampled volume and scales each step
to a Euclidean length of at most one voxel.

Each lane keeps its step index ``n`` (12 bits). Its position is always
exactly ``entry + n * step``, because every move adds ``k * step`` and adds
``k`` to ``n``. A lane leaves when, after a move, its position is outside
[0, 127) on any axis, or ``n >= step_limit``, or when the compositor has
marked it done. A packet with no active lane exits.

Step limit and largest step index
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane samples only while ``n < step_limit``. The largest step index at a
sample is therefore ``step_limit - 1``, and ``smp_step`` holds it in 12 bits.
A move adds up to 60 to ``n`` (a jump of ``4 * 15`` steps), so the exit test
must compare the 13-bit sum ``n + k`` with the limit. A 12-bit sum would wrap
for any limit of 4037 or more and keep a lane that has to leave. Because a lane
that reaches the limit leaves, the stored ``n`` of an active lane never needs
more than 12 bits.

The same jump moves a position by at most 60 voxels on each axis. A position
lies in [0, 127) before a move, so after it the position lies in [-60, 187),
well inside the range of the 24-bit position, and a jump never wraps back into
the volume.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - largest step index at a sample, with the largest limit
     - 4094
   * - largest step index plus jump at the exit test
     - 4094 + 60 = 4154, 13 bits
   * - largest position after a move, any axis
     - below 127 + 60 = 187 voxels
   * - smallest position after a move, any axis
     - -60 voxels
   * - longest ray inside the volume
     - 127 x sqrt(3) = 220 voxels

With steps of one voxel a ray leaves the volume after about 220 steps. The
limit therefore binds only for steps shorter than about 0.054 voxel or for a
limit set below the ray's length. The pass count has no limit, because passes
depend on traffic.

The step loop
-------------

Each cycle one packet enters L0: a packet returning from L5 first, then a
woken parked packet, then a new packet. A packet is back at its distance read
six cycles after leaving it.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - L0
     - lane cells, distance bank arbitration, distance addresses to the macros
   * - L1
     - distance read, data registered at the macro pins
   * - L2
     - nibble select, radius of each lane, minimum over active lanes gives ``r``
   * - L3
     - ``k = 4r``, or 1 when ``r`` is 0; offsets ``k * step`` per lane and axis
   * - L4
     - position add, exit test, brick and slot coordinates of the sample position
   * - L5
     - residency compare, voxel bank arbitration, sample issue, park, exit or return

Distance banks
~~~~~~~~~~~~~~

The four distance macros hold one 4-bit radius per cell. For a cell
``(cx, cy, cz)``:

* bank ``= {cx[0] ^ cz[0], cy[0] ^ cz[0]}`` (2 bits, the first bit is the MSB);
* word address ``= {cz[4:2], cy[4:2], cx[4:3]}`` (8 bits);
* nibble ``= {cz[1:0], cy[1], cx[2:1]}`` (5 bits), the radius is
  ``word[4*nibble +: 4]``.

Any 2x2 block of cells in any axis plane falls in four different banks.

At L0 each active lane names the bank and word of its cell. For each bank the
lowest active lane that needs it takes it, and every lane that needs the same
word shares the read. A lane that needs another word of a bank already taken
makes the pass a fine pass (``r = 0``). This costs only speed.

Radius rule
~~~~~~~~~~~

A jump of ``k`` steps from position ``p`` skips the samples at
``p + j * step`` for ``0 <= j < k``. Each lies within ``(k - 1)`` voxels of
``p``, because a step is at most one voxel long. A sample at ``q`` reads the
voxels ``floor(q)`` and ``floor(q) + 1`` on each axis, so it touches an
occupied cell ``o`` only when ``4*o - 1 <= q < 4*o + 4`` on every axis.

For a point ``p`` in cell ``c`` and an occupied cell ``o`` with
``D = c - o``, the distance from ``p`` to that box is at least
``G(D) = sqrt(sum over axes of max(0, 4*|D_a| - 5)^2)`` voxels. A jump of
``k = 4r`` steps is therefore safe when ``G(D) >= 4r`` for every occupied
``o``, since the skipped samples lie within ``4r - 1`` voxels.

The distance builder computes the 3-4-5 chamfer distance ``d`` from every
cell to the nearest occupied cell, saturated at 255. For a displacement with
sorted magnitudes ``a >= b >= c`` the chamfer length is ``3a + b + c``, and
every occupied cell lies at chamfer length ``d`` or more. The stored radius is

``r(d) = min(15, max { r : 16 r^2 <= G(D)^2 for every D in [-31, 31]^3 with 3a + b + c >= d })``

with ``r(0) = 0``. The table of ``r(d)`` is computed by enumeration over all
displacements of the 32-cubed grid, which is the proof that each stored
radius is a lower bound. The reference model (``model/samoa_model.py``,
function ``radius_table``) computes it and checks the result against exact
Euclidean distances on random volumes. The builder holds the table as
thresholds: ``r(d)`` is the number of thresholds that ``d`` reaches.

Jumps and fine passes
~~~~~~~~~~~~~~~~~~~~~

``r`` is the minimum radius over the active lanes. A pass with ``r > 0`` is a
jump: every active lane adds ``4r * step`` and ``4r`` to ``n``, and nothing is
sampled. A pass with ``r = 0`` is a fine pass: each active lane that can sample
samples at its current position, then adds one step. A lane that cannot sample
holds: no sample and no move. Skipping gives exactly the image of plain
stepping when the occupancy is true (a cell is occupied when any of its voxels
exceeds ``ramp_low``), because a sample with every voxel at or below
``ramp_low`` has zero opacity.

A lane of a fine pass can sample when all of these hold:

* every brick of its neighbourhood is resident (residency hit);
* no fill write takes the voxel banks in the cycle of its read
  (``fill_write_next``);
* it wins every voxel bank that it needs.

Voxel bank arbitration
~~~~~~~~~~~~~~~~~~~~~~

Voxel bank ``{x[0], y[0], z[0]}`` holds the voxels of that parity. Every
lane's 2x2x2 neighbourhood has exactly one voxel in each bank. The word of a
voxel is at address ``{slot, z[2:1]}`` and holds the 16 voxels of one parity
in one z-plane of one brick, voxel ``{y[2:1], x[2:1]}`` at
``word[8*index +: 8]``.

Lanes that need the same word of a bank share it. When lanes need different
words of one bank, the lane with the lowest step index wins, and among equal
step indices the lowest lane. The others hold. Serving the lowest step index
first keeps the lanes of a packet together, so they do not drift into
different bricks of one slot and evict each other.

Near-tissue rate
~~~~~~~~~~~~~~~~

Near tissue every pass is a fine pass. With six or more packets in the loop,
one pass leaves L5 in every cycle, so the rate in samples per cycle equals the
number of lanes that sample in a pass. The figures below assume that every
brick is resident and that no fill write takes the voxel banks.

A lane needs one word in each of the eight voxel banks, at address
``{slot, z[2:1]}`` of the voxel that it reads there. Lanes whose voxels in one
bank lie in the same brick and the same z-plane read one word and share it.
Two lanes conflict on a bank only when they need different bricks or different
z-planes there.

A view along z puts all lanes of a packet on one z-plane, and they step
together. In every bank all lanes read the same z-plane, so a packet that lies
in one brick across x and y has no conflict, and all four lanes sample in every
pass at either pitch.

A view along x puts lanes 0 and 1 at one z and lanes 2 and 3 at ``z + pitch``
(a view along y behaves the same way). At a pitch of 1 voxel the upper row
reads the planes ``z0`` and ``z0 + 1`` and the lower row ``z0 + 1`` and
``z0 + 2``. In the four banks of the parity of ``z0 + 1`` both rows read plane
``z0 + 1`` and share the word. In the other four banks the upper row needs
plane ``z0`` and the lower row plane ``z0 + 2``, which are different words. The
row with the lower step index wins all four banks, and with equal indices the
row of lane 0 wins. One row samples and moves. In the next pass the other row
has the lower index and wins. The rows take turns, stay within one step of each
other, and give 2 samples per cycle. At a pitch of 0.5 voxel both rows read the
same two planes when the fraction of ``z`` is below 0.5, which gives 4 samples
per cycle, and they conflict as above otherwise. Over all fractions that is 8
samples in 3 passes, or 2.67 samples per cycle.

A packet whose lanes need different bricks along an image axis adds a conflict
of the same kind between the lanes on either side of the brick edge, which then
take turns too. Along z in a view along x or y this adds nothing, because the
two rows either read the same planes or take turns already. The lanes need
different bricks along one image axis with a probability of 1/8 at a pitch of
0.5 and 2/8 at a pitch of 1. The last column of the table averages over packet
positions, with every lane taking the same number of steps.

.. list-table::
   :header-rows: 1

   * - view
     - pitch (voxel)
     - bank conflicts in a pass, clear of brick edges
     - samples per cycle, clear of brick edges
     - samples per cycle, averaged over positions
   * - along z
     - 0.5
     - none
     - 4
     - 3.16
   * - along z
     - 1
     - none
     - 4
     - 2.56
   * - along x or y
     - 0.5
     - 4 banks, when the fraction of ``z`` is 0.5 or more
     - 4 or 2, 2.67 on average
     - 2.37
   * - along x or y
     - 1
     - 4 banks
     - 2
     - 1.60

With ``LANES`` below 4 each figure is divided by ``ceil(4/LANES)``, which is 2
for ``LANES`` of 2 and of 3.

The sustained workload views along z at a pitch of 1 with packets clear of
brick edges, so it measures the full rate of 4 samples per cycle. The view
along x runs through more than 32 voxels of tissue, which shows that the rows
of a packet stay together, and its rate of 2 samples per cycle is recorded
only.

Residency, parking and replay
-----------------------------

The cache is direct mapped with 64 slots. A brick's slot is
``{bz[1:0], by[1:0], bx[1:0]}`` and its tag ``{bz[3:2], by[3:2], bx[3:2]}``.
Any 4x4x4 block of bricks is resident together. The eight bricks of a
neighbourhood fall in eight different slots.

Each slot is invalid, pending with a tag, or valid with a tag. A valid slot
counts its woken waiters (4 bits). A slot may also be pinned.

Lookup at L5 (fine passes only). For each active lane, each brick of its
neighbourhood is looked up. A lane hits when all of them are valid with
matching tags. For each brick that misses, in order of lane and then brick:

1. On an invalid slot, the slot becomes pending with the brick's tag and its
   request flag is set.
2. On a valid slot with another tag, no woken waiter other than this packet,
   and no pin of another packet, the same happens (the slot is replaced). The
   oldest packet does not replace a slot that holds a brick of its lowest
   active lane, even for another lane's miss.
3. On a pending slot, nothing is sent.
4. On a valid slot that is pinned by another packet or has other woken
   waiters, nothing is sent. Such a slot is held.

Requests leave from the flags, lowest slot first, at most one every two
cycles. When two lanes of one packet miss different bricks on one slot, the
lower lane's brick is requested.

Pinning. The oldest packet in flight (by entry order) pins every slot that its
lowest active lane needs, whether valid, pending or holding another brick,
each time it passes L5 on a fine pass. Only the oldest packet may replace a
pinned slot. The pins are renewed at each of its fine passes, cleared at its
jump passes, and cleared when it is no longer the oldest. Pinning guarantees
progress: the bricks that the oldest packet's lowest lane needs are requested
for it and cannot be taken by another packet before its next pass. Without it
two packets that each need the same two slots for different bricks can evict
each other forever. Under slot contention the time a packet takes to finish
has no bound beyond this progress.

Claims. A valid slot that the oldest packet's lowest lane misses, and that the
packet cannot replace because the slot still has other woken waiters, is
claimed until the packet's next pass. A claimed slot stays out of the wake
queue, so its count drains and that next pass replaces the slot.

Parking. A packet whose every active lane missed parks, when a park entry is
free, and records the slot it waits for: the lowest missed slot that is or
becomes pending, else the lowest held slot. The oldest packet does not park
on a valid slot that it pins or that its lowest lane misses, even when it
replaces the slot in that pass, because only its own next pass releases or
replaces such a slot. When the buffer is full and a woken packet waits, the two swap:
the parking packet takes the woken packet's entry and the woken packet enters
L0 in the next cycle. Otherwise the packet goes round again. A packet that
parks on a slot in the cycle in which that slot's fill completes is woken as
its entry is written, and the slot is held for that cycle against
replacement, so the wake is not lost.

Wake-up. The last write of a fill makes its slot valid with the fill's tag and
wakes every packet parked on that slot. Each woken packet adds one to the
slot's woken-waiter count and takes one away at its next pass through L5,
whatever the outcome. A packet's own wake does not count against it at its
own lookup. When a slot's count returns to zero, or its pin is released, and
the slot is still valid, every packet still parked on it is woken too, so
that its next miss can send its request. The count is tested in the cycle
after the pass that took it back. The slot then joins a wake queue, which
passes one unclaimed slot a cycle to the park buffer, at the earliest two
cycles after the test or the release. A wake whose slot is replaced by the packet at L5 in
that cycle is dropped, because its count would land on a pending slot. The
packets parked on the slot then wait for its fill.

Voxel bank arbitration takes part only among active lanes that hit. The first
of them in the order of step index, then lane, wins every bank. A lane holds
when it needs a different word than that lane in any bank, and a lane that
holds does not block the lanes after it. A new packet's ``lane_done`` bits
are ignored at its first L0, because its ID is cleared by ``init_valid`` in
that cycle.

Fills. A brick fill is taken when its slot is pending with the brick's tag.
Any other brick fill is dropped whole and counted as unexpected. Reads of a
brick finish before any write of a later fill to its slot: the sample read of
a packet that hit at L5 happens two cycles later, and the first write of a
fill comes after four fill beats, which follow its request.

New volume. Occupancy is accepted only when no packet is in flight and no
slot is pending. Its beat 0 makes every slot invalid and clears the pins and
counts.

The loop model of :doc:`protocol_models` follows these rules cycle by cycle
as the RTL implements them. ``make model`` finds no violation with the wake
cancel and the claims. Without the cancel it finds the count on a pending
slot. Without claims, with four packets waiting for one slot, it finds the
oldest packet held for ever by the woken waiters of a slot that it pins.

Sampler path
------------

A sample issued at L5 in cycle t runs through V0 (voxel addresses at the macro
pins, cycle t+1), V1 (read, data registered next to the macros), V2 (lane
select and voxel select), V3 to V5 (lerps in x, y and z), V6 (opacity ramp)
and V7 (composite). The path never stalls. With fewer than four lanes the
samplers take a fine pass in ``ceil(4/LANES)`` cycles, the loop issues no fine
pass in the cycles between, and the exit delay and the fill-write
announcement grow by ``ceil(4/LANES) - 1`` cycles.

A fill write takes the four banks of its z parity in the cycle after
``fill_write_next``. Because every neighbourhood needs all eight banks, no
lane samples in that cycle.

The longer announcement starts as the fourth beat of a plane enters the fill
port's beat register, so a plane takes five cycles at full fill rate with any
number of lanes, unless a deferred write stretches it (below).

An event that repeats with the loop's period of six cycles could meet the
oldest packet at L5 at every pass. A fabric that delivers four beats every six
cycles gives such a plane write, and with fewer than four lanes the samplers'
hold can lock into the same phase. The oldest packet therefore takes priority
on its next pass when it has reached L5 on fine passes with lanes that hit and
sampled none: after ``2 * ceil(4/LANES) + 1`` such passes in a row that plane
writes held, and with fewer than four lanes also after 16 such passes in a row
for any cause, because each priority pass costs the narrow samplers an idle
cycle.

At full fill rate a plane's announcement covers ``ceil(4/LANES)`` of its five
cycles, and the oldest packet reaches L5 one cycle later in each plane, so the
planes of one brick hold it on at most ``ceil(4/LANES)`` passes in a row, and
a gap between two bricks at most doubles that. Only fills paced near the
loop's period hold it on more passes, so a fill at full rate keeps five cycles
a plane. The count runs on from one brick to the next, so one plane of a brick
at full rate right behind a slower brick can still be deferred, by up to two
cycles. A priority pass that plane writes earned defers the write: while it is
at L4, and with fewer than four lanes also at L5, the fill port keeps the last
beat of a plane in its beat register, so no plane write meets the pass's
reads, and the pass ignores the announcement. A priority pass that the count
of 16 earned defers nothing and still yields to the announcement. With fewer
than four lanes the pass one stage ahead of any priority pass issues no
samples, so the samplers are free when the priority pass arrives.

Interpolation
~~~~~~~~~~~~~

A lane samples at integer voxel ``(x, y, z)`` with fractions
``fx = frac_x[14:7]`` (8 bits, likewise ``fy`` and ``fz``). With
``v[dz][dy][dx]`` the voxel at ``(x+dx, y+dy, z+dz)``:

* ``cx[dz][dy] = v[dz][dy][0] * (256 - fx) + v[dz][dy][1] * fx`` (16 bits)
* ``cy[dz] = (cx[dz][0] * (256 - fy) + cx[dz][1] * fy) >> 8`` (16 bits)
* ``s = (cy[0] * (256 - fz) + cy[1] * fz) >> 8`` (16 bits)
* density ``d = s[15:8]``

Each product form equals ``(a << 8) + (b - a) * f`` exactly, which the RTL
may use.

Opacity ramp
~~~~~~~~~~~~

``alpha = 0`` when ``d <= ramp_low``, otherwise
``alpha = min(ramp_max, ((d - ramp_low) * ramp_gain) >> 3)`` (10 bits). The
luminance of the sample is ``d``.

Compositing
~~~~~~~~~~~

Each packet ID and lane has an accumulator, cleared when a packet takes the
ID: transmittance ``T = 4096`` (13 bits), luminance ``L = 0`` (12 bits),
``hit = 0``, ``depth = 255``, ``done = 0``. A sample of a lane that is done is
ignored. Otherwise, in sample order:

* ``w = (T * alpha) >> 10``
* ``T = T - w``
* ``L = L + ((w * d) >> 8)``
* if ``hit`` is 0 and ``alpha`` is not 0: ``hit = 1``, ``depth = min(n, 255)``
* ``done = 1`` when ``min(1023, (4096 - T) >> 2) >= max(threshold, 1)``

A threshold of 0 acts as 1, so that a lane can end only on a sample with
nonzero opacity, which is never a skipped one.

The lane's pixel field is ``{depth[7:0], opacity[9:0], luminance[9:0]}`` with
``opacity = min(1023, (4096 - T) >> 2)`` and ``luminance = L >> 2``.

The compositor sets a done bit in V7, eight cycles after L5, and the loop
reads it at L0, so a lane still makes the two passes that follow its last
sample, and the compositor ignores their samples. A packet that exits
at L5 reaches pixel formation through a delay equal to the sampler path, so
its last sample is in before its pixel is formed. Output space is reserved by
credit at L5: a packet that would exit without a credit goes round again.

Distance build
--------------

The occupancy arrives as 256 beats, four cell rows each, in cell order. The
forward sweep runs as the beats arrive, a row at a time, with the chamfer mask
of the previous plane (nine neighbours, weights 3, 4, 5), the previous row
(three neighbours) and the running minimum along x, which reduces to five
levels of ``d(x) = min(d(x), d(x - 2^j) + 3 * 2^j)``. Values saturate at 255.
The backward sweep runs in reverse order with the mirrored mask, reading the
forward values and writing the radius ``r(d)`` of each cell into the distance
banks. The voxel banks serve as scratch at 8 bits a cell while no brick is
resident. A build takes about 5,000 cycles. Rays are accepted only once a
volume is built.

Clocks, resets and modes
------------------------

``clk`` is the core clock, 1.176 ns. ``ring_clk`` is the ring clock, 10 ns,
asynchronous to ``clk``. Both resets are synchronous inside their domains,
each behind a two-flop reset synchronizer (``samoa_reset_sync``).

Configuration moves from the ring's update into the core by a four-phase
request and acknowledge through two-flop synchronizers, with the data held
stable. The core keeps what it receives as the pending configuration and makes
it active when occupancy beat 0 is accepted, so a volume renders with one
configuration from start to end. Status goes back the same way, refreshed
continuously, so a capture always reads a consistent snapshot. A reset of one
domain alone returns that side of both handshakes to idle, and the other side
completes or abandons the transfer. An idle sender waits for a low
acknowledge before it raises a new request. The core keeps its configuration
through a ring reset. A core reset returns the pending and active
configuration to their reset values, and drops any occupancy in progress.

Minimum reset lengths: ``rst_n`` low for 64 ``clk`` cycles, ``ring_rst_n``
low for 8 ``ring_clk`` cycles.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and
``scan_en`` is 1. Scan is full: every flip-flop is on one of 20 chains on
``clk`` or the one chain on ``ring_clk``, stitched by location, each under
1,100 flops. Every register sits behind exactly one ``samoa_clock_gate``: the
rarely loaded wide registers behind gates with their load enables, the rest
behind always-enabled gates, one for each unit. The macros' clock pins take
``clk`` ahead of the gates.

Reset lengths
~~~~~~~~~~~~~

A core reset must last until the ring has seen the core's side of both
crossings go idle and its answer has come back through the core's
synchronizers. Otherwise a sender that starts at release can take a stale
acknowledge for a new one. A ring reset must do the same in the other
direction. Each step below is counted at its worst case, in which an
asynchronous change just misses the first synchronizer edge.

.. list-table:: Core reset
   :header-rows: 1

   * - step
     - worst case
   * - ``rst_n`` through the reset synchronizer, core handshake registers cleared
     - 3 ``clk`` cycles
   * - the ring catches the change, synchronizes it and registers its answer
     - 4 ``ring_clk`` cycles, 40 ns
   * - the answer crosses back through the core's synchronizer
     - 3 ``clk`` cycles
   * - the idle sender sees a low acknowledge
     - 1 ``clk`` cycle
   * - total
     - 7 x 1.176 + 40 = 48.2 ns

The minimum of 64 ``clk`` cycles is 75.3 ns. It leaves 27 ns of margin and
still covers a ring clock as slow as 16.7 ns.

.. list-table:: Ring reset
   :header-rows: 1

   * - step
     - worst case
   * - ``ring_rst_n`` through the reset synchronizer, ring handshake registers cleared
     - 3 ``ring_clk`` cycles
   * - the core catches the change, synchronizes it and registers its answer (4 ``clk`` cycles, 4.7 ns)
     - 1 ``ring_clk`` cycle
   * - the answer crosses back through the ring's synchronizer
     - 3 ``ring_clk`` cycles
   * - the idle sender sees a low acknowledge
     - 1 ``ring_clk`` cycle
   * - total
     - 8 ``ring_clk`` cycles, 80 ns

Every other register of either domain takes its reset value in one edge once
its synchronizer has passed the reset on, and the macros are not reset, so no
pipeline needs a longer reset. Both clocks must run during either reset. A
reset shorter than its minimum has no defined outcome.

Crossings during a reset
~~~~~~~~~~~~~~~~~~~~~~~~

The data of a crossing must stay unchanged from the rise of its request until
the acknowledge is seen, even when the sending domain is reset meanwhile. For
the configuration this holds by timing. The core copies the data within 4
``clk`` cycles (4.7 ns) of the request's rise, and a ring reset cannot change
the data earlier than the next ``ring_clk`` edge, 10 ns after the rise. The core
takes either the whole new configuration or none of it. For the status the ring
copies the snapshot up to 4 ``ring_clk`` cycles after the request rises, which
is longer than a core reset needs to act. The core's snapshot register therefore
has no reset and loads only when the core starts a transfer, so a capture
returns either the last snapshot or the new one, never a mix.

Scan chains
~~~~~~~~~~~

Every flip-flop is an ``SDFH`` scan cell, whose only output is ``QN``, so a
chain inverts at every flop and a flush pattern must allow for the parity of
each chain. Chains are stitched by location after placement. No chain ends on
the first stage of a synchronizer. The clock gates take ``scan_en`` as their
test enable, so in ``shift`` every gated register is clocked.

The number of chains on ``clk`` follows from the flop count and the limit of
fewer than 1,100 flops a chain. The synthesized netlist holds 21,269 scan
flops, 420 of them on ``ring_clk``. The 20,849 flops on ``clk`` need at least
19 chains of 1,099, which leaves no room for growth, so they take 20 chains of
1,042 or 1,043. Twenty chains hold up to 21,980 flops on ``clk`` before the
limit binds.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - scan ports
     - flops a chain
   * - 20
     - ``clk``
     - ``scan_in[19:0]`` to ``scan_out[19:0]``
     - under 1,100, 1,042 or 1,043
   * - 1
     - ``ring_clk``
     - ``scan_in[20]`` to ``scan_out[20]``
     - under 1,100, 420

The flow cuts the ``clk`` flops into 20 strips of equal count from west to
east and orders each strip by clock gate. Loading the longest chain takes
1,043 shift cycles of 10 ns, or 10.4 us a pattern, and the next pattern's
load unloads the previous one.

Unit interfaces
---------------

Every unit has ``clk``, ``rst_n`` (synchronous, active low, from the core
reset synchronizer) and ``scan_en`` (to its clock gates' test enable). Lane
``i`` of a lane vector is at ``[i*W +: W]``. ``P`` below is a slot or ID
index.

From ``samoa_ray_in`` to the loop: ``new_valid``, ``new_id[3:0]``,
``new_mask[3:0]``, ``new_entry[4*60-1:0]`` (x, y, z of 20 bits, x lowest),
``new_step[4*48-1:0]`` (x, y, z of 16 bits), taken by ``new_take``.

Between the loop side (ray input, loop, residency, park, request) and the
sample side (fill, cache, samplers, compositor, pixels):

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``smp_valid``, ``smp_id[3:0]``, ``smp_lanes[3:0]``
     - loop
     - a fine pass issues samples for these lanes (registered at the end of L5)
   * - ``smp_coord[4*3*15-1:0]``
     - loop
     - per lane and axis ``{int[6:0], frac[14:7]}``, x lowest
   * - ``smp_step[4*12-1:0]``
     - loop
     - step index ``n`` of each lane at the sample
   * - ``exit_valid``, ``exit_id[3:0]``
     - loop
     - the packet exits at L5 (registered)
   * - ``init_valid``, ``init_id[3:0]``, ``init_pixaddr[15:0]``
     - ray input
     - a packet takes this ID: clear its accumulators, store its pixel address
   * - ``lane_done[63:0]``
     - compositor
     - bit ``4*ID + lane``: that lane is done
   * - ``pix_sent``, ``pix_sent_id[3:0]``
     - pixel output
     - a pixel left the port: its ID and one credit return
   * - ``fill_write_next``
     - cache
     - the voxel banks are written in the next cycle
   * - ``fill_done``, ``fill_done_slot[5:0]``
     - fill
     - the last write of a brick is done: the slot is valid and wakes its waiters
   * - ``res_pending[63:0]``, ``res_tag[64*6-1:0]``
     - residency
     - slot state for fill acceptance
   * - ``loop_idle``
     - residency
     - no packet in flight and no slot pending
   * - ``occ_offered``
     - fill
     - an occupancy beat waits at the fill port: ``ray_ready`` falls
   * - ``vol_start``
     - fill
     - occupancy beat 0 accepted: a new volume starts
   * - ``vol_built``
     - builder
     - a volume is built: rays may be accepted

Between the fill receiver and the builder: ``occ_valid``, ``occ_beat[7:0]``,
``occ_data[127:0]``, ``occ_ready``, ``occ_abort``. Between the builder and the
cache: the scratch port ``scr_en`` (the builder owns the banks),
``scr_ce[7:0]``, ``scr_we[7:0]``, ``scr_addr[8*8-1:0]``,
``scr_wdata[8*128-1:0]``, ``scr_rdata[8*128-1:0]`` (the macro outputs, valid
the cycle after the address). Between the builder and the loop:
``dist_we[3:0]``, ``dist_addr[7:0]``, ``dist_wdata[127:0]``.

From the ring to the core: ``cfg_ramp_low[7:0]``, ``cfg_ramp_gain[7:0]``,
``cfg_ramp_max[9:0]``, ``cfg_threshold[9:0]``, ``cfg_volume[3:0]``,
``cfg_step_limit[11:0]`` (active configuration). Events to the ring's status
counters: ``ev_samples[2:0]``, ``ev_pass``, ``ev_packet``, ``ev_miss``,
``ev_unexpected``, ``ev_occ_drop``.

Floorplan
---------

The block is one rectangle, 3:2 and long east to west. The twelve macros stand
in one row along the north edge, and the logic fills a band below them. The
outline is fixed at RTL freeze from the cell area of the scan netlist, so that
the first placement is at 52% utilization.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - one ``fakeram_256x128``
     - 16.72 x 84.00 um, 1,404.5 um2
   * - twelve macros
     - 16,854 um2
   * - cells with scan, planning estimate
     - 8,700 um2
   * - core at 52%
     - (16,854 + 8,700) / 0.52 = 49,140 um2
   * - core outline at 3:2
     - 271.5 x 181.0 um
   * - logic band below the row
     - 97 um high
   * - row of six pairs
     - 6 x (2 x 16.72 + 9) + 5 x 1 = 259.6 um

At RTL freeze you compute the outline in the same way from the measured cell
area. The core area ``A`` is the macro area plus the cell area, divided by
0.52. The width is ``sqrt(1.5 A)`` and the height two thirds of the width. The
row needs 259.6 um with channels of 9 um, so the smallest outline that keeps
4 um at both ends of the row is 268 x 179 um (48,000 um2, which holds 8,100 um2
of cells at 52%). With channels of 8 um and no room at the ends the row fits a
width of 254 um, which holds 5,400 um2 of cells. Below that the distance pairs
move to the south edge east of the middle, and the change goes through review.

The outline is frozen. The scan netlist has about 20,900 um2 of cells, 2.4
times the planning estimate, so the same rule gives a larger core than the
table above. The first placement at 52% gave the core below, and
``flow/config.mk`` now fixes its height (``SAMOA_CORE_HEIGHT``), so that the
floorplan no longer follows the synthesized area.

.. list-table::
   :header-rows: 1

   * - item
     - frozen value
   * - cells with scan, measured
     - 20,889 um2
   * - core
     - 330.48 x 220.32 um, 72,811 um2
   * - die, with 3.24 um margins east and west and 2.16 um north and south
     - 336.96 x 224.64 um
   * - utilization at the first placement
     - 51.93%
   * - logic band below the row
     - 136 um high

Macro row
~~~~~~~~~

The row is flush with the north core edge and centred east to west, which
leaves 5.9 um at each end at the estimated outline. Each pair is mirrored, the
west macro in ``MY`` and the east macro in ``R0``, so that the pin edges of both
face the 9 um channel between them. Pairs stand back to back 1 um apart. A pair
is 42.44 um wide and starts 43.44 um after the previous one.

.. list-table::
   :header-rows: 1

   * - pair
     - west macro (``MY``)
     - east macro (``R0``)
     - west edge from the row's west end (um)
   * - 0
     - distance bank 0
     - distance bank 1
     - 0
   * - 1
     - distance bank 2
     - distance bank 3
     - 43.44
   * - 2
     - voxel bank 0
     - voxel bank 4
     - 86.88
   * - 3
     - voxel bank 2
     - voxel bank 6
     - 130.32
   * - 4
     - voxel bank 1
     - voxel bank 5
     - 173.76
   * - 5
     - voxel bank 3
     - voxel bank 7
     - 217.20

Voxel bank ``b`` is ``{x[0], y[0], z[0]}``. Each voxel pair holds the two x
parities of one (y, z) parity, so the x lerps sit below their own channel. The
two pairs of one z parity stand side by side, so the y lerps sit between them,
and the z lerp sits in the middle of the voxel row, between pairs 3 and 4. A
fill write, which takes the four banks of one z parity, goes to pairs 2 and 3
or to pairs 4 and 5.

The macro pins lie on one long edge, ``rd_out`` in the lower 36.6 um, ``wd_in``
from 39.2 to 75.8 um, and the address, enables and clock from 78.4 to 83.6 um.
Read data is registered in the lower 37 um of each channel, next to
``rd_out``. The upper part of each channel is a soft placement blockage, so it
holds only the buffers of the wires that run up it. The 1 um gaps between
pairs and the strips at the ends of the row are hard blockages. The macros
block M1 to M4 only, so the fill bus, the address and write data and the
power grid cross them on M5 and above.

Logic band
~~~~~~~~~~

From west to east the band holds the ray input and the step loop under the
distance pairs, the distance builder next to them, residency and parking in the
middle, the fill receiver and its staging with the samplers under the voxel
pairs, and the compositor and pixel output at the east edge. The ring sits at
the southwest corner beside its pins.

Pins
~~~~

Signals use M1 to M7. M8 and M9 carry only power.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge
     - layers
   * - ``ray_valid``, ``ray_data``, ``ray_ready``
     - 450
     - west, below the macro row
     - M4, M6
   * - ``fill_tvalid``, ``fill_tdata``, ``fill_tuser``, ``fill_tlast``, ``fill_tready``
     - 144
     - north, over the voxel pairs
     - M5
   * - ``req_valid``, ``req_data``, ``req_ready``
     - 18
     - north, over the middle of the row
     - M5
   * - ``pix_valid``, ``pix_data``, ``pix_ready``
     - 130
     - east, below the macro row
     - M4, M6
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_ctl``, ``ring_in``, ``ring_out``
     - 22
     - southwest corner
     - M4, M5
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 43
     - south, west half
     - M5

Power grid
----------

The grid carries both rails from the bumps down to the cells and macros. The
wide straps on M8 and M9 are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - shape
     - pitch for each rail
     - role
   * - M1, M2
     - horizontal
     - rails along every row
     - 0.54 um
     - cell supply
   * - M5
     - vertical
     - 0.12 um straps
     - 5.4 um
     - cells, and the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288 um straps
     - 5.4 um
     - cells
   * - M7
     - vertical
     - 0.544 um straps
     - 10.8 um
     - spreads the current from M8
   * - M8
     - horizontal
     - 1.6 um straps
     - 20 um
     - supply pins
   * - M9
     - vertical
     - 1.6 um straps, one under every bump column of its rail
     - 40 um
     - supply pins, bump landing

Vias between M6 and M7 use a cut pitch of 0.078 um, because the default via
arrays break the V6 spacing rule. Vias between M8 and M9 use a cut pitch of
0.114 um.

Feed model
~~~~~~~~~~

The chip feeds each rail through bumps on its own 40 um grid, and the VSS grid
is offset 20 um east of the VDD grid, so the M9 straps of the two rails
alternate every 20 um. The block is fed from the bumps directly, with no grid
of another level in between, so the whole drop limit of 3% belongs to it.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - VDD bumps
     - columns and rows 40 um apart
   * - VSS bumps
     - the same grid, 20 um further east
   * - columns
     - 14, alternating VDD and VSS, centred east to west, the first a VDD column 5.75 um from the west core edge at the estimated outline
   * - rows
     - 5, centred north to south, the first 10.5 um from the south core edge
   * - pad
     - 16 um square
   * - sign-off sources
     - the pad's footprint on the M9 strap below it, as points every 2 um along 16 um of the strap, 9 a bump
   * - drop limit
     - 3% of the supply on each rail
   * - macro power
     - 3 mW each, 36 mW for the twelve

Static drop and power budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate below models the M7, M8 and M9 straps of one rail as a resistor
mesh at 0.4 ohm a square, fed at the pad footprints. The cell current is spread
evenly over the core and the macro current over the macro row, at 0.7 V, the
typical corner at which sign-off analyses power. The layers below M7 carry the
current over 5.4 um or less, and they are allowed another 0.3%. The table gives
the worse of the two rails.

.. list-table::
   :header-rows: 1

   * - power, macros included
     - drop on M7 to M9
     - drop in total, estimate
   * - 100 mW
     - 1.6%
     - 1.9%
   * - 130 mW
     - 2.0%
     - 2.3%
   * - 160 mW
     - 2.3%
     - 2.6%

With M8 straps 40 um apart for each rail the mesh alone reaches 3.0% at 130 mW,
which is why M8 has a pitch of 20 um. The estimate reaches 3% near 195 mW. The
power budget is 130 mW on the workload at the typical corner. At that power the
estimate keeps a quarter of the limit for what it leaves out: the via arrays,
the uneven density of the sampler band and the macros' own grid. Above about
130 mW the drop is no longer sure to fit, so the power of the first synthesized
netlist on the workload is taken early, and a higher figure sends the grid back
to review. The macro power is a fixed figure for a typical-only model, so every
figure in this section is an estimate.

Clock tree
----------

``clk`` enters at the southwest corner, far from the macros and from most
flip-flops, and must reach every register within 350 ps at SS with at most
80 ps of skew. The tree is built by the flow's own scripts
(``flow/clock.tcl``, ``flow/clock_trunk.tcl`` and ``flow/clock_post.tcl``),
and the tool builds only the small tree of ``ring_clk``.

Structure
~~~~~~~~~

The tree has five parts, in the order in which the clock passes them.

1. A ``BUFx16f`` beside the pin drives a trunk of ``BUFx16f`` repeaters,
   140 um apart, north and then east to a branch point midway between the
   two taps. The port's own driver then sees no trunk wire.
2. At the branch point one ``BUFx16f`` for each tap drives its leg, so both
   taps are fed in parallel. The taps stand at the centres of the west and
   east halves of the leaf gates, split at the middle of their extent.
3. Below each tap the leaf gates are split in levels of four. Each level
   halves a group across its longer side and halves each half again, at
   the middle of the extent on the upper levels, so that sibling branches
   have mirrored lengths, and at the median on the last, so that its groups
   hold the same number of gates. The tap drives each of its four children
   through a ``BUFx16f`` of its own beside the tap, because one tap buffer
   driving four children and the macro taps over about 270 um of wire was
   the slowest stage of the tree. Each group of the last level is cut at the
   median into parts of about fourteen leaf gates and at most 30 um of half
   perimeter, each with a leaf buffer. A cut by count moves to the widest
   gap of at least 5 um within 15% of the count around the median, so that
   it falls between rather than inside groups of gates. Before it is cut by
   count, a group of the last level is cut between places of the macro row:
   at the row's lower edge when it holds gates below the row and in it, and
   otherwise between two channels (or a channel and an end of the row) at the
   boundary nearest the middle by count, so that each leaf buffer drives the
   gates of one place. A tree buffer whose gates stand in more than one place,
   at a centroid in the row, stands 1 um below the row's lower edge. No clock
   wire crosses a macro, so a net from a buffer in one channel to a gate in
   another runs down the first channel, along the row's edge and up the
   other; from the row's edge each channel is one climb away
   (``runs/clock_tree.rst``, ``runs/seventh_full_run.rst``). Each halving costs a
   buffer's delay on wires far shorter than the buffer's best pitch, so
   levels of four take two buffers out of every path. Every path holds the
   same number of buffers, and no delay buffer is added anywhere.
4. Every register sits behind exactly one clock gate. Before the tree, each
   gate of the RTL is split by location into leaf gates that drive their
   registers directly, each placed at the centre of its registers. A group is
   halved until its estimated load (pins and wire) is at most 26 fF, which an
   ``ICGx5`` drives at about 40 ps of slew at TT, and its registers lie
   within 30 um of half perimeter. Each leaf gate is sized
   from ``ICGx2`` to ``ICGx5`` by its load, so that the gate delays match.
   These masters have a 2.4 fF clock pin, a third of the ``DC`` variants',
   which keeps the H-tree's leaves light. A gate whose enable is tied gets a
   tie cell of its own, and its test enable comes from the scan enable net of
   its own registers.
5. Each leaf net runs from its gate to at most 32 registers within 30 um.

Every net of the trunk and the H-trees carries a non-default rule of double
spacing, and every clock net is routed on M4 to M7. The rule keeps the
layers' own width: M4 and M5 allow only 0.024 um, 0.12 um and wider steps,
and a doubled width of 0.048 um left violations at the vias that the router
could not repair (``runs/detailed_routing.rst``). The tree is
estimated with M5's resistance (19.3 ohm/um) and capacitance (0.17 fF/um).
After the tree the clock cells are fixed in place, the scan chains are
reordered by leaf gate, the constraints are read again so that port budgets
count from the mean arrival, and setup and hold are repaired.

Trunk pitch
~~~~~~~~~~~

The trunk's repeater pitch is the one that moves the edge fastest. A chain of
``BUFx16f`` at SS gives the following stage delays on the estimates of M5 and
M6 (``make flow-trunk-pitch PITCH_LAYER=M5`` and ``PITCH_LAYER=M6``, commit
ebada41):

.. list-table::
   :header-rows: 1

   * - pitch
     - M5 stage delay
     - M5 delay per um
     - M6 stage delay
     - M6 delay per um
     - M6 slew
   * - 60 um
     - 29.7 ps
     - 0.495 ps
     - 26.9 ps
     - 0.448 ps
     - 23 ps
   * - 100 um
     - 43.7 ps
     - 0.437 ps
     - 37.1 ps
     - 0.371 ps
     - 43 ps
   * - 120 um
     - 52.1 ps
     - 0.434 ps
     - 42.8 ps
     - 0.357 ps
     - 55 ps
   * - 140 um
     - 61.0 ps
     - 0.436 ps
     - 49.4 ps
     - 0.353 ps
     - 69 ps
   * - 160 um
     - 70.9 ps
     - 0.443 ps
     - 56.5 ps
     - 0.353 ps
     - 85 ps

The clock nets may take any layer from M4 to M7. The trunk uses 140 um,
the fastest pitch on M6, which costs 0.5% against M5's fastest (120 um) if
the router keeps the trunk on M5. M7 is faster still (0.328 ps/um at 140
um). A wire from the pin to the farthest register (about 510 um) therefore
takes 180 to 222 ps at SS, before any fanout, gate or leaf wire.

Budget at SS
~~~~~~~~~~~~

The budget below gives each part its share of the 350 ps cap, from the
stage delays of the pitch table above. The trunk's 220 um at 0.353 to 0.436
ps/um take 78 to 96 ps, and the leg's 80 um are one stage of about 36 ps.
Below the tap every path passes five buffers (the tap, the tap's buffer for
the child, two levels of four and the leaf buffer), and a buffer over 40 um
of wire takes about 25 ps. The leaf gate and the leaf wire keep 50 and 10
ps, set before the gates were sized, and 25 ps are left for the long nets
of the levels of four.

The measured columns are the nominal arrivals along the path of the latest
register and of a register at the mean, on the extracted final database of
release 1.3, the layout of the RTL of commit cc3b752, from ``make
clock-profile`` at SS (``runs/eighth_full_run.rst``). Each stage is a
buffer's delay and the wire after it. That tree cuts leaf groups between
the macro row's places and stands buffers whose gates span places at the
row's lower edge.

.. list-table::
   :header-rows: 1

   * - part
     - budget
     - latest register
     - register at the mean
   * - port driver and trunk, pin to branch point (220 um)
     - 100 ps
     - 80.2 ps
     - 80.2 ps
   * - leg, branch point to tap (80 um)
     - 40 ps
     - 36.6 ps
     - 40.0 ps
   * - tap buffer and its net
     - 25 ps
     - 25.2 ps
     - 26.9 ps
   * - the tap's buffer for the child, and its net
     - 25 ps
     - 26.1 ps
     - 26.8 ps
   * - first level of four
     - 25 ps
     - 28.6 ps
     - 31.8 ps
   * - second level of four
     - 25 ps
     - 40.9 ps
     - 23.2 ps
   * - leaf buffer and its net
     - 25 ps
     - 50.6 ps
     - 32.0 ps
   * - leaf gate
     - 50 ps
     - 39.9 ps
     - 35.5 ps
   * - leaf wire
     - 10 ps
     - 3.1 ps
     - 1.7 ps
   * - long level nets
     - 25 ps
     - (in the rows above)
     - (in the rows above)
   * - total
     - 350 ps
     - 331.2 ps
     - 298.1 ps

The latest register (``u_residency/slot_count[254]``) is 18.8 ps inside the
cap. Its second level of four and its leaf buffer take 41.5 ps over their
shares, against the 25 ps kept for long level nets, and the trunk, the leaf
gate and the leaf wire give back 36.8 ps. On the path of the mean register
the first level of four and the leaf buffer take 13.8 ps over their
shares. The earlier trees took 352.7 ps at SS (release 1.2, run of
commit 9748c6d, whose first level of four below the east tap took 71.5 ps
on one net whose group joined gates under the macro row to gates in the
row's channels), 358.9 ps (run of commit 51e3910) and 389.6 ps (run of
commit 0645d7c) (``runs/sixth_full_signoff.rst``, ``runs/clock_tree.rst``).

Macro clocks
~~~~~~~~~~~~

Every input of the macro needs 50 ps of hold, and its registers would need
hold buffers on about 1,600 inputs if the macro were clocked with them. The
macro clock pins are therefore taken from the tree ahead of the leaves of the
registers that drive them. Each pair of macros in a channel has its own clock
buffer. After the tree is built the flow finds the earliest register that
drives either macro, and takes the buffer's input from the latest net on the
way up to the port that puts the macro clock 45 ps at SS ahead of that
register, padded with delay buffers. It taps that net through a ``BUFx8``
placed beside the net's driver, so that the wire to the macro row loads the
H-tree with one small pin only. Without the tap, the long wire slowed one
H-tree buffer by 30 ps and made its registers the latest of the tree.

This offset is only how the flow places the macro clock, and no window is
set on it. The registers that drive one macro (443 to 728 of them) arrive
over 50 to 180 ps, so no single offset can lead all of them by a fixed
amount. What must hold is setup and hold at the macro pins. At SS, TT and FF
in ``func``, with the mode's constraints, every input of every macro (128
data bits, 8 address bits, ``we_in`` and ``ce_in``, 1,656 pins in all) must
meet setup and hold with at least 5 ps of slack.

.. list-table::
   :header-rows: 1

   * - term
     - setup
     - hold
   * - macro check in the kit's Liberty, the same at every corner and slew
     - 50 ps
     - 50 ps
   * - uncertainty, in the constraints
     - 35 ps
     - 8 ps
   * - 5% derate on every cell and net delay, the shared clock path removed
     - in the slack
     - in the slack
   * - 10% of the macro check, for the typical-only view
     - 5 ps
     - 5 ps
   * - slack required at every macro input
     - 5 ps
     - 5 ps

The constraints derate the macro's own delays by 10%, because its view is
typical only. The timer applies that derate to the macro's clock to
``rd_out`` but not to its setup and hold checks, so the rule asks for 10% of
each check as slack. The uncertainty and the 5% derates are already in the
slack. Sign-off times the same pins at zero slack with extracted parasitics,
in both modes. In ``shift`` the paths into the macros are the same as in
``func``, because ``scan_en`` reaches only the scan muxes inside the flops
and the clock gates' test enables.

``make clock-check`` prints, for every macro at each corner, its clock
arrival and the worst setup and hold slack over its inputs with the pin that
sets each. It uses placement parasitics unless a corner's parasitics are
given, and ideal clocks on a database without a tree. Hold binds at FF and
setup at SS. The macro's read data reaches its read registers at least 196
ps after the macro clock (218 ps less 10%), so the early clock costs no hold
buffer on the read side. Skew is measured over the flip-flops only. The
macro's checks and delays rest on its typical-only view, so every figure at
the macro pins is an estimate.

Timing at the slow corner
-------------------------

Register to register
~~~~~~~~~~~~~~~~~~~~

A stage starts and ends at scan flip-flops. Its logic and wire get what the
period leaves after the uncertainty, the skew, the flop's own delays and the
5% late derate on the data path.

.. list-table::
   :header-rows: 1

   * - term
     - SS
   * - period
     - 1,176 ps
   * - setup uncertainty
     - 35 ps
   * - skew
     - 80 ps
   * - ``SDFHx1`` clock to ``QN`` (40 ps clock slew, 5.8 fF)
     - 94 ps
   * - ``SDFHx1`` setup (40 ps slews)
     - 25 ps
   * - 5% derate on clock to output, logic and wire
     - 49 ps
   * - logic and wire of a stage
     - 893 ps, about 900 ps

L0 into the macros
~~~~~~~~~~~~~~~~~~

L0 ends at the distance macros' address pins, and V0 at the voxel macros'.
These paths lose the macro's setup and the early macro clock, and they drive
their address up the channel, about 80 um from the logic band to the pins.

.. list-table::
   :header-rows: 1

   * - term
     - SS
   * - period
     - 1,176 ps
   * - setup uncertainty
     - 35 ps
   * - lead of the macro clock with derates, in place of the skew
     - 84 ps
   * - macro setup, typical-only view
     - 50 ps
   * - ``SDFHx1`` clock to ``QN`` and 5% derate on the path
     - 94 ps and 48 ps
   * - registers to macro pins
     - 865 ps, about 870 ps
   * - drive up the 80 um channel (a buffer and about 20 ps of wire)
     - about 45 ps
   * - logic of L0
     - about 820 ps

Macro read
~~~~~~~~~~

Both reads take one cycle, with the data registered at once in the channel.

.. list-table::
   :header-rows: 1

   * - term
     - SS
   * - macro clock to ``rd_out``
     - 218 ps
   * - 10% derate on a typical-only view
     - 22 ps
   * - wire to the read register in the channel
     - 16 ps
   * - ``SDFHx1`` setup
     - 25 ps
   * - setup uncertainty
     - 35 ps
   * - spread of the read registers' clock
     - 10 ps
   * - read path
     - 326 ps, about 330 ps

The read path leaves most of its cycle unused. The early macro clock adds
another 65 ps that is not counted. The loop's L0 (packet select, cell index,
bank arbitration, address up the channel) and L5 (eight tag compares a lane,
park and issue decisions) are the longest stages, and they must meet at
placement with scan, gating, derates and uncertainty included, before routing
starts. The figures that use the macro's view (macro setup, clock to output and
hold) rest on a typical-only model and are estimates.

Verification and sign-off
-------------------------

The specification and the reference model come before the RTL. The reference
model, ``model/samoa_model.py``, computes the radius table, renders every case
by plain stepping and by the skipping loop, and checks the radius rule against
exact distances on random volumes (``make model-check``).
``model/make_cases.py`` writes the inputs and the expected pixels and figures
of every bench run into ``tests/cases/`` (``make cases``).

The residency protocol is model-checked in Murphi with two models at the
smallest size at which requests collide, one of the requests and fills and one
of the loop, parking and slot table cycle by cycle. ``make model`` runs them
outside CI. What they check, what they leave out and their counterexamples are
described in :doc:`protocol_models`.

The self-checking testbench, ``tb/samoa_rce_tb.sv``, is written from this
specification and the interface document. Each run builds a volume first,
compares every pixel with the model, and reads the status counters through the
ring. Together the twelve runs stay under 40 s.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``+test=workload``
     - Five packets offered alone give the loop latency, then 48 packets of 32 fine passes along z through a tissue-filled cube of 64 resident bricks give the near-tissue rate. Prints ``FIGURE loop_cycles`` (at most 6) and ``FIGURE samples_per_kcycle`` (at least 3,960), and gives the activity for power.
   * - ``+test=xview``
     - Packets view 64 voxels of tissue along x at a pitch of 1, with every brick offered at full rate. Each plane of a brick after the first must be taken within five cycles of the plane before, and a brick's last beat within 35 cycles of its fourth. Prints its rate for the record. The case is then rendered six more times with fills paced at four beats every six cycles, at fill latencies of 4 to 9 cycles. Last, 16 packets of four lanes on a 2x2 grid of rays along x through a tissue block, whose bricks evict each other, are rendered with the same pacing at fill latencies of 0 to 5 cycles (case ``paced``).
   * - ``+test=misses``
     - Eight pairs of bricks that share a slot, slow and jittered fills and a full park buffer.
   * - ``+test=contend``
     - Two packets that each need slots 0 and 1 for different bricks, then lone lanes on all 64 slots, rounds that free one packet ID at a time, and packets that park in the cycle their slot's fill ends.
   * - ``+test=slotshare``
     - Two packets that need bricks 0x100 and 0x104, which share slot 16. Then 16 single-lane packets with tissue everywhere, each in its own brick of slot 6, with fills at full rate one cycle after each request (case ``pinned``). The case is then rendered again at fill latencies of 0 to 5 with fills paced at four beats every six cycles, and once more with only the first four planes of each brick paced. Each plane of a brick after the first must be taken within the fabric's pitch of the plane before (five cycles at full rate, six paced), and a brick's last beat within the seven pitches after its fourth, because no lane hits while slot 6 fills, so no pass may defer a plane write.
   * - ``+test=faces``
     - Rays through every face of the volume, entries at 126.99 on the far faces, and jumps far beyond a face.
   * - ``+test=volumes``
     - Two volumes, with a configuration update while the first renders and the second occupancy offered while packets that need no fill are still in flight. Occupancy beats 0 and 1 may enter the fill port's two-beat buffer early; beat 2 must wait until the last pixel of the old volume has left. Last, beat 0 is offered alone to an idle block, a packet from the fourth cycle and beat 1 only at cycle 41, and ``ray_ready`` must stay low from the third edge until the new volume is built.
   * - ``+test=errors``
     - Unexpected brick fills, stray occupancy beats and a core reset inside an occupancy.
   * - ``+test=backpressure``
     - Gaps and stalls on every port.
   * - ``+test=resets``
     - The segment shifted out after a ring reset, against the reset values of the segment table. Then each reset alone, both together, in mid-traffic, at the minimum length and in every cycle of a configuration crossing, with an access in the first cycle after each reset.
   * - ``+test=random``
     - A random volume, random directions, steps and pitches, and random gaps and stalls on the ports.
   * - ``+test=jumps``
     - 256 single-lane packets jump through the empty space of the random case's volume with a step limit of 4,095. The bench predicts each packet's pass count from the distance field by the jump rules and expects empty pixels and no samples.

``make bench-lanes2`` and ``make bench-lanes3`` build the block with
``LANES = 2`` and ``LANES = 3`` and run every run of the bench against it. ``signoff`` builds the bench only with the default
``LANES = 4``, so its mutants check cannot see logic that only fewer lanes
use (``runs/mutants.rst``). There is one sign-off level, ``samoa_rce``. Its limits are locked in
``signoff/samoa_rce.limits.toml``, and ``signoff/samoa_rce.toml`` includes them
with the modes ``func`` and ``shift``. ``signoff`` checks the bench on RTL and
netlists, coverage and mutants, equivalence, crossings, timing in both modes at
the slow and fast corners, the layout, the power grid and the static drop. The
project's own scripts measure insertion delay and skew, timing at the macro pins,
the SLVT share and utilization, flush every scan chain, run the four-state reset
check in Icarus, and hold the placed design to the floorplan (outline,
keep-outs, pin sides, macro orientation, chains and routing layers).

The block has one level and no hardened partition, so there is no flat timing
across a hierarchy to run: ``signoff`` times the whole block flat.

RTL freeze
~~~~~~~~~~

The RTL is frozen, together with the outline. After the freeze an RTL change
needs a reason from a report, a review finding or a failing test, and its
commit names that reason. 
CI runs ``signoff run --only lock,design,bench,coverage,mutants`` beside the
flow through placement, with ``signoff run --early`` and the floorplan check on the placed
design. ``make signoff`` rebuilds the block from a clean checkout to GDS and
runs every check. The runs and their results are recorded in ``runs/``.
