Release 1.2, rebuilt from an empty cache
========================================

Run 6: ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS="--release
--record"`` on a clean clone of commit 4ae5fd6, with ``build`` a link to an
empty folder. The sign-off run inside it applies the release bars, so that
the rebuild and the release verdict are one run. Against release 1.1
(commit 0645d7c, ``runs/fourth_full_signoff.rst``) the only change is the
clock tree of branch ``quad-fan`` (``flow/clock_trunk.tcl``):

- a ``BUFx16f`` beside the clock pin, and trunk repeaters 140 um apart;
- levels of four below each tap in place of halvings, with a buffer for each
  child of a tap beside the tap;
- no wide rule on the nets at the top; every tree net keeps double spacing.

``make clock-predict`` had put this tree at 346.8 ps at SS from its global
routes (``runs/clock_tree.rst``), over the 335 ps that a trial needs before
detailed routing. It is routed here because the release needs one tree, and
of the trees judged it is the only one that the predictor puts under 350 ps.

Rebuild
-------

Synthesis, floorplan, placement and the tree stage gave databases equal byte
for byte to those of the trial build of branch ``quad-fan`` at 12 threads.
The global-routing stage gave the same log (every repair count, the same
1,314 hold buffers) and the same route guides byte for byte; its database
file differs from the trial's in its byte order past the first 86.7 MB.
The stages took 3 h 37 min from an empty folder to the final database
(synthesis 5 min, placement 14 min, tree 8 min, global routing 59 min,
detailed routing 92 min, the ECO 35 min, the final stage 9 min).

Detailed routing and the ECO
----------------------------

Detailed routing left 48,684 violations after its first pass and 0 after
the sixth, as on the run of release 1.1 (49,757 after the first). The
threshold-voltage rounds (``build/flow/eco/eco_vt.txt``):

.. code-block:: text

   before SS: setup WNS -30.2 TNS -629.0, hold WNS 20.3 TNS 0.0 (ps)
   before FF: setup WNS 219.0 TNS 0.0, hold WNS -20.6 TNS -208.6 (ps)
   limits: 17 pins over the slew or capacitance limit, 3 drivers, 2 to SLVT, 16 pins over after
   after SS: setup WNS 8.3 TNS 0.0, hold WNS 26.7 TNS 0.0 (ps)
   after FF: setup WNS 219.0 TNS 0.0, hold WNS 3.7 TNS 0.0 (ps)
   cells changed: 444 to SLVT, 1 to LVT, 989 to RVT

Two hold buffers went in front of the two endpoints still under 7 ps at
FF, and the router routed their four nets in 4 passes to 0 violations.
The ECO left 16 pins over the slew limit on two nets whose drivers were
SLVT already: the macro tap net of pair 3 (``clkbuf_macro_tap_3``, a
``BUFx8`` whose wire runs into the macro row) and a net of 75 loads in
``u_dist_build`` (``place18084``, a ``BUFx10``). The ECO swaps flavours
only, so it could not mend them.

Sign-off
--------

The sign-off run inside ``make signoff`` stopped at once with ``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run
of your own``: ``--release`` and ``--record`` cannot share a run. The own
checks ran and passed. Sign-off then ran alone on the same build,
``signoff run signoff/samoa_rce.toml -j 12 --out build/signoff/record
--record``, in 3,185 s:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 1170 s
           fail slew/func/SS: 1 pins over; worst clkbuf_macro_3/A 0.3231 ns (at most 0.32)
           fail slew/func/FF: 15 pins over; worst u_dist_build/place18081/A 0.3335 ns (at most 0.32), u_dist_build/place18082/A 0.3332 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst clkbuf_macro_3/A 0.3231 ns (at most 0.32)
           fail slew/shift/FF: 15 pins over; worst u_dist_build/place18081/A 0.3335 ns (at most 0.32), u_dist_build/place18082/A 0.3332 ns (at most 0.32)
   SIGNOFF FAIL samoa_rce (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them ``slack``, ``routing`` (0 violations,
0 opens), ``drc``, ``lvs``, ``rtl``, ``clocks``, ``power`` and ``ir``. The
16 pins are exactly those that the ECO reported. Release 1.2 is therefore
not built, no tag was made, and ``runs/signoff.csv`` keeps the figures of
release 1.1, since this run's figures belong to no signed-off build.

.. list-table::
   :header-rows: 1

   * - item
     - this run (commit 4ae5fd6)
     - release 1.1 (commit 0645d7c)
   * - setup WNS, ``func``, SS
     - +8.3 ps
     - +2.4 ps
   * - hold WNS, both modes, FF
     - +7.0 ps (``wd_in[34]`` of ``g_bank[7]``)
     - +2.9 ps
   * - slew, pins over 320 ps
     - 1 at SS, 15 at FF, FAIL
     - 0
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
     - 95.2 mW (66.3 mW of macros, 9.0 mW of clock)
     - 96.0 mW (66.3 mW of macros, 9.9 mW of clock)
   * - IR drop, VSS and VDD
     - 1.57% and 1.14%
     - 1.61% and 1.03%
   * - wire, vias
     - 1,456,112 um, 1,916,612
     - 1,445,648 um
   * - SLVT share
     - 13.28%
     - 13.56%

The insertion figures are from ``make clock-check`` on the final database
with the views' SPEF. The latest register is ``u_fill_rx/port_data[43]`` at
SS and TT. Every macro input meets the rule: least setup 58.2 ps at SS
(``g_dist_bank[3]``), least hold 28.5 ps at TT and 7.0 ps at FF
(``g_bank[7]``). The views read back at SS, TT and FF in both modes, the scan
flush and the four-state reset check pass, and ``make signoff-checks``
passed as a whole.

Where the clock's time goes
---------------------------

``make clock-profile`` on the final database at SS splits the latest
register's 352.7 ps into the trunk (88.0 ps), the leg (40.2 ps), the tap
(24.8 ps), the tap's buffer for the child (31.0 ps), the first level of
four (71.5 ps), the second (32.1 ps), the leaf buffer (30.6 ps), the leaf
gate (33.0 ps) and the leaf wire (1.4 ps). The first level of four holds
the whole excess: ``clk_tap_east_2`` at (230.4, 169.8) um drives its four
children over 201.9 um of routed wire for a half perimeter of 123.3 um, and
its child ``clk_tap_east_2_2`` at (190.0, 209.2) um sees the edge 45.8 ps
after the driver's output. The group holds leaf gates below the macro row
and in the channels between the macros, which stand from y = 138.5 to
222.5 um. The register at the mean takes 29.2 ps at that level.

Left open
---------

- Slew: the hold-buffer ECO now splits the nets still over the limit
  (commit eb0d1dc, on ``main``). On a copy of this run's routed database it
  placed two ``BUFx12f`` buffers, one halfway along the macro tap net and
  one for the far half of the 75 loads; routed and extracted again, no pin
  was over the limit at SS or FF, and sign-off's ``electrical`` and
  ``slack`` checks alone passed on its final database (``runs/eco_modes.rst``).
  The whole sign-off has not run on it.
- Insertion at SS: 352.7 ps against 350 ps, the best extracted figure so
  far. Cutting every group at the macro row's lower edge (branch
  ``quad-edge``) made the tree-stage estimate worse, 376.4 against 354.1 ps
  (``runs/clock_tree.rst``), so the long net of ``clk_tap_east_2`` still
  needs a cure that keeps the groups equal.
- ``SIGNOFF_FLAGS="--release --record"`` stops sign-off at once. A rebuild
  for a release records in one run (``make signoff
  SIGNOFF_FLAGS=--record``) and applies the release bars in another
  (``make release``).
