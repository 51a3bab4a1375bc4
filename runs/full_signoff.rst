Whole sign-off of the frozen RTL
================================

Run: ``make signoff FLOW_ECO=0 NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean
clone of commit a083b0c, on the routed database of ``make flow-route
NUM_CORES=12`` from the same checkout. ``FLOW_ECO=0`` fills and finishes the
routed database as the router left it. The ECO run beside it (``make
flow-final NUM_CORES=6``) repaired the database but its detailed routing was
killed for memory in its first pass (see below), so this record is the
design without the ECO. The synthesis of this run is the one before commit
b8f6d05.

Verdict: ``SIGNOFF FAIL``, 24 checks passed, ``rtl``, ``slack``, ``clocks``
and ``electrical`` failed. Every failed item is now in ``signoff/pending``
with its figure. ``runs/signoff.csv`` holds the run's figures, written by
``signoff run --record``.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to placement
     - 153,632 synthesized cells, 21,297 registers
   * - global routing
     - no overflow, 28.5% of the tracks, 1,838,891 um; pin access 416 s, routing 736 s,
       ``repair_design`` 902 s, ``repair_timing`` 2,329 s
   * - detailed routing, stepped
     - 52,352, 12,527, 11,241 violations after the three full passes, 0 after
       pass 7; 9,961 s, 34.3 GB seen
   * - final
     - 168,667 placed cells, 55.2% utilization, 1,515,945 um of wire on M2 to
       M7, 1,973,613 vias

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - ``func`` SS
     - -34.3 ps (75 endpoints)
     - -727.3 ps
     - -32.8 ps (1)
     - -32.8 ps
   * - ``func`` TT
     - +185.1 ps
     - 0
     - -63.0 ps (2)
     - -85.4 ps
   * - ``func`` FF
     - +289.4 ps
     - 0
     - -77.7 ps (21)
     - -239.0 ps
   * - ``shift`` SS, TT, FF
     - +3,914.8, +3,936.5, +3,951.1 ps
     - 0
     - as ``func``
     - as ``func``

The worst setup path runs from ``u_step_loop/s5_packet[5]`` to
``u_park/pk_room``. Every hold miss ends on a scan input, the worst from
``u_dist_build/captured[255]`` to ``u_fill_rx/g_stage[1].rows[0][15]/SI``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - power on the workload (TT)
     - 107.8 mW: 66.5 mW of macros, 21.2 mW of clock, 2.2 mW of leakage
   * - IR drop
     - 2.04% (14.3 mV), within 3%
   * - DRC
     - 0 violations (sampled windows, as the check runs)
   * - LVS, grid, macros, placement, routing, crossings, equiv, gatesim
     - pass
   * - bench, coverage, mutants
     - 16 of 16 runs, 99.7% of lines and 99.2% of branches, 100% of
       mutants (90% in control logic)
   * - ``clocks``
     - 352.9 ps of clock slew at TT against 60 ps on 171 of 21,273 register
       clock pins; port skew 59.6 ps at TT and 62.8 ps at FF against 58.8 ps
       on 2 of 781 port registers
   * - ``electrical``
     - 537 slew misses at SS, worst 0.97 ns against 0.32 ns on the 64 enables
       of ``u_step_loop/u_gate_free``'s clock-gate clones, which one tie cell
       drives across the die; 1 or 2 capacitance misses (25.9 fF against
       23.04 fF)
   * - ``rtl``
     - 3,611 of 21,114 registers and 72 of 1,668 macro inputs differ, because
       synthesis renamed the register arrays (``runs/rtl_names.rst``)

Own checks
----------

All own checks of ``make signoff`` passed, with these items open, each
already in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-check``, SS
     - insertion 371.2 to 626.8 ps (mean 462.9), skew 255.7 ps;
       ``ring_clk`` skew 18.0 ps
   * - ``make clock-check``, TT
     - insertion 294.6 to 526.3 ps (mean 364.6), skew 231.7 ps;
       ``ring_clk`` 14.9 ps
   * - ``make clock-check``, FF
     - insertion 255.7 to 474.0 ps, skew 218.2 ps; ``ring_clk`` 13.3 ps.
       The earliest driving register leads each macro clock by -91.1 to
       +13.9 ps, against at least 27 ps
   * - ``make scan-flush``
     - PASS, 17 chains, 2,620 bits a chain, no error
   * - ``make reset-xcheck``
     - PASS
   * - ``make flow-check``
     - 103 checks, 0 failed, 16 open (chain lengths)
   * - ``make util-check``, ``make slvt-check``
     - PASS; SLVT 12.81% of the placed instances
   * - ``make views``
     - PASS; GDS of 2,537,114 instances, LEF with 801 pins, netlist of
       168,679 cells, latest insertion in the models 606.5, 514.8 and
       466.6 ps at SS, TT and FF

Against the clock tree stage (``runs/clock_tree.rst``, placement
parasitics), routing raised skew at SS from 99.4 ps to 255.7 ps and the
latest insertion from 497.5 ps to 626.8 ps: leaf buffers stand 60 um or more
from some of their registers, and the routed leaf wires slow those pins.
Reading each view SPEF back gives 76 STA-1650 warnings (net not found) for
net names that hold a slash, such as ``clonenet_1_u_fill_rx/clk_free``, and
the flow's own ``6_final.spef`` gives 38 alike. The check of the views does
not count them as a miss, and integration will see the same warnings.

The ECO run
-----------

``flow/eco.tcl`` ran on the same routed database and wrote its repair in
about 35 minutes: 93 tie cells on 8 tie nets, 43 leaf clock buffers, 819
instances added or resized and 1,655 nets unwired and routed globally. Its
detailed routing (``flow/eco_route.tcl``, six threads, the first three passes
in the incremental rip-up mode) started beside the sign-off run of this
record, whose processes held part of the memory, and the kernel ended it in
its first pass (make error 137), as it was set to give way. There is no
routed ECO database and no sign-off figure for it yet. The next run gives the
ECO the machine to itself.

Not run or not judged
---------------------

- ``antenna``, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record``
  had nothing to judge (no antenna rules in the kit, no frozen table, no
  rebuilt view, no hardened block, no fault list, and no earlier
  ``runs/signoff.csv``).
- LVS in this kit compares connectivity without device extraction.
- The DRC check samples windows of the layout.
- Paths through ``fakeram_256x128`` rest on its typical-only view and are
  estimates.
