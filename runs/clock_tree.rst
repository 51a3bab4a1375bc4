Clock tree trials
=================

These runs decided how the flow builds the clock tree. Each started from the
placed database of the CI placement run on commit 41861ea (old scan order),
except the last, which is the first full flow run on commit 301964d.
Figures are at SS with parasitics estimated from the placement. The
``report_clock_latency`` figures mix the late maximum with the early minimum,
so their skew includes the 5% derates. The arrival spread is the range of the
late arrivals at every flip-flop on ``clk``.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - stock tree
     - ORFS defaults, buffers 4, 8 and 12
     - latency 375 to 593 ps (``report_clock_latency``). The step loop's free gate
       drove 4,701 registers with six buffer levels below it and seven above;
       other gates had two below and 12 to 15 above, most of them delay
       buffers. Hold repair put 19,545 buffers in and stalled at -51.8 ps on a
       scan input, so the run was stopped.
   * - gates split at 160
     - 91 clones by location before the tree
     - latency 405 to 544 ps, 138 ps apart
   * - split at 160, leaves of 30 within 100 um, buffers 8, 12 and 16
     - clustering
     - latency 314 to 481 ps
   * - split at 100, leaves of 20 within 60 um, buffers 8, 12 and 16
     - clustering
     - latency 293 to 457 ps; 163 ps apart. The tool's gated branches stood
       6 to 12 levels above their gates.
   * - the same with ``-balance_levels``
     - option
     - no change at all
   * - balancing pass on the previous tree
     - 743 delay buffers on up to 310 gates, three rounds
     - arrival spread 73 ps, 1% to 99% within 39 ps; latest 459 ps
   * - trunk, then balancing
     - five ``BUFx16f`` from the pin to two taps in place of the tool's
       repeaters and root
     - arrival spread 63 ps, 1% to 99% within 46 ps; latest 493 ps
   * - first full flow run, commit 301964d
     - all of the above in the flow, new scan order, hold margin 10 ps
     - clock tree stage 546 s; after repair setup +6.0 ps and hold +7.2 ps,
       with 8,253 hold buffers on 3,865 endpoints

``make clock-check`` on the full run's tree (``4_cts.odb``), one corner a
session:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay, largest
     - skew
     - ``ring_clk`` insertion and skew
   * - SS
     - 495.2 ps, FAIL against 350
     - 83.1 ps, FAIL against 80
     - 160.8 and 15.9 ps
   * - TT
     - 394.1 ps
     - 67.7 ps
     - 120.0 and 12.7 ps
   * - FF
     - 346.5 ps
     - 64.1 ps
     - 99.2 and 10.9 ps

In that run each macro buffer was padded to sit 60 ps ahead of the latest
register of the whole tree. Its leads over the registers that drive each
macro ranged from -46 to +56 ps at FF and from -3 to +103 ps at SS, so the
flow now picks each macro's clock source by the earliest register that drives
it. On the trunk trial's tree that moved the worst lead at FF to -8 ps, with
the SS leads up to 128 ps: with 40 to 50 ps between the earliest and the latest
driver, no macro clock meets both ends of the window.

A 20 ps hold margin flagged 20,791 endpoints on the balanced tree, nearly every
scan link. At FF the balanced tree (old scan order) had 4,223 of 21,291 scan
inputs and 1,016 data inputs below zero. The flow now repairs to 10 ps, and
the chains keep each gate's flops together.

The frozen RTL's run to global routing (commit 814ea66, stopped by the end of
the session in global routing) built its tree in 925 s at 8 threads: 1,254
balancing buffers, 9,145 hold buffers on 4,555 endpoints, flow slack setup
-0.09 ps and hold +8.9 ps. ``make clock-check`` on its ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay, largest
     - skew
     - macro leads over the latest driving register
   * - SS
     - 497.5 ps
     - 99.4 ps
     - 99.6 to 127.4 ps, over 84 on every macro
   * - TT
     - 394.6 ps
     - 79.6 ps
     - not judged
   * - FF
     - 345.7 ps
     - 73.4 ps
     - 24.6 to 40.9 ps, at least 27 on 10 of 12 macros

Picking each macro's clock source by its earliest driver brought the fast
corner's leads over the latest driver from as low as 3 ps to at least 24.6 ps,
while the skew at SS rose from 83 to 99 ps on this placement.

The same run's global routing took 10.5 min with no overflow (28.5% of the
tracks, 1,838,891 um of wire). The repair there first buffered 452 long nets
with 923 buffers; setup at global routing then stood at -40.1 ps on 463
endpoints (worst at ``u_step_loop/credits``), against -1,012 ps in the first
full run without that repair. The setup and hold repair was still running
when the session ended, so the stage has no result.

Structured tree
---------------

The routed run of commit a083b0c measured 626.8 ps of insertion and 255.7 ps
of skew at SS, against 497.5 and 99.4 ps on its tree with placement
parasitics. Its trunk reached tap A in about 130 ps and tap B after it, the
tool stood 6 to 12 buffer levels above each gate, and about 1,250 delay
buffers lifted every branch to the slowest. The trials below replace that
tree with a structure. Each started from the same placed database (commit
1d01413, renaming synthesis, 17 chains), ran the clock tree stage without
the repair that follows it, and was read at SS with placement parasitics
(late arrivals, 5% derate) over the 20,849 registers on ``clk``.

