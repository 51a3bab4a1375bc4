Release 1.2, rebuilt from an empty cache
========================================

Run 7: ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` on a clean clone of commit 9748c6d, with
``build`` a link to an empty folder, and then ``make release
SIGNOFF_JOBS=14`` on the same build from commit 883ac1b, which adds only the
recorded ``runs/signoff.csv``. Against the run of commit 4ae5fd6
(``runs/fifth_full_signoff.rst``) the flow's inputs differ only in the ECO
(``runs/eco_modes.rst``): it times with the modes' own constraints, one
corner a session, and its hold-buffer step also splits the nets still over
the slew or capacitance limit. The clock tree is that of branch
``quad-fan``: a buffer beside the clock pin, trunk repeaters 140 um apart,
levels of four below each tap with a buffer for each child of a tap, and
double spacing on every tree net.

Rebuild
-------

The stages ran from an empty folder at 12 threads, the count that every
stage's key holds, in 3 h 59 min to the final database (the flow's own
stage times): synthesis 345 s, floorplan 64 s, global placement 724 s,
placement 148 s, tree 495 s, global routing 3,622 s, detailed routing
5,409 s, the ECO 3,054 s and the final stage 472 s. The global-routing
stage ran beside a tree trial's stages (``runs/clock_tree.rst``), and
detailed routing beside its global routing.

``3_place.odb``, ``4_cts.odb`` and ``route.guide`` equal those of the run
of commit 4ae5fd6 byte for byte, and detailed routing left the same counts
after each pass (48,684, 11,321, 10,581, 252, 14 and 0). ``6_final.def``
and ``6_final.v`` equal those of the ECO trial on a copy of that run's
routed database (``runs/eco_modes.rst``) byte for byte.

The ECO
-------

The threshold-voltage rounds read as on the run of commit 4ae5fd6
(``build/flow/eco/eco_vt.txt``):

.. code-block:: text

   before SS: setup WNS -30.2 TNS -629.0, hold WNS 20.3 TNS 0.0 (ps)
   before FF: setup WNS 219.0 TNS 0.0, hold WNS -20.6 TNS -208.6 (ps)
   after SS: setup WNS 8.3 TNS 0.0, hold WNS 26.7 TNS 0.0 (ps)
   after FF: setup WNS 219.0 TNS 0.0, hold WNS 3.7 TNS 0.0 (ps)
   cells changed: 444 to SLVT, 1 to LVT, 989 to RVT

The hold-buffer step, timed with sign-off's constraints of both modes,
found two endpoints under 7 ps at FF (``wd_in[113]`` of ``g_bank[6]`` at
3.7 ps and a scan input in ``u_park`` at 6.7 ps) and put a buffer before
each. It then split the two nets still over the slew limit with a
``BUFx12f`` each: ``eco_limit_3`` drives 38 of the 75 loads of
``u_dist_build/net18062``, and ``eco_limit_4`` stands halfway along the
macro clock tap net of pair 3. ``build/flow/eco/eco_hold.txt`` ends:

.. code-block:: text

   after SS: setup WNS 8.3, hold WNS 26.7 (ps)
   after FF: setup WNS 219.0, hold WNS 7.0 (ps)
   buffers: 4

The router took the eight unwired nets to 0 violations in 4 passes.

Sign-off
--------

The sign-off run inside ``make signoff``, ``signoff run
signoff/samoa_rce.toml -j 12 --out build/signoff/full --record``, took
about 53 minutes (its routing check 3,147 s) and ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1268 s
   PASS  slack        36 of 36 items passed, 1271 s
   PASS  clocks       16 of 16 items passed, 2423 s
   PASS  ir           2 of 2 items passed, 2502 s
   SIGNOFF PASS samoa_rce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks beside it (``make signoff-checks``: floorplan and scan
chains, utilization, SLVT share, the views and their read-back, the clock
check, the scan flush and the four-state reset check) all passed, with
the insertion delay at SS open under its row in ``signoff/pending``, and
``make signoff`` printed ``signoff: PASS``. The recorded figures went into
``runs/signoff.csv`` (commit 883ac1b).

``make release SIGNOFF_JOBS=14``, that is ``signoff run
signoff/samoa_rce.toml --release -j 14 --out build/signoff/release``, from
the checkout of commit 883ac1b on the same build, took 3,302 s and ended:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS samoa_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check compared 21 figures with the recorded
``runs/signoff.csv`` and passed.

.. list-table::
   :header-rows: 1

   * - item
     - this run (release 1.2)
     - release 1.1 (commit 0645d7c)
   * - setup WNS, ``func``, SS, TT and FF
     - +8.3, +169.9 and +219.0 ps
     - +2.4, +219.7 and +304.0 ps
   * - hold WNS, both modes, SS, TT and FF
     - +26.7, +15.5 and +7.0 ps (FF: ``wd_in[34]`` of ``g_bank[7]``)
     - +24.2, +13.0 and +2.9 ps
   * - worst slew, worst load
     - 318.6 ps at SS, 19.72 fF at FF; 0 misses
     - 317.6 ps, 20.37 fF; 0 misses
   * - ``clk`` insertion at SS, extracted
     - 282.0 to 352.7 ps, mean 310.7 ps
     - 316.0 to 389.6 ps, mean 351.6 ps
   * - ``clk`` insertion at TT and FF
     - 294.6 ps and 265.6 ps
     - 320.9 ps and 286.6 ps
   * - ``clk`` skew at SS, TT and FF
     - 70.7, 64.3 and 61.4 ps
     - 73.6, 63.9 and 58.9 ps
   * - port skew, clock slew at TT
     - 41.1 ps, 42.1 ps
     - 26.0 ps, 46.7 ps
   * - power on the workload, TT
     - 95.2 mW (66.3 mW of macros, 9.0 mW of clock, 2.0 mW of leakage)
     - 96.0 mW (66.3 mW of macros, 9.9 mW of clock)
   * - IR drop, VSS and VDD
     - 1.53% (10.7 mV) and 1.14%
     - 1.61% and 1.03%
   * - wire, vias
     - 1,456,084 um, 1,916,666
     - 1,445,648 um
   * - SLVT share
     - 13.28%
     - 13.56%

The insertion figures are from ``make clock-check`` on the final database
with the views' SPEF, and equal those of the run of commit 4ae5fd6: the
ECO's repeater on the macro clock tap net of pair 3 lies off every
register's clock path. The latest register is ``u_fill_rx/port_data[43]``
at SS and TT. Every macro input meets the rule: least setup 58.2 ps at SS
(``g_dist_bank[3]``), least hold 28.5 ps at TT and 7.0 ps at FF
(``g_bank[7]``). The views read back at SS, TT and FF in both modes, each
corner's model within 0.00 ps of the block's 1,608 port slacks; the
models' latest ``clk`` insertion (``max_clock_tree_path``, rising) is
342.6, 288.2 and 261.0 ps at SS, TT and FF.

``make clock-profile PROFILE_CORNER=SS`` on the final database splits the
latest register's 352.7 ps within 0.1 ps of the run of commit 4ae5fd6: trunk 88.0 ps,
leg 40.2 ps, tap 24.8 ps, the tap's buffer for the child 31.0 ps, the
first level of four 71.6 ps (45.9 ps of it the wire of
``clk_tap_east_2``), the second 32.1 ps, the leaf buffer 30.6 ps, the leaf
gate 33.0 ps and the leaf wire 1.4 ps.

The layout picture ``runs/samoa_rce_final.png`` is this run's final
database (``scripts/layout_picture.tcl`` and ``scripts/layout_picture.py``,
the commands of ``make flow-picture-final``).

Left open
---------

- Insertion at SS: 352.7 ps against 350 ps. The branch ``row-channel``
  predicts 338.1 ps at SS (``runs/clock_tree.rst``), 3.1 ps over the 335
  ps that a tree needs before detailed routing; it was not routed.
- The margins stay thin: setup +8.3 ps at SS, hold +7.0 ps at FF, worst
  slew 318.6 ps against 320 ps.
