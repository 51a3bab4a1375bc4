Detailed routing within memory
==============================

The first full run (``first_full_run.rst``) could not finish the detailed
router's first pass on this 47 GB machine. These probes looked for the cause
on that run's global-routing database (commit b8e5212, 164,484 instances and
9,637 taps, no repair at global routing), each stopped by hand once its
memory curve was clear. Memory is the router's own report at each tenth of
the first pass, or the process's resident size where it had not reported.

.. list-table::
   :header-rows: 1

   * - probe
     - threads
     - memory
     - time and violations
   * - stock router, seven-cell windows
     - 11
     - 18.6 GB at 10%, 33.6 GB at 20%, 46.6 GB at 80%
     - 31 min to 80%, 46,818 violations
   * - the same, 14 threads
     - 14
     - 34.0 GB at 20%, killed by the kernel at 60% (43.5 GB)
     - 15 min to 60%
   * - stock windows, with Debian's jemalloc preloaded in place of the C
       library's allocator
     - 6
     - 16.9 GB at 10%, 31.1 GB at 20%
     - 8 min to 20%
   * - three-cell windows, stepped (``-single_step_dr``)
     - 6
     - 25 GB resident before the 10% report
     - stopped in the first tenth
   * - fourteen-cell windows, stepped
     - 6
     - 11.7 GB at 10%, 18.4 GB at 20%, 21.6 GB at 30%, 21.7 GB at 40%
     - 21 min to 40%, 11,507 violations at 30%

What this shows, read with the router's source: the router cuts the die into
windows of a few global-routing cells, groups them in four checkerboard sets,
and runs each set in batches of up to 1,024 windows. A finished window keeps
its data until its batch ends. At seven cells this die has about 4,850
windows, so a batch holds 1,024 of them at once, whatever the thread count,
and the allocator is not the cause. Most of what a window keeps does not
shrink with it: three-cell windows filled memory as fast as seven-cell ones,
since a batch still held 1,024 of them. Fourteen-cell windows give about
1,250 windows, about 310 a batch, and held 21.7 GB, with the same thread time
for the same share of the pass (21 min at 6 threads against 8 min to 30% at
11) and fewer violations at 30% (11,507 against 17,635).

The router has no setting for its batch size or window, so the flow starts
it with ``-single_step_dr`` and steps it through its stock schedule of 65
passes (``flow/route_steps.tcl``), taking fourteen-cell windows for every pass
that rips up all nets and for repair passes while 2,000 or more violations
are left, and the stock window after that. Antenna rounds follow the passes,
as in the stock flow.

Frozen RTL, routed
------------------

``make flow-route NUM_CORES=12`` on the frozen RTL's global-routing
database (commit 814ea66 RTL, flow of commit d3391f9) ran the stepped
schedule to the end:

.. list-table::
   :header-rows: 1

   * - pass
     - window
     - violations left
   * - 0, all nets
     - 14
     - 52,352
   * - 1, all nets
     - 14
     - 12,527
   * - 2, all nets
     - 14
     - 11,241
   * - 3, repair
     - 14
     - 287
   * - 4 to 7, repair
     - 7
     - 19, 1, 1, 0

Detailed routing took 7,916 s with a peak of 36.5 GB, and left no violation
and no antenna violation (``check_antennas``: 0 nets, 0 pins).

The ECO stage (``flow/eco.tcl``) then extracted the routed database. One
extraction given to both corners, mode ``func`` with the flow SDC:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - SS
     - -34.3 ps
     - -727.3 ps
     - -32.8 ps
     - -32.8 ps
   * - FF
     - +289.4 ps
     - 0
     - -77.7 ps
     - -241.2 ps

22 endpoints had negative hold, most of them scan inputs in ``u_fill_rx``
and ``u_dist_build``. The repair then stopped with RSZ-0074 (it could not
build a tree from the global routes of net ``net17137``, which drives 11
pins), because the incremental global routing had no guides for nets that
the detailed router had already wired. There is no filled database, no GDS
and no sign-off report from this run yet. The next step is to repair on the
extracted parasitics without the incremental global routing, then drop the
touched wires and route them again.

Tree of commit f6eb327, stopped
-------------------------------

``make signoff NUM_CORES=12`` (commit 4d9d25d, the flow of commit f6eb327)
took the cached global-routing database to detailed routing. The stepped
schedule left these violations, from the router's log:

.. list-table::
   :header-rows: 1

   * - pass
     - window
     - violations left
   * - 0 to 2, all nets
     - 14
     - 54,142, 14,062, 12,686
   * - 3, repair
     - 14
     - 1,534
   * - 4 to 16, repair
     - 7
     - 844, 642, 568, 527, 468, 424, 398, 379, 370, 358, 352, 343, 340

The router's report after pass 15 (``5_route_drc.rpt-15.rpt``) held 342
rect-only violations and one metal spacing. Every rect-only violation lies
on a net of the H-trees (``clk_tap_*``): 219 on M4, 120 on M5 and 3 on M6,
each a sliver of about 0.024 x 0.03 um at a via. Those nets carried the
flow's non-default rule of double width and spacing. The technology LEF
gives M4 and M5 a width table of 0.024, 0.12, 0.216 um and on, and a
rect-only rule, so a 0.048 um wire is no legal width there, and its joins
with the vias' 0.024 um enclosures are not rectangles. The count fell by
about ten a pass and would not reach zero within the 65 passes, so the run
was stopped after 2 h 19 min (peak 34.9 GB) in pass 17, with no routed
database.

The rule now doubles the spacing only and keeps the layers' own width
(``flow/clock_trunk.tcl``). The same change reruns the tree stage, which
also takes the leaf-buffer split of ``runs/clock_tree.rst`` (Leaf buffers
by count and span).