.. list-table::
   :header-rows: 1

   * - trial
     - structure
     - ``clk`` arrivals at SS
     - what limited it
   * - 1
     - every gate split into leaf gates that drive their registers
       directly (up to 40 fF, ``ICGx*DC``, 1,074 leaf gates), the trunk to a
       branch point with a buffered leg to each tap, the tool's tree on each
       tap
     - 355.8 to 455.3 ps, 99.5 ps apart
     - the tool's leaves drove ten ``DC`` gates of 6.4 fF each (70 fF, 71 ps
       a stage), and the tap buffer drove only the tool's root buffer
   * - 2
     - leaf gates of 26 fF at most on ``ICGx2`` to ``ICGx5`` (2.4 fF clock
       pin, 1,350 leaf gates), leg buffers at the branch point, the tool's
       tree with 14 gates a leaf
     - 302.4 to 442.3 ps, 139.9 ps
     - the tool's repair of clock nets put a ``BUFx12f`` into the branch net
       (61 ps), the east tree had one level more than the west, and the
       tool again put its root buffer right after the leg buffer
   * - 3
     - own tree below each tap, four buffers a level at the centres of
       equal-count quarters, three levels, halves of equal count
     - 302.9 to 488.5 ps, 185.7 ps
     - the east half of equal count was the sparser and wider one: its first
       level drove 94.5 fF and took 126.7 ps, so its registers came 60 ps
       after the west's
   * - 4
     - the same, halves split at the middle of the leaf gates' extent
     - 325.7 to 437.0 ps, 111.4 ps
     - a level of four long branches took 78 ps at the top, and
       equal-count quarters of unequal size spread the arrivals
   * - 5
     - H-tree below each tap: two buffers a level, split across the longer
       side at the middle of the extent, six levels, about ten gates a leaf
     - 359.7 to 441.5 ps, 81.8 ps
     - the lower levels drive short wires at 21 to 27 ps a buffer; the
       pin to the farthest register is about 510 um, at least 223 ps at the
       trunk's best speed

Trial 5 is the flow's tree (commit aca609b). Its path to the latest
register of the west half, from ``report_checks -format full_clock_expanded`` at SS:

.. code-block:: text

     1   15.0   67.7   37.8   37.8 ^ clk (in)
     1   14.8   19.2   29.2   67.0 ^ clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
     2   17.2   17.4   36.3  103.3 ^ clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
     1   16.2   17.6   39.7  143.1 ^ clk_leg_west/Y (BUFx16f_ASAP7_75t_SL)
     2   17.4   20.5   39.8  182.9 ^ clk_tap_west/Y (BUFx16f_ASAP7_75t_SL)
     2   21.3   23.4   26.9  209.8 ^ clk_tap_west_0/Y (BUFx16f_ASAP7_75t_SL)
     2   16.7   20.3   33.1  243.0 ^ clk_tap_west_0_1/Y (BUFx16f_ASAP7_75t_SL)
     2   13.7   17.5   26.5  269.5 ^ clk_tap_west_0_1_0/Y (BUFx16f_ASAP7_75t_SL)
     2   10.1   14.4   25.4  294.9 ^ clk_tap_west_0_1_0_1/Y (BUFx16f_ASAP7_75t_SL)
     2   10.2   14.4   21.4  316.3 ^ clk_tap_west_0_1_0_1_0/Y (BUFx16f_ASAP7_75t_SL)
    29   70.4   61.4   38.9  355.3 ^ clk_tap_west_0_1_0_1_0_1/Y (BUFx16f_ASAP7_75t_SL)
    18   16.4   42.4   50.2  405.5 ^ u_compositor_u_gate_free_u_icg_clone15/GCLK (ICGx5_ASAP7_75t_SL)
                42.8    2.3  407.8 ^ u_compositor/update_hit[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The ring clock's tree, built by the tool on 23 leaf gates, put its 420
registers between 126.7 and 152.1 ps in every trial.

The full clock tree stage of trial 1, with repair, inserted 6,190 hold
buffers and ended at -0.39 ps of setup and +9.88 ps of hold; that of trial
4 inserted 7,017. The scan reorder after the tree cut the joins between leaf
nets from 7,888 to 3,002 and the scan wire from 116 to 64 mm.

Global routing of the structured tree
-------------------------------------

The tree of trial 4, with its repair, went through global routing without
the repair that follows it (``SKIP_INCREMENTAL_REPAIR = 1``): no overflow,
27.7% of the tracks, 1,800,806 um of wire, 16.7 min of routing at 4 threads
with 20 extra iterations. ``make clock-check`` with the global routes'
parasitics (``CHECK_PARASITICS=global_route``, nominal):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, mean
     - largest
     - skew
   * - SS
     - 335.0 ps
     - 582.0 ps
     - 287.6 ps
   * - TT
     - 261.3 ps
     - 495.5 ps
     - 267.6 ps
   * - FF
     - 223.6 ps
     - 451.4 ps
     - 257.2 ps

The routes bring the bulk of the registers earlier than the M5 estimate (the
mean at SS falls from about 382 to 335 ps), but a few leaf nets run late. The
latest registers hang on leaf gates whose registers spread over 80 to 140 um,
under the 26 fF load limit, and on the fill staging rows between the macros.
Their leaf nets reached 400 to 660 ps of slew at SS. 250 of the 1,350 leaf
nets of that tree spanned more than 30 um of half perimeter:

.. code-block:: text

   extent 30: 97      extent 70: 13     extent 110: 1
   extent 40: 59      extent 80: 6      extent 130: 1
   extent 50: 43      extent 90: 5      extent 140: 1
   extent 60: 12      extent 100: 10

The flow now splits every leaf group until its registers lie within 30 um of
half perimeter (commit 045516e). That gives 1,795 leaf gates, so each H-tree
leaf buffer takes about fourteen of them to keep six levels below each tap
(commit 2e9a047).

The tree of commit 2e9a047
--------------------------

The full clock tree stage on the design with 20 chains (commit 2e9a047,
8 threads, 493 s): 258 trunk and H-tree buffers, 1,795 leaf gates, 496 tie
cells of the leaf gates' own; setup -55 ps before repair and +4.4 ps after,
hold +9.3 ps after 6,414 hold buffers (9,145 on the tree of the frozen RTL's
run to global routing, commit 814ea66). The scan reorder cut the joins between leaf nets from 8,050 to
3,257. ``make clock-check``, placement parasitics, nominal:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, least to largest
     - skew
     - ``ring_clk`` insertion and skew
     - worst macro input slack
   * - SS
     - 341.0 to 429.3 ps, OPEN against 350
     - 88.3 ps, OPEN against 80
     - 139.1 and 23.3 ps
     - setup +29.1 ps
   * - TT
     - 270.8 to 337.5 ps, PASS
     - 66.7 ps, PASS
     - 103.4 and 17.7 ps
     - PASS
   * - FF
     - 235.2 to 292.7 ps, PASS
     - 57.5 ps, PASS
     - 85.3 and 14.7 ps
     - hold +10.4 ps

With derates, the west half's registers arrive between 358.0 and 450.8 ps at
SS (median 412.2) and the east's between 364.8 and 430.8 ps (median 394.5).
The west half holds 1,176 leaf gates to the east's 597 on the same area, so
its leaf buffers drive 18 leaf gates on average to the east's 9, and the
geometric split leaves some leaves much heavier than others.

Two more changes were judged on the same placed database (20 chains), at the
tree stage without repair, with ``make clock-check`` (nominal, placement
parasitics):

.. list-table::
   :header-rows: 1

   * - change
     - SS, least to largest and skew
     - TT
     - FF
   * - the three lowest H-tree levels split at the median, the upper ones at
       the middle of the extent (commit 27e042f)
     - 342.6 to 412.5 ps, 69.9 ps
     - 271.8 to 332.5 ps, 60.7 ps
     - 235.6 to 291.2 ps, 55.6 ps
   * - each macro clock buffer's source net tapped through a ``BUFx8``
       beside its driver (commit 2a52390)
     - 342.6 to 406.0 ps, 63.4 ps
     - 271.8 to 319.3 ps, 47.5 ps
     - 235.6 to 276.2 ps, 40.6 ps

Splitting every level at the median instead (all six, same tap and macro
tap) gave 336.5 to 414.5 ps and 78.0 ps of skew at SS, 64.1 ps at TT and
58.1 ps at FF, so the upper levels stay at the middle of the extent.

The median split equalizes the leaf buffers' loads within each quarter of a
half. Before the tap, the long wire from an H-tree node to a macro clock
buffer slowed that node by about 30 ps (62.1 ps for the stage against about
32 ps for its siblings) and made its registers the latest of the tree. On the
tree of commit 2a52390 the latest register still sits under a leaf buffer that
drives 44 leaf gates (122 fF, 104 ps of slew), where the upper levels split
the dense west half by extent. Without repair, one macro (``g_bank[4]``) had
4.8 ps of hold at FF against 5 ps; the tree stage's hold repair covers the
macro inputs.

Global routing of the tree of commit 2e9a047
--------------------------------------------

The stage (``make flow-grt``, 8 threads) took 2,859 s: no overflow, 26.8% of
the tracks, 1,743,509 um of wire; repair_design inserted 991 buffers on 426
nets; setup repair took the worst slack from -166.5 ps (a voxel macro's
``wd_in``) to +0.03 ps, and hold repair inserted 970 buffers. With the
global routes' parasitics (both corners in one session), setup at SS and hold
at FF are met: worst +0.03 ps and +7.5 ps, no violating endpoint.

``make clock-check CHECK_PARASITICS=global_route`` (nominal):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, least to largest
     - skew
     - ``ring_clk`` insertion and skew
   * - SS
     - 332.3 to 431.1 ps, OPEN
     - 98.9 ps, FAIL
     - 148.0 and 25.7 ps
   * - TT
     - 259.0 to 338.7 ps, PASS
     - 79.8 ps, PASS
     - 110.6 and 20.0 ps
   * - FF
     - 221.9 to 297.4 ps, PASS
     - 75.4 ps, PASS
     - 92.2 and 17.5 ps

Routing moved the largest insertion at SS by 2 ps (429.3 to 431.1) and the
skew by 11 ps (88.3 to 98.9), where it had added 130 and 156 ps to the tree
of commit a083b0c. No leaf net ran late. Two macros missed the rule's 5 ps of
setup at SS (``g_dist_bank[1]`` +0.4 ps, ``g_bank[0]`` +2.6 ps), because the
flow repaired setup to zero slack: the flow's constraints now derate the
macro's checks by 10% (commit 0232a19), which moves that slack by exactly
5.0 ps (+0.4 to -4.6 ps on ``addr_in[4]``).

Moving each macro tap up the tree until the macro clock leads its earliest
driving register by 45 ps at SS (a trial on the same placement, not
committed) gave every macro at least 41 ps of hold at FF, but took one tap up
to the trunk's branch net, spread the registers over 74.8 ps at SS (from
63.4), and left the distance macros' inputs at -11.9 to -4.9 ps of setup at
SS before repair. The flow keeps the tap of commit 2a52390, whose shorter
lead the hold repair covers.

