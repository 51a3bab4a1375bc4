Surviving mutants
=================

The ``mutants`` check of ``signoff`` draws 30 mutants over all modules and 20
more in control logic, applies each one to the RTL and runs every bench run
against it. A mutant that no run fails survives. An earlier run of the check
left ten survivors, eight of them in the residency table and the count of
free packet IDs. The slot sweeps, ID rounds and park rounds that the
``contend`` run gained in commit dd9f874 catch those eight. No input that
keeps the interface's rules can catch the other two at ``LANES = 4``.

The check was run twice, before and after the paced fills of the xview run
(``runs/paced_fills.rst``), each time with ``--out`` set to a folder of its
own::

   signoff run signoff/samoa_rce.toml --only mutants -j 4
   signoff run signoff/samoa_rce.toml --only design,bench,coverage,mutants -j 3

In the second run design, bench (12 of 12 runs) and coverage (99.7% of lines,
99.2% of branches) passed as well.

``mutants/mutants.csv`` in the output folder gives each mutant's change and
the run that caught it, and ``mutants/runs/NUMBER.log.cmd`` repeats a run.

Results
-------

.. list-table::
   :header-rows: 1

   * - commit
     - all modules
     - control logic
     - survivors
   * - 1d01413, bench as it stood
     - 30 of 30 (100%, bar 85%), 1 set aside
     - 18 of 20 (90%, bar 70%)
     - 93, 106
   * - 3af8e40, xview run with paced fills
     - 30 of 30 (100%), 1 set aside
     - 18 of 20 (90%)
     - 93, 106

Mutant 15, the test enable of a sampler's clock gate stuck at 1, was set aside
by the check's own rule for scan mode and redrawn.

Fate of each survivor
---------------------

The numbers are those of this draw, the same in both runs. The earlier list
gave three of the residency and ID mutants as 23, 26 and 28. In this draw
those numbers are a scratch address bit of the distance builder, a lane mask
bit of the ray input and a brick compare of L4, all caught, and the residency
and ID mutants of that list are 22, 25 and 27. Each of the eight below is
caught by ``contend`` in both runs.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - fate
   * - 4
     - ``samoa_residency.sv:142``, ``miss[118]`` inverted in the lowest-lane
       select of ``miss_any``
     - caught
   * - 22
     - ``samoa_residency.sv:117``, ``slot_valid[s] & allow_x[tag[1:0]]``
       stuck at 1 in ``match``
     - caught
   * - 25
     - ``samoa_residency.sv:140``, ``miss[8]`` stuck at 1 in ``miss_any``
     - caught
   * - 27
     - ``samoa_ray_in.sv:93``, ``free_one | id_free_next[i]`` inverted in the
       count of free IDs (``free_two``)
     - caught
   * - 90
     - ``samoa_residency.sv:210``, ``fill_last_hot[58]`` inverted in
       ``late_block``
     - caught
   * - 95
     - ``samoa_residency.sv:209``, ``count == 4'd0`` inverted in
       ``others_zero``
     - caught
   * - 99
     - ``samoa_residency.sv:193``, ``fill_last_hot[6]`` stuck at 0
     - caught
   * - 101
     - ``samoa_residency.sv:210``, ``fill_last_hot[28]`` stuck at 0 in
       ``late_block``
     - caught
   * - 93
     - ``samoa_dist_build.sv:300``, ``scr_en <= 1'b0`` under ``occ_abort``
       becomes ``scr_en <= 1'b1``
     - equivalent while the rules for the surroundings hold
   * - 106
     - ``samoa_compositor.sv:243``,
       ``update_lane[(entry % 4) % LANES] == 2'(entry % 4)`` stuck at 1 in
       ``entry_write``
     - equivalent at ``LANES = 4``, caught by the bench at ``LANES = 2``

Mutant 93
~~~~~~~~~

``scr_en`` only chooses the distance builder as the source of the voxel
banks' pins. With the mutant an aborted occupancy leaves it high in state
``IDLE``, where the abort has cleared ``scr_ce`` and ``scr_we``, so the banks
are disabled. In the RTL as written the pins follow the fill writes and
sample reads instead, and there are none until the next occupancy sets ``scr_en`` in both designs
(a core reset clears it in both).

The abort beat enters the fill port's beat register only after the builder
has taken beat 0, so ``vol_start`` has already made every slot invalid and the
volume unbuilt. Under rule 1 of the interface no packet was in flight when
beat 0 was taken, and ``ray_ready`` stays low until a volume is built, so no
lookup, request, fill write or sample read can happen in between. The only
difference is the address and data on disabled banks. A packet taken together
with beat 0, which rule 1 forbids, is the only input that could show it. The
errors run aborts an occupancy and then rebuilds the volume, and it passes
with the mutant.

