Layout of the mended RTL
========================

``make flow-final NUM_CORES=12`` on a clean clone of commit 25e2049
(``runs/oldest_priority.rst``), from an empty cache, reached detailed
routing with 0 violations and stopped in the ECO's detailed route. The
same build then ran ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` from commit 00d6472, which retries that route
(run 1 below). Run 1 failed sign-off on port skew, and the own clock check
failed on skew, both from one late clock subtree. Commit 060cff2 adds a
clock step to the ECO, and the build ran ``make signoff`` again from that
commit (run 2 below). The stages before the ECO ran once; every later run
restarted at the ECO, whose key changed. Run 2 made the late subtree
later still and was stopped in its hold step, and commit 724eb2c takes the
clock step out again. The mended RTL has no layout that passes sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis to placement
     - 23 min after the start
     - ``signoff run --early`` on ``3_place.odb``: lock, placement,
       exceptions, constrained and sdc pass; ``make flow-check``: 116 checks,
       0 failed
   * - clock tree
     - 34 min
     -
   * - global route
     - 1 h 50 min
     - no overflow after 22 extra iterations, 1,834,290 um; the repair left
       setup at -26.9 ps on 2 endpoints of ``u_dist_build/above`` on the
       global-route estimate; the limit repair took 13 slew misses to 0
   * - detailed route
     - 3 h 24 min
     - 0 violations after 8 passes (50,501, 11,684, 10,771, 283, 2, 1, 1, 0),
       5,383 s
   * - ECO
     - stopped at 3 h 44 min
     - see below

The ECO's threshold-voltage rounds gave, on the routed database's own
extraction:

.. code-block:: text

   eco_vt: before SS: setup WNS -27.2 TNS -877.6, hold WNS 3.9 TNS 0.0 (ps)
   eco_vt: before FF: setup WNS 253.7 TNS 0.0, hold WNS -12.5 TNS -16.8 (ps)
   eco_vt: after SS: setup WNS 4.7 TNS 0.0, hold WNS 19.3 TNS 0.0 (ps)
   eco_vt: after FF: setup WNS 253.7 TNS 0.0, hold WNS -4.4 TNS -4.4 (ps)
   eco_vt: cells changed: 411 to SLVT, 0 to LVT, 74 to RVT
   eco_hold: after FF: setup WNS 253.7, hold WNS 7.1 (ps)
   eco_hold: buffers: 3

Its detailed route of the six changed nets then stopped in the first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_park/g_entry\[4\].packet\[256\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_park/g_entry\[2\].packet\[17\]$_DFF_P_/SE does not have access point
   Error: eco_route.tcl, 34 DRT-1231

Neither flop was changed or moved by the ECO, and they lie 113 and 55 um from
the nearest of its hold buffers. Their scan-enable nets (``net24203`` with 56
pins, ``net24139`` with 51) are routed. ``signoff help closing`` names the
trap: an ECO's detailed route on a routed block can stop with DRT-1231 on nets
that were not touched, and it routes once those nets lose their wires too.

Commit 96d1ed7 adds ``flow/eco_route.sh``, which runs ``flow/eco_route.tcl``
up to three times and unwires the nets of the reported pins before each
retry. A trial ran ``flow/eco_route.tcl`` of that commit by hand on the run's
hold database (``build/flow/eco/5_2_route_hold.odb``) with the two pins
listed. It unwired both nets, passed the point of the failure and ended
after 4 passes (59, 27 and 17 violations, then 0) with 0 antenna violations
and every net routed, in 21 min 38 s at 14 threads:

.. code-block:: text

   eco_route: unwired net24203 for u_park/g_entry\[4\].packet\[256\]$_DFF_P_/SE
   eco_route: unwired net24139 for u_park/g_entry\[2\].packet\[17\]$_DFF_P_/SE
   route_steps: stepped routing ended after 4 passes with 0 violations

Its database was not extracted or timed. ``flow/eco_route.sh`` was run
against a stand-in for ``openroad`` that prints the DRT-1231 line: it retried
with the reported pin listed and passed, and it stopped with an error after a
failure that named no pin.

Run 1: the ECO with the retry, and sign-off
-------------------------------------------

``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from
commit 00d6472 on the same build restarted at the ECO. The threshold-voltage
rounds and the hold buffers gave the same figures as above, line for line.
The first try of the detailed route stopped with DRT-1231 on the same two
pins; the second try unwired their nets and ended after 4 passes (59, 27,
17 and 0 violations), with 0 antenna violations. The ECO stage took 3,283 s
and the final stage 500 s. On the routed database's own extraction, in
both modes (``build/flow/eco/timing_routed_*.txt``):

.. code-block:: text

   eco_timing: func at SS: worst setup 4.7 ps, u_step_loop/s5_fine to u_residency/zero_added[1]
   eco_timing: func at FF: worst hold 7.1 ps, u_park/g_entry[5].packet[36] to u_step_loop/s3_packet[70]/SI
   eco_timing: 0 endpoints under 7.0 ps of hold (func and shift, SS and FF)

Sign-off, ``signoff run signoff/samoa_rce.toml -j 12 --out
build/signoff/full --record``, failed on one check:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 2616 s
           fail port_skew/func/SS/clk: 0.079529 ns (at most 0.0588), u_fill_rx/port_data[44]$_DFF_P_/CLK at 0.3726, mean 0.2931; 20 of 790 port registers over
           fail port_skew/func/TT/clk: 0.075843 ns (at most 0.0588), ...
           fail port_skew/func/FF/clk: 0.074319 ns (at most 0.0588), ...
   SIGNOFF FAIL samoa_rce (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its other figures: setup +4.7, +188.5 and +251.0 ps and hold +25.0, +14.9
and +7.1 ps at SS, TT and FF; 0 router and 0 DRC violations, LVS clean;
96.0 mW on the workload; IR drop 1.80%; 1,500,250 um of wire. The own
clock check (``make clock-check``) failed on skew at every corner, with the
insertion delay at SS open:

.. code-block:: text

   SS: clk insertion delay, maximum 404.3 ps  OPEN (clock_insertion); minimum 263.3, mean 302.3; skew 141.0 ps  FAIL
   TT: clk insertion delay, maximum 343.8 ps  PASS;  skew 128.6 ps  FAIL
   FF: clk insertion delay, maximum 313.4 ps  PASS;  skew 122.4 ps  FAIL

Every other own check passed. ``runs/signoff.csv`` was not committed from
this run.

Cause
~~~~~

``make clock-profile PROFILE_CORNER=SS`` on the final database puts all of
the latest 1% (210 registers, 359.3 to 404.3 ps) below ``clk_tap_east_2``,
a buffer of the first level of four below the east tap, and the port
registers of ``u_fill_rx`` over the window are among them. The tree of that
subtree, read from ``5_2_route_drt.odb``:

.. code-block:: text

   clk_leg_east_fan_2   (231.2,  85.0)  below the row
     clk_tap_east_2     (192.3, 170.4)  channel between g_bank[2] and g_bank[6]
       clk_tap_east_2_2 (230.4, 181.7)  channel between g_bank[1] and g_bank[5]
         clk_tap_east_2_2_0 (190.7, 180.1)  first channel; 2_2_1 and 2_2_2 in the second
       clk_tap_east_2_3 (230.4, 213.3)  second channel
         clk_tap_east_2_3_0 (191.1, 213.6)  first channel; 2_3_1 and 2_3_2 in the second
       clk_tap_east_2_0, clk_tap_east_2_1  below the row

No clock wire crosses a macro, so the nets of ``clk_tap_east_2`` (176.8 um
routed for 132.9 um of half perimeter) and of ``clk_tap_east_2_2`` (187.1
um for 56.2 um) each run down one channel, along the row's lower edge and
up the other. On the latest register's path they take 43.9 and 39.8 ps of
wire, against 6.7 and 8.4 ps at the mean register; the path's leaf buffer
``clk_tap_east_2_2_0`` switches at 365.8 ps. The same pattern, less
severe, gave release 1.2's 352.7 ps (``runs/clock_tree.rst``); the new
placement put two of the leaf buffers across the channels from their
parents. Timed with the views' SPEF at SS, the worst setup slack into the
registers of each leaf buffer was 150.2 ps for ``clk_tap_east_2_2_0``, 85.9
ps for ``clk_tap_east_2_3_0``, at least 185.9 ps for the four leaf buffers
of the second channel, and 6.8 to 79.6 ps for those of ``clk_tap_east_2_0``.


Run 2: a clock step in the ECO
------------------------------

Commit 060cff2 added ``flow/eco_clock.tcl`` at the head of the ECO stage,
on ``5_2_route_drt.odb``. For ``clk_tap_east_2`` it gave each child whose
leaf buffers stood in two channels the leaf buffers of one channel, moved
the child to their centroid, fed the child in the far channel from the
tap's own source below the row (``clk_leg_east_fan_2``), and stood the
parent at the mouth of its channel. No cell was added:

.. code-block:: text

   eco_clock:   clk_tap_east_2_3 now drives 4 leaf buffers in channel_8 (clk_tap_east_2_3_2, clk_tap_east_2_3_1, clk_tap_east_2_2_2, clk_tap_east_2_2_1) from 234.4, 198.0, fed from clk_leg_east_fan_2_net
   eco_clock:   clk_tap_east_2_2 now drives 2 leaf buffers in channel_6 (clk_tap_east_2_3_0, clk_tap_east_2_2_0) from 191.5, 197.0, fed from clk_tap_east_2_net
   eco_clock:   clk_tap_east_2 moves to the mouth of channel_6 at 192.9, since 2 of its children stand below the row
   eco_clock: nets unwired: 4 (clk_tap_east_2_3_net, clk_tap_east_2_2_net, clk_tap_east_2_net, clk_leg_east_fan_2_net)

``flow/eco_route.sh`` routed the four nets; its first try stopped with
DRT-1231 on the same two scan-enable pins as run 1, and the second ended
after 4 passes (278, 37, 22 and 0 violations). The routed result was worse
than the tree it replaced. ``make clock-profile PROFILE_CORNER=SS`` on
``build/flow/eco/5_2_route_clock.odb`` with that database's own extraction:

.. code-block:: text

   clk_leg_east_fan_2   (231.2,  85.0)  fanout 4  58.9 fF  hpwl 154.9 um  routed 419.2 um  (5.3 um below M4)
   clk_tap_east_2       (192.3, 136.3)  fanout 3  46.7 fF  hpwl 115.7 um  routed 273.0 um  (78.1 um below M4)
   latest register u_dist_build/captured[185] at 425.5 ps (404.3 ps in run 1), mean 303.4 ps, 99% point 376.0 ps

The incremental route sent the new nets round: the source net took 55.4
ps of wire and the parent's net 67.3 ps on the latest path, against 25.8
and 43.9 ps in run 1. Crowding at the channels' mouths, where the tree's
other nets and the macro pins' nets already run, is the likely cause; the
congestion map and the routed segments were not read. The threshold-voltage rounds then met setup at SS (-40.4 to +4.7
ps, 516 cells to SLVT) but left hold at FF at -39.3 ps on scan inputs fed
from the registers that now clocked earlier, and three ``BUFx2`` a path
left four endpoints at -5.6 to -1.5 ps. The run was stopped in the
hold step. Commit 724eb2c removes the step, and the tree's grouping goes
back to the tree stage, where the tree's nets are routed ahead of the
signals (``runs/clock_tree.rst``). Commit 0869a79 keeps one change
from it: up to five hold buffers on one endpoint instead of three, since
the setup room of each buffer still bounds the chain.