Global routing of the tree of commit 2a52390
--------------------------------------------

The stage took 3,270 s at 8 threads (the tree stage 662 s, 5,918 hold
buffers): repair_design inserted 1,065 buffers on 464 nets and hold repair
757 buffers. ``make clock-check CHECK_PARASITICS=global_route`` (nominal):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, least to largest
     - skew
     - macro inputs, worst
   * - SS
     - 331.9 to 405.2 ps, OPEN against 350
     - 73.3 ps, PASS
     - setup -342.3 ps (``g_bank[3]/wd_in[58]``), -212.3 ps (``g_bank[2]``),
       +3.7 ps (``g_dist_bank[1]``), FAIL
   * - TT
     - 259.7 to 317.9 ps, PASS
     - 58.2 ps, PASS
     - setup -137.1 ps on the same pin, FAIL
   * - FF
     - 222.9 to 276.3 ps, PASS
     - 53.4 ps, PASS
     - hold +1.4 ps (``g_bank[6]``), FAIL against 5

The routes leave the tree within 1 ps of its tree-stage insertion and within
10 ps of its skew at every corner. With the global routes' parasitics the
flow's timing holds hold at FF (+1.4 ps worst) and setup at SS everywhere but
two endpoints: ``wd_in[58]`` of two voxel macros, behind one ``AND2x2``
(``u_voxel_cache/_17838_``) whose net carries 118.2 fF at 498 ps of slew and
costs 893 ps in the next gate. That net left the stage's repair unbuffered.
Its driver stands at (149.3, 198.9) um and its two loads at (186.9, 196.7)
and (232.0, 194.3), in the macro row, so its 85 um of Manhattan distance runs
across the macros, which block M1 to M4, and its global route spans all of
M1 to M7. It is the first thing to read in the next run; the routed ECO repairs slew
and capacitance on the extracted database. The setup of +3.7 ps on
``g_dist_bank[1]`` predates the macro check derate of commit 0232a19.

The last two levels of each H-tree drive wires of a few um, so each of their
buffers costs only its own 21 to 24 ps. Making them one level of four (194
buffers in place of 258, same placement, tree stage without repair) gave:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, least to largest
     - skew
   * - SS
     - 329.3 to 393.0 ps (406.0 before)
     - 63.7 ps
   * - TT
     - 261.0 to 309.0 ps
     - 47.9 ps
   * - FF
     - 226.0 to 267.2 ps
     - 41.2 ps

