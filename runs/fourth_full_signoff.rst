Whole sign-off with the limit repair on the final global routes and the hold buffers
==================================================================================

Run 5: ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
on commit 0645d7c (branch ``grt-limits`` on top of commit 92f2ff9, then
taken into ``main``). Against the run of commit 51e3910
(``runs/third_full_signoff.rst``) it has three changes:

- the 19 long nets at the top of the tree (the port's net, the trunk, the
  legs and the two H-tree levels below each tap) have five times the
  layers' width with 0.072 um of spacing (``flow/clock_trunk.tcl``);
- after the global-routing stage's own repairs, ``flow/route_post.tcl``
  repairs slew and capacitance again on the final global routes with a 20%
  margin and writes the guides again;
- after the threshold-voltage rounds, endpoints still under 7 ps of hold at
  FF get RVT ``BUFx2`` buffers beside their pins (``flow/eco_hold.tcl``),
  whose nets alone the router routes again (``flow/eco_route.tcl``).

The clock tree, global-routing and detailed-routing stages were kept from
the branch's build of commit c481bbe (keyed by content, same inputs): the
global route and the detailed route of that build are recorded in
``runs/clock_tree.rst``. The tree and global-routing stages ran there at
``NUM_CORES=3`` and detailed routing at ``NUM_CORES=12``; the stage keys do
not hold the thread count, so a rebuild from an empty cache at one count
may give another layout, and none has run. The ECO stage ran (3,778 s), then the final stage
(598 s), then sign-off beside the own checks.

A first start of this run on a version of ``flow/eco_hold.tcl`` without
``-buffer_name`` stopped in the ECO stage with signal 11 inside
``odb::dbBlock::makeNewInstName``; ``insert_buffer`` now always gets a
name, and the buffers and their nets are renamed ``eco_hold_N`` and
``eco_hold_net_N`` after insertion. Sign-off had started on the stale
final database of the earlier build; it was stopped and counts for
nothing.

The ECO stage
-------------

The threshold-voltage rounds (``build/flow/eco/eco_vt.txt``) gave the same
result as on the branch's routed database before: setup at SS from -56.8
to +2.2 ps (731 cells to SLVT), hold at FF from -18.3 to -9.5 ps (816
cells to RVT), 5 pins over the slew or capacitance limit before and 0
after. The hold buffers (``build/flow/eco/eco_hold.txt``):

.. code-block:: text

   before FF: setup WNS 298.1, hold WNS -9.5 (ps)
   endpoints under 7.0 ps of hold at FF: 11
     u_ray_in/init_pixaddr[7]$_DFF_P_/SE: -9.5 ps at FF, 2 buffers, now 17.3 ps at FF and 1000000.0 ps of setup at SS
     g_sampler[1].u_sampler/lerp_y[1][10]$_DFF_P_/SI: -5.2 ps at FF, 1 buffers, now 26.2 ps at FF and 288.5 ps of setup at SS
     u_voxel_cache/g_bank[7].u_bank/u_macro/wd_in[78]: -2.6 ps at FF, 2 buffers, now 15.0 ps at FF and 209.2 ps of setup at SS
     u_voxel_cache/g_bank[7].u_bank/u_macro/wd_in[8]: -1.7 ps at FF, 2 buffers, now 17.0 ps at FF and 261.4 ps of setup at SS
     ... 7 more voxel macro inputs between 0.1 and 6.6 ps, 1 buffer each
   endpoints refused for setup: 0
   nets unwired: 25
   after SS: setup WNS 2.2, hold WNS 24.2 (ps)
   after FF: setup WNS 298.1, hold WNS 7.0 (ps)
   hold buffers: 14

The scan enable has no setup path in the
flow's constraints (the 1,000,000 ps). The incremental global route
rerouted the 25 nets with no overflow (188 um). The router's stepped
schedule, whose first three passes route only nets without wires, ended
with 0 violations after 44 passes (23 after the first pass, 9 to 3 over
the repair passes), at a peak of 32.6 GB.

Verdict
-------

