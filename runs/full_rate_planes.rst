Planes at full fill rate
========================

At full fill rate a plane takes five cycles: four beats, then one cycle of
``fill_tready`` low for its write. The mend of the oldest packet's progress
(``runs/oldest_priority.rst``) gave the oldest packet a priority pass at once
after a plane write held it, and that pass kept the next plane's last beat in
the beat register. With fewer than four lanes that made the plane seven
cycles. A plane of seven cycles and one of five fill two loop periods, so the
next announcement met the oldest packet again, and planes and loop locked in
that phase: every second plane took seven cycles.

Mend
----

Commit cc3b752. A pass of the oldest packet defers a plane write only after
``2 * ceil(4/LANES) + 1`` passes in a row that plane writes held (3 at
``LANES = 4``, 5 at 2 and 3). At full rate the planes of one brick hold the
oldest packet on at most ``ceil(4/LANES)`` passes in a row, and a gap between
two bricks at most doubles that, so only fills paced near the loop's period
are deferred. With fewer than four lanes the count of 16 held passes for any
cause still gives a priority pass, but that pass defers nothing and yields to
the announcement.

Test
----

Commit f470c26 runs the xview warm-up and measured wave with the pitch check
of the pinned case, and adds a check that a brick's last beat comes at most 35
cycles (seven plane pitches) after its fourth. A brick offered alone is then
taken in 39 cycles, first and last beat included. A brick offered right behind
another is taken in 40, because the port takes a plane's last beat four cycles
before the ``fill_tready`` low of its write, so the new brick holds the last
pause of the brick before after its third beat.

Built with ``LANES = 2``, the bench of commit f470c26 fails on the RTL of
25e2049:

.. code-block:: text

   [6296] xview warm-up: ERROR plane 4 of brick 227 taken 7 cycles after the plane before, expected at most 5
   [6308] xview warm-up: ERROR plane 6 of brick 227 taken 7 cycles after the plane before, expected at most 5
   [6319] xview warm-up: ERROR brick 227 took its last beat 41 cycles after its fourth, expected at most 35; beats taken in cycles 0 1 2 3 4 5 6 8 9 10 11 13 14 15 18 20 21 22 23 25 26 27 30 32 33 34 35 37 38 39 42 44

With the RTL of cc3b752 it passes and times 700 planes and 100 bricks in
the xview renders, none late.

Results
-------

``make bench`` and ``make bench-lanes3`` on commit cc3b752, and the twelve
runs of ``make bench-lanes2`` run by hand on the same RTL and bench:

.. list-table::
   :header-rows: 1

   * - figure
     - ``LANES = 4``
     - ``LANES = 3``
     - ``LANES = 2``
   * - runs
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - ``loop_cycles`` (at most 6)
     - 6.00
     - 6.00
     - 6.00
   * - ``samples_per_kcycle`` (at least 3,960, 1,980 below four lanes)
     - 4,000
     - 2,036
     - 2,036
   * - ``xview_samples_per_kcycle``, fill time included
     - 1,187
     - 393
     - 393
   * - the same on the RTL of 25e2049
     - 1,187
     - not run
     - 693

The bench of commit 92837a4 adds the paced renders of the pinned case
(``runs/mutants.rst``). With it, ``make bench`` on that commit, ``make
bench-lanes3`` on commit 1c033b6 and ``make bench-lanes2`` in ``.ci/run`` on
commit c3dd9fd passed 12 of 12 runs each, with the same figures as above.

At ``LANES = 4`` every render of the xview run, paced ones included, took the
same number of cycles on both RTL versions. At ``LANES = 2`` the xview
measured wave took 4,436 cycles and 62 requests against 2,613 cycles and 16
requests on 25e2049: the eight packets evict each other's bricks far more.
The paced renders of the same run moved both ways, for example 2,296 to 3,349
cycles at fill latency 5, and the case ``paced`` 6,718 to 5,263 at fill
latency 1 and 6,973 to 10,632 at fill latency 4. The view along x has no
target.