The flow takes it (commit f6eb327). Before repair, six
macro inputs missed the rule's hold at FF on that tree; the tree stage's hold
repair works to 10 ps on them.

On the placement of commit f6eb327 (the flow's constraints with the macro
check derate), the full tree stage took 570 s: 1,835 leaf gates, 6,086 hold
buffers, setup +1.25 ps and hold +9.25 ps after repair (flow estimate).
``make clock-check``, placement parasitics, nominal: 330.9 to 396.3 ps and
65.4 ps of skew at SS, 262.0 to 311.9 ps and 49.9 ps at TT, 226.9 to 270.8 ps
and 44.0 ps at FF; every macro input passes the rule (worst setup +6.2 ps at
SS, worst hold +9.6 ps at FF).

Its global routing took 3,262 s (769 hold buffers, no overflow, 27.1% of the
tracks, 1,761,806 um). ``make clock-check CHECK_PARASITICS=global_route`` at
SS and FF (TT not run): 311.0 to 401.4 ps and 90.4 ps of skew at SS, against
73.3 ps on the routes of commit 2a52390's tree, and 208.4 to 279.0 ps and
70.6 ps at FF. Every macro input meets the rule's setup at SS; at FF two
voxel macros have 2.7 and 4.8 ps of hold (``g_bank[2]``, ``g_bank[6]``),
against 5 ps. Why the skew rose on these routes is read in the next section.

Leaf buffers by count and span
------------------------------

On the global routes of commit f6eb327's tree, the skew at SS rose from the
tree stage's 65.4 ps to 90.4 ps. A report of every leaf gate's clock
arrival at SS on that database (func SDC with its 5% late derate, global
routes' parasitics; a scratch script, not in the project) showed where: the
leaf buffers of the dense west half drive 40 to 45 leaf gates each, those of
the east half 8 to 14, and the gates on one such net arrive over a wide
range. The widest, ``clk_tap_west_0_0_1_1_3``, drives 45 leaf gates that
arrive between 331.6 and 371.8 ps, and its gates' registers are the latest
of the tree (421.4 ps with the derate). Across the tree the gates arrive a
median 13.9 ps earlier on the routes than on the estimate, while these long
leaf-buffer nets grow slower.

Two changes to the lowest H-tree level were tried on the placed database of
the same run, each at the tree stage without repair (ORFS ``do-4_1_cts`` with
the flow's scripts, its repair left out, four threads) and then globally
routed with the platform's settings and ``flow/route_layers.tcl``, without
repair:

1. Count: each quarter of the level of four is cut at the median into parts
   of about fourteen leaf gates, each with its own leaf buffer. 241 clock
   buffers in place of 194.
2. Count and span: as 1, and a part is also cut until its leaf gates lie
   within 30 um of half perimeter. 286 clock buffers. In the first trial
   the latest registers hung on one leaf buffer whose eight gates spread
   from x = 190 to 231 um around a macro of the north row.

Arrivals on ``clk`` at SS from the same arrival report (with the derate):

.. list-table::
   :header-rows: 1

   * - tree
     - tree stage, placement parasitics
     - global routes
   * - commit f6eb327 (tree stage with repair)
     - 347.5 to 416.1 ps, 68.6 ps
     - 326.5 to 421.4 ps, 94.9 ps
   * - 1, count
     - 347.5 to 397.0 ps, 49.5 ps
     - 329.4 to 409.5 ps, 80.1 ps
   * - 2, count and span
     - 347.5 to 396.1 ps, 48.6 ps
     - 329.4 to 403.8 ps, 74.5 ps

``make clock-check CHECK_PARASITICS=global_route`` (nominal) on the global
routes of change 2, against those of commit f6eb327:

.. list-table::
   :header-rows: 1

   * - corner
     - change 2
     - commit f6eb327
   * - SS
     - 313.7 to 384.6 ps, skew 70.9 ps
     - 311.0 to 401.4 ps, skew 90.4 ps
   * - TT
     - 245.0 to 305.1 ps, skew 60.2 ps
     - not run
   * - FF
     - 210.0 to 264.4 ps, skew 54.4 ps
     - 208.4 to 279.0 ps, skew 70.6 ps

Skew passes at every corner and the latest register at SS comes 16.8 ps
earlier; insertion at SS still misses 350 ps. The macro inputs fail in this
trial (setup down to -525.7 ps on ``g_bank[4]``), since it ran no repair at
all; the flow's tree stage repairs them. The flow takes change 2 (commit
a8fd78f), with the non-default rule of double spacing only
(``runs/detailed_routing.rst``). No detailed route of it has run yet.

The tree of commit a8fd78f
--------------------------

``make flow-grt NUM_CORES=12`` on commit a8fd78f (the placement of commit
f6eb327 is unchanged): the tree stage took 590 s, 286 clock buffers, 5,136
hold buffers (6,086 before), setup +3.73 ps and hold +9.94 ps after repair
(flow estimate). Global routing took 2,584 s: no overflow, 27.19% of the
tracks, 1,764,319 um, 487 hold buffers (769 before), setup +0.17 ps and hold
+10.0 ps (flow). ``make clock-check CHECK_PARASITICS=global_route``, nominal:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, least to largest
     - skew
   * - SS
     - 353.2 to 417.4 ps, OPEN against 350
     - 64.1 ps
   * - TT
     - 283.7 to 339.6 ps
     - 55.9 ps
   * - FF
     - 248.5 to 301.0 ps
     - 52.5 ps

Every macro input meets the rule at SS, TT and FF (least setup 12.5 ps at
SS, least hold 10.1 ps at FF). Skew improves on the trial, but every
arrival is about 35 ps later than in change 2 above, whose tree nets had
the doubled width: the single width doubles the tree wires' resistance in
the estimate. Insertion at SS therefore rises from 384.6 to 417.4 ps, and
TT is 10 ps inside the cap. A legal wider rule (0.12 um on M4 and M5, or
the trunk and upper levels on M6 and M7 only) is not yet tried.

Detailed routing of this database (``make flow-route NUM_CORES=12``)
ended after 8 passes with no violation, in 5,633 s at a peak of 34.2 GB.
The ECO, fill, GDS and sign-off have not run on it.

A wider rule on the tree's nets
-------------------------------

The single width doubles the tree wires' resistance against the trial with
the doubled width, and the legal steps of the layers' width tables are
0.12 um on M4 and M5 and 0.16 um on M6 and M7, five times the layers' own.
A trial gave every net of the trunk and the H-trees that width, with double
spacing, on the placement of commit f6eb327 (the placement of commit a8fd78f
is the same), at the tree stage without repair (ORFS ``do-4_1_cts`` with the
flow's scripts and the rule changed, three threads, 568 s) and then globally
routed without repair as the trials above.

Arrivals on ``clk`` at SS from the arrival report (with the derate), global
routes: 303.4 to 367.7 ps, 64.3 ps, against 329.4 to 403.8 ps and 74.5 ps
for change 2 with the doubled width. ``make clock-check
CHECK_PARASITICS=global_route`` on the same database, nominal:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, least to largest
     - skew
   * - SS
     - 288.9 to 350.2 ps, OPEN against 350 by 0.2 ps
     - 61.2 ps
   * - TT
     - 222.0 to 268.7 ps
     - 46.7 ps
   * - FF
     - 187.2 to 226.7 ps
     - 39.5 ps

Against the flow's tree of commit a8fd78f (417.4 ps at SS on its global
routes after repair) the latest register comes 67.2 ps earlier, and skew
falls at every corner. The macro inputs fail setup at SS in this trial
(down to -890.2 ps on ``g_bank[4]``), since it ran no repair; the least
hold was 6.2 ps at SS on ``g_bank[6]``. Whether the router can draw wires of
0.12 and 0.16 um within the layers' rect-only and wide-spacing rules is not
yet known: no detailed route of it has run.

The flow's tree stage and global routing with that width and the 0.072 um
that the layers' spacing tables ask beside wide metal (``make flow-grt
NUM_CORES=4`` on a branch of commit 3c32e99; tree stage 937 s, 5,136 hold
buffers, setup +3.73 ps and hold +9.94 ps by the flow's estimate, as on
commit a8fd78f, since the placement estimate does not see the rule) stopped
in global routing: after 30 extra iterations 21 overflows were left, 7 on
M4 and 14 on M6, at 28.68% of the tracks and 1,837,653 um (GRT-0116,
3,539 s). The trial above, with double spacing, had routed without
overflow, but it had no hold buffers. Not tried yet: the wide rule on the
trunk and the upper H-tree levels only, whose nets are long, with the
layers' own width on the short lower levels.