``SIGNOFF PASS samoa_rce: 28 passed``, the first whole run that passes.
Every own check passed or stayed open under its row (``signoff-checks:
PASS``); ``clock_insertion`` is the one open own item. Excerpt of the
run's output:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 819 s
   PASS  rtl          7 of 7 items passed, 1101 s
   PASS  electrical   13 of 13 items passed, 1121 s
   PASS  slack        36 of 36 items passed, 1131 s
   PASS  drc          3 of 3 items passed, 1188 s
   PASS  lvs          7 of 7 items passed, 1290 s
   PASS  clocks       16 of 16 items passed, 2493 s
   PASS  power        4 of 4 items passed, 2542 s
   PASS  ir           2 of 2 items passed, 2769 s
   PASS  routing      5 of 5 items passed, 3318 s
   SIGNOFF PASS samoa_rce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-checks: PASS
   signoff: PASS

Figures from the run's report (``build/signoff/full/report.json``):

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup WNS, ``func``
     - +2.4 ps (``u_step_loop/s5_packet[6]`` to ``u_residency/zero_added[2]``)
     - +219.7 ps
     - +304.0 ps
   * - hold WNS, ``func`` and ``shift``
     - +24.2 ps
     - +13.0 ps
     - +2.9 ps (``fill_tdata[37]`` to ``u_fill_rx/port_data[37]``)
   * - worst slew, both modes (limit 320 ps)
     - 317.6 ps, 0 pins over
     - 294.9 ps, 0 pins over
     - 307.2 ps, 0 pins over
   * - worst capacitance (limit 23.04 fF)
     - 20.21 fF
     - 20.27 fF
     - 20.37 fF
   * - mean clock arrival on ``clk``
     - 341.8 ps
     - 277.0 ps
     - 244.8 ps

Clock skew 71.5 ps, port skew 26.0 ps, clock slew 46.7 ps at TT; power
96.0 mW on the workload (66.3 mW of macros, 9.9 mW of clock, 2.0 mW of
leakage); IR drop 1.61% on VSS and 1.03% on VDD; 0 router and 0 DRC
violations; 1,445,648 um of wire; 161,383 placed cells, 22,143 um2 of
cells.

Own checks on the final database, with the extracted SPEF of each corner:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, earliest to latest
     - skew
     - macro inputs, least setup and least hold
   * - SS
     - 316.0 to 389.6 ps, OPEN against 350
     - 73.6 ps
     - setup 45.9 ps (``g_bank[4]``), hold 71.4 ps
   * - TT
     - 257.0 to 320.9 ps
     - 63.9 ps
     - hold 32.5 ps (``g_bank[4]``)
   * - FF
     - 227.7 to 286.6 ps
     - 58.9 ps
     - hold 8.6 ps (``g_bank[7]``)

The latest register at every corner is ``u_dist_build/captured[203]``.
SLVT is 13.56% of the instances; the scan flush passes on all 21 chains;
the four-state reset check passes; the floorplan check and the starting
utilization pass; every view reads back at SS, TT and FF in both modes,
each corner's model gives the block's 1,608 port slacks within 0.00 ps,
and the models give the latest insertion of ``clk`` as 368.4, 308.9 and
278.9 ps. ``make flow-picture-final`` then drew
``runs/samoa_rce_final.png`` from this run's final database.

Against the run of commit 51e3910
---------------------------------

- Closed: slew (150 / 74 / 99 pins over at SS / TT / FF, worst 809 ps,
  to 0) and the one capacitance pin. The repair on the final global
  routes buffers the nets that the global-routing stage's incremental
  route had detoured, before detailed routing, so the ECO found only 5
  pins over instead of 325.
- Setup at SS +2.4 ps against +3.5 ps; hold at FF +2.9 ps against +7.1
  ps. The ECO's own timing read +7.0 ps of hold at FF; sign-off's worst
  hold path at FF is an input port path into ``u_fill_rx``, which the
  ECO's constraints (the flow's, with their own port delays) time
  differently.
- Worse: the latest register at SS is 389.6 ps against 358.9 ps, skew
  73.6 ps against 53.3 ps. ``runs/clock_tree.rst`` reads the cause at the
  top of the tree. Its first reading, the wide nets' extra capacitance,
  gave way to a comparison net by net there: the wide wires step down to
  M2 and carry more vias, and the extraction does not see their width.

Release run
-----------

``make release SIGNOFF_JOBS=12`` (``signoff run --release``) on the same
build, from the checkout of commit 7dd292d, whose changes on top of
0645d7c are records only:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 2940 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS samoa_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the whole run's (setup 2.377 ps, hold 2.918 ps, power
96.007 mW). The commit is tagged ``v1.1``.
