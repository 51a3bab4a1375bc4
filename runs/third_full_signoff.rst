Whole sign-off with the ECO's own extraction, and the slower hold paths
=======================================================================

Whole runs on the routed database of commit a8fd78f's flow, as in
``runs/second_full_signoff.rst``: the stages through detailed routing
were kept from that flow run (keyed by content).

3. ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` on
   commit 2f89d23: the threshold-voltage ECO extracts the routed database
   in a session of its own (``flow/eco_extract.tcl``) and writes its
   database from a session that never extracted.
4. The same command on commit 22f508c: the ECO's hold rounds also make the
   cells on the hold paths one flavour slower, down to the kit's RVT
   (``flow/eco_vt.tcl``, ``flow/config_final.mk``).

Run 3: the ECO's database written from a session without extraction
-------------------------------------------------------------------

The ECO stage was up to date from the previous session (same inputs);
the final stage ran (fill, report, GDS). While the own checks ran, the
library lists in ``mk/flow.mk`` were changed for run 4; the views' hold
library copies, which did not then depend on that file, were stale, and
``make views`` stopped on a missing RVT copy. The own ``views`` and
``views-check`` failed for that reason alone; commit 22f508c adds the
dependency. Every other own check ran on the run's inputs.

Verdict: ``SIGNOFF OPEN``, 26 checks passed, open ``slack`` (hold at FF)
and ``electrical`` (slew and one capacitance pin), both under their
pending rows. ``routing``, ``drc`` and ``lvs`` pass again, which confirms
that the 67,505 router violations, the DRC markers and the 6 missing M2
wires of run 2 came from the ECO's session writing a database that it had
extracted. Excerpt of the run's output:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  rtl
   PASS  drc
   OPEN  electrical   1 of 13 items passed, 1648 s
           fail slew/func/SS: 150 pins over; worst u_dist_build/wire29093/A 0.8086 ns (at most 0.32), u_dist_build/wire29413/A 0.7335 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst u_voxel_cache/g_bank[1].u_bank/place17249/Y 92.64 fF (at most 92.16)
           fail slew/func/TT: 74 pins over; worst u_dist_build/wire29093/A 0.7744 ns (at most 0.32)
           fail slew/func/FF: 99 pins over; worst u_dist_build/wire29093/A 0.7585 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 1667 s
           fail hold/func/FF: -0.00867 ns (at least 0), u_dist_build/scr_addr[30]$_SDFFE_PP0P_/QN to u_voxel_cache/g_bank[2].u_bank/u_macro/addr_in[6]; 28 of 45508 endpoints miss, by 0.08445 ns in all
   PASS  ir           2 of 2 items passed, 2311 s
   PASS  clocks       16 of 16 items passed, 3604 s
   PASS  routing      5 of 5 items passed, 3632 s
   SIGNOFF OPEN samoa_rce (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from the run's report:

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup WNS, ``func``
     - +3.5 ps
     - +185.6 ps
     - +259.6 ps
   * - hold WNS, ``func`` and ``shift``
     - +22.1 ps
     - +12.6 ps
     - -8.7 ps (28 endpoints, all voxel macro inputs)
   * - slew over the limit, both modes
     - 150 pins
     - 74 pins
     - 99 pins
   * - mean clock arrival on ``clk``
     - 327.8 ps
     - 262.6 ps
     - 229.7 ps

Clock skew 51.9 ps, port skew 26.2 ps, clock slew 42.5 ps; power 95.9 mW
on the workload (66.3 mW of macros, 9.8 mW of clock, 2.0 mW of leakage);
IR drop 1.59% on VSS and 1.09% on VDD; 0 router violations, 0 DRC
violations, 1,450,385 um of wire. ``make clock-check`` on the final
database with the extracted SPEF (own check): insertion 358.9 ps at SS
(open against 350 ps), 292.8 ps at TT; skew 53.2 and 45.9 ps; the macro
inputs meet the 5 ps rule at SS and TT (least hold at TT 12.6 ps on
``g_bank[2]``). SLVT 13.44% of the instances.

Why the slew pins stay
~~~~~~~~~~~~~~~~~~~~~~

Read on the routed database (``report_wire_length`` and ``report_net``
with the ECO's SPEF): the worst pin, ``u_dist_build/wire29093/A``, is the
only load of ``u_dist_build/net17454``, driven by the BUFx3
``place17476``. Its pins lie 124 um apart, but the net is routed over
301 um (M3 108 um, M5 70 um, M4 57 um, M2 29 um, M6 29 um, M7 9 um),
61 fF in all. The global route guide shows the detour: from the driver
at (150, 204) north to the die's top edge, west to x = 125 and back south
and east to (206, 136). ``wire29093`` is a buffer that the global-routing
stage's own repair added, so the net was routed by that stage's
incremental route after the repair had judged it, and no later step read
its slew again. ``dist_wdata[121]`` (346 um routed) and
``u_voxel_cache/net29275`` (211 um) are alike. The cure is a repair on
the stage's final global routes, before detailed routing; see
``runs/clock_tree.rst`` for the trial that adds one.

Run 4: the hold paths one flavour slower
----------------------------------------

Commit 51e3910. The ECO stage ran again (432 s), since its script and the
finishing settings (``flow/config_final.mk``) changed; the final stage took
628 s. A first try on commit 22f508c stopped in fill with DPL-0050 ("No
fillers found for RVTN"): the filler placer matches each gap's implant, so
the finishing stages now have RVT fill cells as well (commit 51e3910). That
try's sign-off, which had begun on the previous run's final database, was
stopped and counts for nothing.

The ECO's report (``build/flow/eco/eco_vt.txt``):

.. code-block:: text

   before SS: setup WNS -29.0 TNS -539.1, hold WNS 22.2 TNS 0.0 (ps)
   before FF: setup WNS 249.9 TNS 0.0, hold WNS -8.7 TNS -84.7 (ps)
   limits: 325 pins over the slew or capacitance limit, 115 drivers, 115 to SLVT, 181 pins over after
   setup round 1: 86 endpoints under 2.0 ps at SS, 315 cells to SLVT, setup WNS at SS now 3.5 ps
   hold round 1 at FF: 44 endpoints under 2.0 ps, 0 cells to LVT, hold WNS at FF now -8.7 ps
   RVT round 1 at FF: 104 endpoints under 7.0 ps, 534 cells one flavour slower, 0 refused for setup, 1 given back for slew or capacitance, hold WNS at FF now 6.7 ps
   RVT round 2 at FF: 1 endpoints under 7.0 ps, 4 cells one flavour slower, 0 refused for setup, 0 given back for slew or capacitance, hold WNS at FF now 7.1 ps
   after SS: setup WNS 3.5 TNS 0.0, hold WNS 22.3 TNS 0.0 (ps)
   after FF: setup WNS 254.6 TNS 0.0, hold WNS 7.1 TNS 0.0 (ps)
   cells changed: 429 to SLVT, 0 to LVT, 537 to RVT

The first hold round, which gives SLVT cells back to LVT, finds none on
the failing paths; the RVT rounds slow the LVT logic cells and launching
flip-flops on them. On a scratch copy the same rounds without the flops
left 15 endpoints under 7 ps and the worst at +1.1 ps, since the macro
inputs are one to three gates from their registers and RVT is only about
20% slower than LVT at FF (``INVx1`` 5.3 to 6.6 ps, ``AND2x2`` 14.9 to
18.0 ps, ``AO21x1`` 21.0 to 25.2 ps on the worst path).

Verdict: ``SIGNOFF OPEN``, 27 checks passed, open ``electrical`` only
(slew and one capacitance pin, under their pending rows). ``slack`` now
passes in both modes at every corner, and ``drc``, ``lvs`` and
``routing`` pass with the RVT cells in the GDS. Every own check passed or
stayed open under its row (``signoff-checks: PASS``); ``clock_insertion``
is the one open own item. Excerpt:

.. code-block:: text

   PASS  rtl
   OPEN  electrical   1 of 13 items passed
           fail slew/func/SS: 150 pins over; worst u_dist_build/wire29093/A 0.8086 ns (at most 0.32), u_dist_build/wire29413/A 0.7335 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst u_voxel_cache/g_bank[1].u_bank/place17249/Y 92.64 fF (at most 92.16)
   PASS  slack
   PASS  drc
   PASS  lvs
   PASS  ir
   PASS  clocks
   PASS  routing
   SIGNOFF OPEN samoa_rce (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: PASS

Figures from the run's report:

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup WNS, ``func``
     - +3.5 ps
     - +186.0 ps
     - +259.6 ps
   * - hold WNS, ``func`` and ``shift``
     - +25.0 ps
     - +13.8 ps
     - +7.1 ps (``g_bank[6]`` ``addr_in[2]``)
   * - slew over the limit, both modes
     - 150 pins
     - 74 pins
     - 99 pins
   * - mean clock arrival on ``clk``
     - 327.8 ps
     - 262.6 ps
     - 229.7 ps

Clock skew 52.0 ps, port skew 26.2 ps, clock slew 42.5 ps; power 95.9 mW
on the workload (66.3 mW of macros, 9.8 mW of clock, 2.0 mW of leakage);
IR drop 1.59% on VSS and 1.09% on VDD; 0 router and 0 DRC violations.
Own checks on the final database: insertion 358.9 / 292.8 / 259.9 ps and
skew 53.3 / 45.9 / 42.7 ps at SS / TT / FF (extracted); every macro input
meets the 5 ps rule at every corner (least setup 18.5 ps at SS on
``g_bank[4]``, least hold 30.3 ps at TT on ``g_bank[2]`` and 7.1 ps at FF
on ``g_bank[6]``); SLVT 13.44% of the instances; the scan flush passes on
all 21 chains; the four-state reset check passes; every view reads back
at SS, TT and FF in both modes, each corner's model gives the block's
1,608 port slacks within 0.00 ps, and the models give the latest insertion
of ``clk`` as 339.1, 282.4 and 252.1 ps. ``make flow-picture-final`` then
drew ``runs/samoa_rce_final.png`` from this run's final database.