The wide rule on the long nets at the top, and a limit repair on the final global routes
----------------------------------------------------------------------------------------

Branch ``grt-limits`` (commit c481bbe, on top of commit 51e3910), run as
``make flow-grt NUM_CORES=3`` in a separate build folder that kept the
stages through placement of commit a8fd78f (keyed by content). Two
changes, both judged at global routing:

1. The port's net, the trunk, the legs and the two H-tree levels below
   each tap, 19 nets, take five times the layers' width (0.12 um on M4 and
   M5, 0.16 um on M6 and M7) with the 0.072 um spacing that the layers'
   spacing tables ask beside wide metal (``flow/clock_trunk.tcl``). On the
   routes of commit a8fd78f the 18 of them below the port's net were 51 to
   123 um long, 1,557 um of the tree's 11,100 um; the lower levels, short
   and many, keep the single width with double spacing.
2. After the stage's own repairs, slew and capacitance are repaired again
   on the final global routes with a 20% margin, then legalised and
   routed incrementally, until nothing is over (``flow/route_post.tcl``).
   The routed design of commit a8fd78f showed why: the stage's repair adds
   buffers, their nets are routed by its incremental route after the
   repair has judged them, and some detour (``u_dist_build/net17454``, 124
   um between its pins, 301 um routed; ``runs/third_full_signoff.rst``).

Tree stage: 853 s, 286 clock buffers, 5,136 hold buffers, as on commit
a8fd78f (the placement estimate does not see the rule). Global routing:
4,602 s at three threads, no overflow after 14 extra iterations (as
before), 27.18% of the tracks, 1,764,210 um; the stage's repair of setup
and hold found 193 setup and 801 hold endpoints and inserted 1,011 hold
buffers (487 on commit a8fd78f). The new repair then read 97 slew and 0
capacitance misses on the final global routes; round 1 (272 slew and 2
capacitance violations against the 20% margin, 479 buffers in 273 nets)
left 27, round 2 (30 violations, 46 buffers) left 0.

``make clock-check CHECK_PARASITICS=global_route`` on its database,
nominal:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, least to largest
     - skew
     - macro inputs, least hold
   * - SS
     - 284.9 to 359.6 ps, OPEN against 350
     - 74.7 ps
     - every macro passes
   * - TT
     - 218.4 to 286.0 ps
     - 67.6 ps
     - every macro passes (14.6 ps on ``g_bank[7]``)
   * - FF
     - 183.2 to 247.7 ps
     - 64.5 ps
     - -7.3 ps on ``g_bank[7]``, -6.1, -5.2 and -0.1 ps on ``g_bank[4]``,
       ``[3]`` and ``[0]``

Against the tree of commit a8fd78f on its global routes (353.2 to 417.4
ps at SS, skew 64.1 ps) every arrival at SS is about 60 ps earlier: the
latest by 57.8 ps, the earliest by 68.3 ps, so skew rose by 10.6 ps. That
tree's latest register came 58.5 ps earlier again once routed and
extracted (358.9 ps); whether this one gains as much is not known until
it is routed. The hold misses at the voxel macros at FF are of the kind
that the threshold-voltage ECO's RVT rounds mend on the routed database
(``runs/third_full_signoff.rst``). No detailed route of this database has
run yet, so whether the router draws the wide wires within the layers'
rect-only and wide-spacing rules is still open.