Counters on a scratch copy of the bench, not committed, read the oldest
packet's passes at L5 during that measured wave at ``LANES = 2`` (for
25e2049, with the plane and brick checks switched off):

.. list-table::
   :header-rows: 1

   * - RTL
     - cycles
     - passes of the oldest packet
     - held by a plane write
     - held otherwise
     - priority passes
     - cycles of ``fill_defer``
   * - 25e2049
     - 2,613
     - 330
     - 25
     - 74
     - 28
     - 56
   * - cc3b752
     - 4,436
     - 560
     - 104
     - 88
     - 0
     - 0

On cc3b752 plane writes held the oldest packet on 104 passes, never five in
a row, so no pass took priority, where 25e2049 gave 28 priority passes and
stretched the planes around them. Why that turns into four times the
requests was not traced.

A brick at full rate right behind a paced one
---------------------------------------------

The count of passes in a row that plane writes held the oldest packet runs
on from one brick to the next. A paced brick can leave it one short of
``2 * ceil(4/LANES) + 1``, and the announcement of a plane of the next brick
then completes it, so the next pass defers a plane of a brick that comes at
full rate. The count starts again after the deferring pass, so the deferral
costs that one plane. The specification's "Sampler path" says so from commit
df87afb; before it, the specification and the README said that a fill at
full rate always keeps five cycles a plane. The logic is unchanged: commit
df87afb changes only the step loop's comment on ``WRITE_PASSES``, with the
same line count, and ``make flow-synth NUM_CORES=12`` on a clean clone of it
gave ``1_2_yosys.v`` and ``1_synth.odb`` byte for byte equal to those of
release 1.3.

A scratch copy of the bench of commit df87afb, not committed, drew each
brick's pace at random in the ``paced`` case of ``+test=xview`` (16 packets
on a 2x2 grid of rays along x, step limit 48, fill latencies 0 to 5): all 32
beats back to back, or four beats in each six-cycle frame. For every brick it
printed the cycles from its first beat taken to its last, inclusive, and the
cycles of ``fill_defer`` in between. It ran with ``+seed=1`` to ``+seed=60``
at each ``LANES`` value, and every run ended with ``BENCH PASS``. A brick
counts as right behind another when its first beat was taken at most two
cycles after that brick's last.

.. list-table:: Bricks at full rate right behind another brick
   :header-rows: 1

   * - ``LANES``
     - behind a brick at full rate
     - most cycles there
     - behind a paced brick
     - of those, 41 cycles
     - of those, 42 cycles
   * - 4
     - 10,464
     - 40
     - 10,557
     - 410
     - 0
   * - 3
     - 10,062
     - 40
     - 10,059
     - 66
     - 39
   * - 2
     - 10,062
     - 40
     - 10,059
     - 66
     - 39

No brick at full rate right behind one at full rate saw a cycle of
``fill_defer``. Every brick of 42 cycles saw two cycles of it, and every
brick of 41 one. At ``LANES = 4`` the deferral holds the beat for one cycle,
and at 2 and 3 for two; where the second of those cycles went for the
41-cycle bricks at 2 and 3 was not traced. Another 275 bricks at ``LANES`` 2
and 3 and 210 at 4 saw ``fill_defer`` and still took 40 cycles. ``LANES`` 2
and 3 gave the same counts in every column. At ``LANES = 2`` with
``+seed=52``, brick 0x335 at fill latency 1 right behind a paced brick took
its beats in these cycles, its second plane (beats 4 to 7) taking seven
cycles:

.. code-block:: text

   0 1 2 4 5 6 9 11 12 13 14 16 17 18 19 21 22 23 24 26 27 28 29 31 32 33 34 36 37 38 39 41

The Murphi loop model follows the new rule from commit 8478de0. Every run of
``make model`` gives its expected result, and a new invariant of the loop
model, that a fill at full rate earns no priority pass, holds in every run
with five-cycle planes. The model has four lanes only.
