Layout of the five-cycle plane
==============================

The RTL of commit cc3b752 (``runs/full_rate_planes.rst``) was laid out from an
empty cache with the tree stage that cuts leaf groups between the macro row's
places and stands buffers whose gates span places at the row's lower edge
(``runs/clock_tree.rst``). ``make flow-grt NUM_CORES=12`` ran from commit
cc3b752, then ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` from commit 2af7458 on the same build, whose flow
inputs are the same, so it started at detailed routing. That run was stopped
in the ECO's detailed route. The same command then ran again from commit
2dd037e on the same build, whose flow inputs are still the same, so it
started at the ECO, and gave ``SIGNOFF PASS samoa_rce: 28 passed``.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 32 min
     - synthesis 458 s, floorplan 89 s, global placement 1,093 s, placement
       255 s
   * - clock tree
     - 835 s
     - 213 clock buffers; 7 at the macro row's lower edge, 10 leaf groups
       cut between places
   * - global route
     - 3,888 s
     - no overflow after 17 extra iterations, 1,779,509 um; the repair met
       setup (+0.02 ps) and hold (+10.0 ps, 369 hold buffers) on the global
       routes, and two rounds of limit repair left 0 slew and 0 capacitance
       misses
   * - detailed route
     - 7,868 s
     - 0 violations after 8 passes (49,277, 11,567, 10,672, 286, 21, 3, 3,
       0)
   * - ECO, first run
     - stopped after about 75 min
     - see below
   * - ECO, second run
     - 103 min
     - three tries of its detailed route, the third to 0 violations after
       4 passes (98, 8, 8, 0); setup +12.1 ps at SS, hold +7.0 ps at FF on
       its own extraction
   * - final stage
     - 11 min
     - fill, GDS and the final database
   * - sign-off and own checks
     - 62 min
     - ``SIGNOFF PASS samoa_rce: 28 passed``; every own check passes

``make clock-predict`` at 3 threads on the global routes, before detailed
routing:

.. code-block:: text

   clock_predict: SS clk insertion 267.0 to 333.4 ps, skew 66.4 ps, latest u_fill_rx/occ_data[4]$_DFFE_PP_/CLK
   clock_predict: TT clk insertion 218.9 to 275.9 ps, skew 57.0 ps, latest u_fill_rx/port_data[92]$_DFF_P_/CLK
   clock_predict: FF clk insertion 194.7 to 247.0 ps, skew 52.3 ps, latest u_fill_rx/port_data[92]$_DFF_P_/CLK

``make clock-check`` on the routed database before the ECO
(``5_2_route_drt.odb``), with the SPEF that the ECO extracted from it:

.. list-table::
   :header-rows: 1

   * - corner
     - clk insertion
     - skew
     - latest register
   * - SS
     - 260.3 to 331.2 ps (mean 298.1)
     - 70.9 ps
     - ``u_residency/slot_count[254]``
   * - TT
     - 213.1 to 270.4 ps (mean 241.9)
     - 57.3 ps
     -
   * - FF
     - 189.5 to 241.0 ps (mean 213.7)
     - 51.5 ps
     -

Insertion and skew pass at every corner, against 350 ps and 80 ps. The
predictor read 2.2 ps late at SS, 5.5 ps late at TT and 6.0 ps late at FF.
The same check failed hold at the inputs of seven macros at FF (least
-9.9 ps at ``ce_in`` of voxel bank 6), which the ECO's hold rounds are there
to mend. The layout of 25e2049 read 404.3 ps with 141.0 ps of skew at SS
(``runs/seventh_full_run.rst``), and release 1.2 352.7 ps with 70.7 ps.

The ECO's threshold-voltage rounds, on the routed database's own extraction:

.. code-block:: text

   eco_vt: before SS: setup WNS -33.1 TNS -793.3, hold WNS 17.1 TNS 0.0 (ps)
   eco_vt: before FF: setup WNS 289.2 TNS 0.0, hold WNS -9.9 TNS -63.1 (ps)
   eco_vt: after SS: setup WNS 7.4 TNS 0.0, hold WNS 21.8 TNS 0.0 (ps)
   eco_vt: after FF: setup WNS 289.2 TNS 0.0, hold WNS 7.0 TNS 0.0 (ps)
   eco_vt: cells changed: 341 to SLVT, 1 to LVT, 455 to RVT

The hold step found no endpoint short of the 7 ps target at FF, in either
mode's own constraints, and split two nets that were still over the slew
limit (107 pins of ``u_voxel_cache/net19713`` and ``u_dist_build/net21191``)
with a repeater each. Its detailed route of the four changed nets stopped
with DRT-1231 in the first and second tries, each time on one more
scan-enable pin of a net that the ECO never touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_compositor/g_entry\[45\].transmittance\[1\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_compositor/g_entry\[61\].depth\[2\]$_DFF_P_/SE does not have access point

In the first run, the third try, with both nets unwired, passed its first
pass with 98 violations and was routing its second when the run was
stopped, about 75 minutes into the ECO.

The second run repeated the ECO exactly at 12 threads: the same 341 SLVT, 1
LVT and 455 RVT swaps, the same two repeaters, and DRT-1231 on the same two
pins in tries 1 and 2, which took 10 and 20 minutes. The third try routed
to 0 violations after 4 passes (98, 8, 8 and 0) in 37 minutes. The ECO's timing of the routed result, with sign-off's
constraints of each mode, one corner a session:

.. code-block:: text

   eco_timing: func at SS: worst setup 12.1 ps, u_step_loop/lk_allow[90]$_DFF_P_/QN to u_residency/zero_added[2]$_SDFF_PP0_/D
   eco_timing: func at FF: worst hold 7.0 ps, u_park/g_entry[6].packet[418]$_DFF_P_/QN to u_park/g_entry[2].packet[419]$_DFF_P_/SI
   eco_timing: 0 endpoints under 7.0 ps of hold (func and shift, SS and FF)

Sign-off
--------

``signoff run signoff/samoa_rce.toml -j 12 --record`` on the final database,
inside ``make signoff``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS samoa_rce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +12.1 ps
     - +238.6 ps
     - +292.0 ps
   * - hold, ``func`` and ``shift``
     - +21.8 ps
     - +12.4 ps
     - +7.0 ps
   * - worst slew (limit 320 ps)
     - 317.0 ps
     - 295.7 ps
     - 309.5 ps
   * - worst load (limit 23.04 fF)
     - 18.85 fF
     - 18.93 fF
     - 19.05 fF
   * - port skew on ``clk`` (limit 58.8 ps)
     - 28.2 ps
     - 25.7 ps
     - 25.7 ps

Clock slew 41.8 ps at TT (limit 60 ps). Power on the workload at TT 95.4 mW
(66.3 mW of macros, 9.4 mW of clock, 2.0 mW of leakage). IR drop 1.85% on VSS
(13.0 mV) and 1.31% on VDD. Wire 1,449,020 um, 1,920,419 vias, 0 router and 0
DRC violations, LVS clean. Die 336.96 x 224.64 um, 161,635 placed cells,
22,249.5 um2 of cells. The figures are in ``runs/signoff.csv`` (commit
ada1561).

Own checks on the final database, in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-check``
     - PASS at SS, TT and FF: ``clk`` 260.3 to 331.2 ps at SS (mean 298.1,
       skew 70.9 ps), 213.1 to 270.4 ps at TT (skew 57.3 ps), 189.5 to
       241.0 ps at FF (skew 51.5 ps), 225 tree buffers, 12 of 12 macros on
       ``clk``; least setup at the macro inputs 12.4 ps at SS (``addr_in[1]``
       of distance bank 1), least hold 29.7 ps at TT and 7.0 ps at FF
   * - ``make slvt-check``
     - PASS, SLVT 12.57% of the instances (20,321 of 161,635), RVT 455
   * - ``make util-check``, ``make flow-check``
     - PASS, 52.18% at the first placement; 116 floorplan and scan checks
   * - ``make views`` and ``make views-check``
     - PASS at SS, TT and FF in both modes; models within 0.00 ps of the
       block's 1,608 port slacks
   * - ``make scan-flush``
     - PASS, 21 chains (20 on ``clk`` of 1,046 or 1,047 flops, 420 on
       ``ring_clk``), 0 errors
   * - ``make reset-xcheck``
     - PASS, no control output unknown after reset

The clock figures on the final database equal those of the routed database
before the ECO, which the ECO left alone: insertion at SS is within 350 ps
for the first time on a signed-off layout, and its pending row is gone.

Release
-------

``make release SIGNOFF_JOBS=14`` (``signoff run --release``) on the same
build, from the checkout of commit ada1561, which adds only the recorded
``runs/signoff.csv``: ``SIGNOFF PASS samoa_rce: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, with ``record`` 21 of 21 items
passed, in about 53 minutes (``routing`` last, at 3,190 s). The records
commit bc89560 landed during the run and changed none of its inputs. The
tag ``v1.3`` is on commit ada1561.

Tie cells
---------

This Tcl, run by ``openroad -threads 1`` on ``6_final.odb``, counts the tie
cells whose output net has no other pin:

.. code-block:: tcl

   read_db build/flow/results/asap7/samoa_rce/base/6_final.odb
   set total 0; set dead 0; set area 0.0
   foreach inst [[ord::get_db_block] getInsts] {
     set m [$inst getMaster]
     if {![string match "TIE*" [$m getName]]} continue
     incr total
     set loads 0
     foreach it [$inst getITerms] {
       if {[$it isOutputSignal]} {
         set net [$it getNet]
         if {$net ne "NULL"} { set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}] }
       }
     }
     if {$loads == 0} { incr dead; set area [expr {$area + [$m getWidth]*[$m getHeight]/1e6}] ; lappend names "[$m getName] [$inst getName]"}
   }
   puts "ties: $total tie cells, $dead without a load, [format %.2f $area] um2"
   foreach n [lsort $names] {puts "  $n"}

It printed ``ties: 534 tie cells, 39 without a load, 1.71 um2``: the same 18
``TIEHIx1`` beside the clock gates (``u_icg_39`` to ``u_icg_56``) and 21
``TIELOx1`` (``_04__1`` to ``_24__21``) that release 1.2 held
(``runs/eco_modes.rst``). They are left in.

Weak points: setup at SS +12.1 ps, hold at FF +7.0 ps, slew 317.0 ps
against 320 ps (``u_dist_build/_61440_/A``).