Detailed routing of that database (``make flow-final NUM_CORES=12`` on
the branch, stepped schedule) ended with 0 violations after 28 passes
(49,757 / 11,560 / 10,720 / 234 / 15 / 4 / 4, then one violation for 20
passes, then 0), 0 antenna violations, in 6,872 s at a peak of 35.7 GB
(the stage's time report); the router's passes on the whole die took about twice as long as
on commit a8fd78f's tree. So the router drew the wide wires within the
layers' rules by its own count; sign-off's ``routing``, ``drc`` and
``lvs`` have not yet read them.

The branch's ECO stage then read the routed database, extracted
(``build/flow/eco/eco_vt.txt`` of that build): before the ECO, setup at SS
-56.8 ps (TNS -3,564.2 ps), hold -3.7 ps at SS and -18.3 ps at FF, and only
5 pins over the slew or capacitance limit (325 on the route of commit
a8fd78f); 3 drivers to SLVT left 0. The setup rounds took 755 cells to SLVT
and setup at SS to +2.2 ps; the RVT rounds took 816 cells and hold at FF to
-9.5 ps, leaving four endpoints below zero (-9.5 ps on the scan enable of
``u_ray_in/init_pixaddr[7]``, -5.2 ps on a scan input in ``g_sampler[1]``,
-2.6 and -1.7 ps on ``g_bank[7]`` inputs) whose paths hold no cell left to
slow; hold at SS +16.5 ps. The final stage, the extracted clock check and
sign-off of this route have not run.

The wide top, extracted
~~~~~~~~~~~~~~~~~~~~~~~

The branch's ECO stage, final stage and sign-off then ran as commit 0645d7c
(``runs/fourth_full_signoff.rst``): ``SIGNOFF PASS``. Its own clock check
on the final database with the extracted SPEF:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, least to largest
     - skew
   * - SS
     - 316.0 to 389.6 ps, OPEN against 350
     - 73.6 ps
   * - TT
     - 257.0 to 320.9 ps
     - 63.9 ps
   * - FF
     - 227.7 to 286.6 ps
     - 58.9 ps

The tree of single width came out at 305.6 to 358.9 ps at SS (skew 53.3
ps) in the run of commit 51e3910. So once extracted the wide top made the
latest register 30.7 ps later, where the global routes had shown it 57.8
ps earlier. ``scripts/clock_top.tcl`` reads, with the SS libraries, the
final database and the SS SPEF of the hand-off views, the arrival at the
driver of each net at the top and at its latest load. Run on the final
databases of both runs:

.. list-table::
   :header-rows: 1

   * - net
     - driver's arrival to latest load, single width (run of 51e3910)
     - the same, wide (run of 0645d7c)
   * - ``clk`` (port to the first trunk buffer)
     - 0.0 to 23.5 ps
     - 0.0 to 23.7 ps
   * - ``clk_trunk_1_net``
     - 48.9 to 59.5 ps (10.6)
     - 48.7 to 62.2 ps (13.4)
   * - ``clk_trunk_2_net``
     - 83.1 to 101.4 ps (18.3)
     - 86.5 to 106.7 ps (20.1)
   * - ``clk_leg_east_net``
     - 127.9 to 140.6 ps (12.7)
     - 133.1 to 155.3 ps (22.2)
   * - ``clk_leg_west_net``
     - 127.9 to 144.4 ps (16.5)
     - 133.2 to 150.3 ps (17.1)
   * - ``clk_tap_east_net``
     - 168.4 to 181.1 ps (12.8)
     - 186.1 to 201.1 ps (15.1)
   * - ``clk_tap_west_net``
     - 171.4 to 179.1 ps (7.6)
     - 177.6 to 185.6 ps (7.9)
   * - latest load of the second H-tree level
     - 246.4 ps (``clk_tap_west_1_1_1``)
     - 260.6 ps (``clk_tap_east_0_1_0``)

Every net of the wide top delays its loads more (the figure in brackets),
and the BUFx16f buffers that drive them are as fast or slower (the second
trunk buffer 23.6 against 24.3 ps, the east tap buffer 27.8 against 30.8
ps). The nets are 50 to 120 um long, where
the driver's delay follows the load's capacitance more than the wire's
resistance, and five times the width with wide spacing adds capacitance
that the lower resistance does not pay back. The global-route estimate
takes each layer's resistance and capacitance per micron at its default
width, so it could not show this. Of the 30.7 ps, 14.2 ps arise down to the
second H-tree level and 16.5 ps below it, whose levels the tree stage
built again on the same placement.

The figures come from ``TOP_LIBS="<the SS libraries of mk/flow.mk>"
TOP_DB=<6_final.odb> TOP_SDC=constraints/samoa_rce_func.sdc
TOP_SPEF=<build/views/samoa_rce_SS.spef> openroad -exit
scripts/clock_top.tcl`` on each build.

The next trial therefore takes the wide rule off again and keeps the limit
repair and the hold buffers: commit ec1feee on branch ``grt-narrow``. On
its global routes (``make flow-grt NUM_CORES=3``, 4,180 s, the tree stage
built again at 3 threads) the stage's repairs left 77 slew misses, which
two rounds of the limit repair took to 40 and 0. ``make clock-check
CHECK_PARASITICS=global_route`` on that database gives the tree of commit
a8fd78f again: 353.2 to 417.4 ps at SS (skew 64.1 ps), 283.7 to 339.6 ps
at TT (55.9 ps), 248.5 to 301.0 ps at FF (52.5 ps), the same figures at SS
as that tree's own global routes; on the global routes the macro inputs
miss the 5 ps rule at SS (setup -23.9 ps on ``g_bank[4]``) and at FF (hold
-3.0 ps on ``g_bank[6]``), the kind that the ECO mends on the routed
database. That tree read 358.9 ps at SS once extracted. Its detailed
route, ECO and sign-off have not run.

Predicting the extracted tree before detailed routing
-----------------------------------------------------

The global-route estimate ranked the two routed trees the wrong way round.
At SS it gave 417.4 ps for the tree of single width (run of commit
51e3910) and 359.6 ps for the wide top (run of commit 0645d7c), where
extraction on the final databases gives 358.9 and 389.6 ps. A routed trial
costs about five hours, so a tree must be judged before detailed routing.

Estimate and extraction, net by net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_nets.tcl`` lists every ``clk`` net with its class, the
arrivals at its driver's input and output and at its latest load (SS
libraries, no derate) and the layers and vias of its wires.
``scripts/clock_spef.py`` adds each net's capacitance and resistance from a
SPEF file and sums them by class. Both ran on each run's ``5_1_grt.odb``
with the estimate of ``flow/setup.tcl`` (``estimate_parasitics
-global_routing``, kept as SPEF), and on its ``6_final.odb`` with the SS
SPEF of the hand-off views (``NETS_LIBS=<SS libraries> NETS_DB=<database>
NETS_SDC=constraints/samoa_rce_func.sdc NETS_PARASITICS=global_route`` or
``=<SPEF>`` ``NETS_OUT=<table> openroad -exit scripts/clock_nets.tcl``, then
``python3 scripts/clock_spef.py <table> <SPEF>``, commit d1fad74). The two
databases of each run hold the same clock cells. On the tree of single width, per class (capacitance and
resistance summed over the class, stage delay the mean from the driver's
input to its latest load):

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - capacitance, estimate / extracted (coupling), fF
     - resistance, estimate / extracted, kohm
     - stage delay, estimate / extracted, ps
   * - port net
     - 1
     - 13.0 / 6.4 (0.9)
     - 1.57 / 1.51
     - 36.4 / 22.3
   * - trunk
     - 2
     - 32.1 / 22.4 (7.4)
     - 3.95 / 3.40
     - 43.9 / 37.1
   * - legs
     - 2
     - 34.2 / 25.2 (7.7)
     - 4.07 / 3.61
     - 45.1 / 39.1
   * - tap nets (H-tree level 0)
     - 2
     - 37.2 / 26.3 (5.6)
     - 5.14 / 4.70
     - 40.6 / 35.9
   * - H-tree level 1
     - 4
     - 66.2 / 41.1 (10.7)
     - 8.41 / 7.30
     - 34.7 / 29.4
   * - H-tree level 2
     - 8
     - 114.9 / 73.2 (20.1)
     - 15.16 / 14.12
     - 33.4 / 28.7
   * - H-tree level 3
     - 16
     - 124.3 / 86.2 (30.2)
     - 17.72 / 15.51
     - 26.5 / 23.8
   * - H-tree level 4
     - 32
     - 468.3 / 317.9 (76.2)
     - 74.10 / 66.96
     - 33.3 / 30.2
   * - leaf buffer nets
     - 220
     - 1,367.8 / 819.8 (239.7)
     - 344.9 / 237.9
     - 31.3 / 29.2
   * - leaf gate nets
     - 1,813
     - 7,594.9 / 6,612.6 (2,932.4)
     - 2,923.7 / 2,368.9
     - 31.5 / 30.3
   * - macro clock nets
     - 15
     - 160.7 / 159.3 (85.3)
     - 20.05 / 17.77
     - 57.5 / 56.8

