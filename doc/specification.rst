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
rule that the reference model and the testbench rely on.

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
2. On a valid slot with another tag, no pin and no woken waiter other than
   this packet, the same happens (the slot is replaced).
3. On a pending slot, nothing is sent.
4. On a valid slot that is pinned or has other woken waiters, nothing is sent.

Requests leave from the flags, lowest slot first, one a cycle. When two lanes
of one packet miss different bricks on one slot, the lower lane's brick is
requested.

Parking. A packet whose every active lane missed parks, when a park entry is
free, and records the slot and the brick it waits for: the first missed brick
of its lowest missing lane that is on a pending slot, else the first missed
brick. When the buffer is full and a woken packet waits, the two swap: the
parking packet takes the woken packet's entry and the woken packet enters L0
in the next cycle. Otherwise the packet goes round again. A packet that
missed only on pinned slots never parks: it goes round again.

Wake-up. The last write of a fill makes its slot valid with the fill's tag and
wakes every packet parked on that slot. Each woken packet adds one to the
slot's woken-waiter count and takes one away at its next pass through L5,
whatever the outcome. When the count of a slot returns to zero, every packet
still parked on that slot (for another brick) is woken too, so that its next
miss sends its request. A packet's own wake does not count against it at its
own lookup.

Pinning. The oldest packet in flight (by entry order) pins the slots of its
lowest active lane's neighbourhood whenever it passes L5: each of those slots
that is valid with the needed tag is pinned. A pinned slot is never replaced.
The pins are released when that lane samples, when it ends, or when another
packet becomes the oldest. Pinning guarantees progress: the oldest packet's
lowest lane always gets every brick that it needs, because once filled for it
none of them can be replaced. Without it two packets that each need the same
two slots for different bricks can evict each other forever.

Fills. A brick fill is taken when its slot is pending with the brick's tag.
Any other brick fill is dropped whole and counted as unexpected. Reads of a
brick finish before any write of a later fill to its slot: the sample read of
a packet that hit at L5 happens two cycles later, and the first write of a
fill comes after four fill beats, which follow its request.

New volume. Occupancy is accepted only when no packet is in flight and no
slot is pending. Its beat 0 makes every slot invalid and clears the pins and
counts.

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
* ``done = 1`` when ``min(1023, (4096 - T) >> 2) >= threshold``

The lane's pixel field is ``{depth[7:0], opacity[9:0], luminance[9:0]}`` with
``opacity = min(1023, (4096 - T) >> 2)`` and ``luminance = L >> 2``.

The loop reads a lane's done bit at L0, so it sees a termination one pass
late, and the compositor ignores the samples that follow. A packet that exits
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
``scan_en`` is 1. Scan is full: every flip-flop is on one of 16 chains on
``clk`` or the one chain on ``ring_clk``, stitched by location, each under
1,100 flops. Every register sits behind exactly one ``samoa_clock_gate``: the
rarely loaded wide registers behind gates with their load enables, the rest
behind always-enabled gates, one for each unit. The macros' clock pins take
``clk`` ahead of the gates.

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