Mutant 106
~~~~~~~~~~

At ``LANES = 4`` each sampler copy serves one lane, so ``read_entry`` takes
the lane number as a constant, and ``held_lane`` and ``update_lane`` hold it
from the second clock edge of the core reset on. The compare is then always
true, and the mutant changes nothing. ``signoff`` builds the bench with the
default parameters only, so no run of the mutants check can catch it.

At ``LANES = 2`` two lanes share a sampler copy, and the compare picks the
accumulator. Applied by hand to a scratch copy of the RTL and built with
``make bench-lanes2`` (bench of commit 3af8e40), the mutant writes both
lanes of a copy and fails ``+test=backpressure`` and ``+test=slotshare``::

   [5878] small render: ERROR pixel mismatch for packet 0 of small at address 0000
       lane 0: depth 1 opacity 960 luminance 322, expected depth 1 opacity 942 luminance 329
       lane 1: depth 1 opacity 911 luminance 284, expected depth 1 opacity 964 luminance 365
       lane 2: depth 1 opacity 960 luminance 322, expected depth 1 opacity 960 luminance 322
   [5855] slotshare render: ERROR pixel mismatch for packet 0 of slotshare at address 0000

Lanes 0 and 1 take the values of lanes 2 and 3.

Not done
--------

The check's own proof of equivalence did not finish for either mutant within
its time, so both stay counted as survivors. Mutant 93 rests on the argument
above, not on a proof. Another seed (``--seed``) was not drawn.

Draw of the mended RTL
----------------------

The RTL of commit 25e2049 (``runs/oldest_priority.rst``) moves the draw.
``signoff run --only lock,design,bench,coverage,mutants -j 4`` on commit
b94744c caught 30 of 30 mutants and 17 of 20 in control logic. The two
survivors above are now numbered 94 and 108, and the argument for each stands
(the built flag now clears as the builder takes beat 0, earlier than
``vol_start``). The third was new:

.. code-block:: text

   survivor 93 (control): rtl/samoa_step_loop.sv:561: '|l5_candidate' stuck at 1 in
   's5_valid & s5_fine & lk_oldest & (|l5_candidate)', in the logic of u_step_loop.l5_starved

With it the oldest packet also takes priority after a pass in which every
lane missed, and the fill port then holds a plane for one cycle more. The
pinned-slot phase of ``+test=slotshare`` now times every plane after a
brick's first at full fill rate and fails above five cycles, which no pass
can cause there, since no lane hits while slot 6 fills. On a scratch copy of
the RTL with the mutant applied by hand, the run fails:

.. code-block:: text

   [13852] pinned slot: ERROR plane 6 of brick 896 taken 6 cycles after the plane before, expected at most 5

The same command with ``-j 3`` on commit ed99586 caught 30 of 30 and 18 of 20,
with survivors 94 and 108 only. Design, bench (12 of 12 runs) and coverage
(99.7% of lines, 99.2% of branches) passed in both runs.


Draw of the write-pass count
----------------------------

The RTL of commit cc3b752 (``runs/full_rate_planes.rst``) gives the deferring
priority pass only after three passes in a row that plane writes held, at
``LANES = 4``. ``signoff run --only lock,design,bench,coverage,mutants -j 4``
on commit 0aa226e passed, with survivors 93, 94 and 107 in control logic.
Mutant 93 is the one above, and the pinned-slot check at full rate no longer
catches it: a full-rate fill holds the oldest packet on at most one pass in
a row at four lanes, so the mutant never reaches the count of three there. It acts only where paced planes meet the oldest packet's
passes in phase, and a fully paced fabric absorbs the deferred cycle in its
own pause.

``+test=slotshare`` now also renders the pinned case with fills paced at four
beats every six cycles at fill latencies 0 to 5, then with only the first four
planes of each brick paced, and times every plane against the fabric's pitch.
The mutant's deferring pass then lands on a plane that comes at full rate. On
a scratch copy of the RTL with the mutant applied by hand, built with the
bench of that commit, the run fails, and it passes on the RTL itself:

.. code-block:: text

   [31487] pinned paced fills: ERROR plane 5 of brick 896 taken 6 cycles after the plane before, expected at most 5
   [31501] pinned paced fills: ERROR brick 896 took its last beat 39 cycles after its fourth, expected at most 38

Survivors 94 and 107 are the two of the section before, renumbered, and the
argument for each stands. ``.ci/run`` on a clean clone of commit c3dd9fd,
with the new pinned renders, left survivors 94 and 107 only.