The estimate gives every class from the port to the leaf buffers 1.35 to 2
times its extracted capacitance and 4 to 45% more resistance. It takes
M5's figures per micron for every clock wire, where the tree's wires run on
M4 and M5 with double spacing. Every stage therefore
comes up to 14 ps slow (mean per class), and along the eleven stages from
the pin to a register the class means add up to 57.5 ps, about the 58.5 ps
between 417.4 and 358.9 ps. Coupling is 14 to 54% of
the extracted capacitance (44% on the leaf gate nets, whose wires run on M2
and M3 among the signal wires).

The wide top parts from extraction in the other direction. The estimate
divides each wide net's resistance by three to four and keeps its
capacitance, so it gave those stages 28 to 31 ps. Extracted, on the wide
top (run of commit 0645d7c) against the tree of single width:

.. list-table::
   :header-rows: 1

   * - nets
     - resistance, estimate / extracted, kohm
     - capacitance extracted, fF
     - wire on M1 to M3, and vias
     - stage delay extracted (estimate), ps
   * - port net
     - 0.42 / 1.61 (1.57 / 1.51 single)
     - 6.4 (6.4)
     - 0 um, 13 (0 um, 7)
     - 22.6 (30.4), single 22.3
   * - trunk
     - 1.09 / 4.88 (3.95 / 3.40)
     - 19.7 (22.4)
     - 12 um, 124 (1 um, 20)
     - 39.5 (30.6), single 37.1
   * - legs
     - 1.07 / 5.79 (4.07 / 3.61)
     - 24.0 (25.2)
     - 26 um, 144 (1 um, 18)
     - 44.0 (28.0), single 39.1
   * - tap nets
     - 1.84 / 4.99 (5.14 / 4.70)
     - 27.8 (26.3)
     - 14 um, 62 (2 um, 47)
     - 38.7 (30.1), single 35.9
   * - H-tree level 1
     - 3.01 / 9.74 (8.41 / 7.30)
     - 42.2 (41.1)
     - 45 um, 192 (1 um, 74)
     - 31.0 (29.1), single 29.4
   * - H-tree level 2
     - 5.23 / 16.07 (15.16 / 14.12)
     - 75.1 (73.2)
     - 93 um, 174 (4 um, 133)
     - 29.6 (27.7), single 28.7

Two things raise the extracted resistance. The wide wires do not stay on
M4 to M7: ``clk_trunk_1_net`` runs on M4 in pieces of about 5 um at 0.12
um, and between the pieces it steps down through M3 to 0.36 um of M2 and
back (the final DEF), so the wide nets carry up to eight times the vias of
the single width. And the platform's extraction gives the 0.12 um wires the
resistance per micron of the 0.024 um ones: a 5.04 um piece of
``clk_trunk_1_net`` has 93.1 ohm (18.5 ohm/um), where the single width's
69.5 um piece on M4 has 1,253.8 ohm (18.0 ohm/um), and the capacitance per
micron of both trunks is 0.13 fF/um. So the extracted figures see the wide
rule's detours and vias but not its width, and the extracted capacitance of
every wide class is within 12% of the single width's, while its resistance
is 6 to 60% higher. The reading in
"The wide top, extracted" above, that the wide wires' extra capacitance
slows the top, does not hold on these figures. What the wide wires would give with an
extraction that sees their width has not been measured.

The predictor
~~~~~~~~~~~~~

``make clock-predict`` (``scripts/clock_predict.tcl``) reads a database
with the tree built. On ``5_1_grt.odb`` it keeps the flow's global routes.
On ``4_cts.odb`` it first finds the pins' access points and routes every
net globally with the flow's layers and the SDC, so that the clock nets go
round the other nets' congestion. It then
removes every other signal net and the cells that no clock net reaches,
routes the 2,141 clock nets in detail with their own rules, in one pass
over the die in windows of 14 global-routing cells, extracts them with the
platform's rules and writes their SPEF. Every clock check then runs on the
original database with that SPEF. Nets absent from it get no parasitics,
which leaves the clock arrivals as they are.

Two things were learned on the way. The router's stock schedule costs about
20 minutes a pass over the die at four threads, whether the other cells
are there or not, and its first pass held 33 GB in windows of seven cells, so the
predictor makes one pass in windows of 14 cells (14 GB) and leaves the
router's violations (9,354 on the tree of single width, most of them shorts
on M2). And a global route of the clock nets alone
took the shortest paths: three nets that the flow had detoured (for example
``clk_tap_east_1_0_1_net``, 61.6 um of M5 in the flow's route and 9.2 um
alone) made the leaf gates below them 25 ps early.

With the flow's global routes, the predicted wires match the final ones
class by class (on the tree of single width, 169 against 169 um of trunk
on M4 to M7, 20 against 20 vias, resistance within 3% on every class but
the leaf gate nets, and 6% on those). The coupling to the absent signal
wires is missing, so the capacitance is low by 17 to 47%. The SPEF is
therefore corrected: each class's capacitance, ground and coupling alike,
is multiplied by the ratio of extracted to predicted capacitance of that
class on the tree of single width (``PREDICT_CAPACITANCE``, applied by
``scripts/clock_spef.py``):

.. list-table::
   :header-rows: 1

   * - class
     - port
     - trunk
     - legs
     - level 0
     - level 1
     - level 2
     - level 3
     - level 4
     - leaf buffer
     - leaf gate
     - macro
   * - factor
     - 1.21
     - 1.67
     - 1.76
     - 1.54
     - 1.45
     - 1.37
     - 1.49
     - 1.44
     - 1.46
     - 1.57
     - 1.87

The factors leave resistance as extracted, since the predicted resistance
agreed, and TT and FF read the same SPEF. The same factors apply to both
trees. They come from the tree of single width itself, so its figures below
check the method but do not test it, and the wide top is the one
independent test.

The figures from ``5_1_grt.odb`` come from ``make clock-predict
PREDICT_DB=<database> PREDICT_CAPACITANCE=`` on commit d1fad74, whose
SPEF was then corrected by ``scripts/clock_spef.py`` with the factors above
and read by the clock check at each corner, as the target now does by
default. The figures from ``4_cts.odb`` come from ``make clock-predict
PREDICT_DB=<4_cts.odb>`` on commit aa53eaa with the default factors.
Extracted figures are those of the final databases above.

.. list-table::
   :header-rows: 1

   * - tree and database
     - ``clk`` at SS, predicted
     - at SS, extracted
     - latest at TT and FF, predicted (extracted)
     - run
   * - single width, ``5_1_grt.odb``
     - 297.6 to 356.7 ps, skew 59.1 ps
     - 305.6 to 358.9 ps, 53.3 ps
     - 286.5 (292.8), 254.0 (259.9) ps
     - 16.1 min at 4 threads, route pass 823 s
   * - wide top, ``5_1_grt.odb``
     - 319.0 to 381.1 ps, skew 62.1 ps
     - 316.0 to 389.6 ps, 73.6 ps
     - 311.7 (320.9), 279.3 (286.6) ps
     - 19.9 min at 3 threads, route pass 1,043 s
   * - single width, ``4_cts.odb``
     - 298.0 to 383.2 ps, skew 85.2 ps
     - 305.6 to 358.9 ps, 53.3 ps
     - 318.7 (292.8), 287.1 (259.9) ps
     - 33.5 min at 4 threads, global route with pin access 1,028 s, route pass 850 s

Before the correction the same SPEF gave 269.2 to 323.8 ps and 286.0 to
343.6 ps at SS. With the clock nets also routed globally alone it gave
263.5 to 311.9 ps and 284.9 to 334.7 ps.

The prediction ranks the trees as extraction does: the wide top's latest
register 24.4 ps after the single width's, against 30.7 ps extracted. The
tree of single width lands 2.2 ps inside its extracted figure at SS, as it
should with its own factors. The wide top misses by 8.5 ps at SS, so the 5
ps aim is not met on the one tree that tests the method, and TT and FF
come 6 to 9 ps low on both trees. Factors taken over both trees, for
capacitance and for resistance, gave 357.7 and 382.1 ps at SS, so the miss
does not sit in the class averages. It sits in the lower levels of the wide
top, whose final wires step down to M2 and M3 among the signal wires more
than the clock wires routed alone do (the leaf buffer nets carry 1,028 um
on M1 to M3 in the final route against 556 um predicted, and 263 against
246 kohm), which a route without the signal wires cannot see.

From ``4_cts.odb`` the tree of single width does not agree with its
prediction from ``5_1_grt.odb``: the latest register comes 26.5 ps later
(383.2 against 356.7 ps) and 24.3 ps after the extracted figure, with 85.2
ps of skew, on a register of the fill staging rows. The predictor's own
global route of the whole design differs from the flow's, which repairs
slew and capacitance and routes again before it writes ``5_1_grt.odb``.
Which clock nets took other routes has not been read yet. Until it is,
judge a tree from its global routes (``5_1_grt.odb``), where the flow's own
detours are kept.

The routing step fails on a database it cannot use, and the target
stops with it:

.. code-block:: text

   $ make clock-predict PREDICT_DB=build/flow/results/asap7/samoa_rce/base/4_cts.odb PREDICT_WORK=build/demo/missing
   clock-predict: FAIL, no database build/flow/results/asap7/samoa_rce/base/4_cts.odb
   $ make clock-predict PREDICT_DB=<3_place.odb of the run of commit 51e3910> PREDICT_WORK=build/demo/no_tree PREDICT_THREADS=1
   clock_predict: reading <3_place.odb>
   clock_predict: cannot run: clk reaches its gates through no buffer in <3_place.odb>; give a database with the clock tree built
   clock-predict: FAIL, the routing and extraction step stopped, see build/demo/no_tree/route.log

Both exit with status 2, on the checkout that carries this record.

On ``4_cts.odb`` of the run of commit 51e3910 the first form, a global
route of the whole design without the pins' access points, ended in
``[ERROR GRT-0116] Global routing finished with congestion`` after 30
extra iterations and 24 minutes, and the target failed the same way. The
predictor now finds the access points first, as the flow's stage does.

Not run: the wide top from ``4_cts.odb``, and the router's repair passes
(``PREDICT_REPAIR_PASSES``), so every prediction rests on wires with the
violations counted above. The wide nets' width is not seen by the
extraction that both the predictor and the clock check use.
