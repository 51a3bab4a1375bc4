Samoa-RCE runs
==============

Each row is one flow run that decided something. Timing is setup in mode
``func`` at the slow corner (SS) from ``make flow-timing``, and hold at the
fast corner (FF), both with placement parasitics. Before the clock tree the
clocks are ideal, so hold figures from placement say little. Every figure
that involves a macro rests on the typical-only ``fakeram_256x128`` view and
is an estimate. The record of each run is the ``.rst`` file named in the last
column.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - stub, kit libraries
     - flow stub
     - global placement
     - 0.0 ps (most registers untimed)
     - 0.0 ps
     - not run
     - not read
     - not routed
     - 2,064 um2 cells, 16,854 um2 macros
     - ``clock_gate_arcs.rst``
   * - stub, mended libraries
     - flow stub
     - global placement
     - -82.4 ps
     - -196.3 ps
     - not run
     - not read
     - not routed
     - as above
     - ``clock_gate_arcs.rst``
   * - stub, macro clocks on leaf nets
     - flow stub
     - clock tree, failed (RSZ-0060)
     - not reached
     - not reached
     - -114.5 ps
     - not read
     - not routed
     - as above
     - ``macro_clock.rst``
   * - stub, a macro clock buffer per channel
     - flow stub
     - clock tree
     - +2.4 ps (flow)
     - 0.0 ps (flow)
     - +19.9 ps (flow)
     - not read
     - not routed
     - as above
     - ``macro_clock.rst``
   * - RTL 1
     - first RTL that elaborated
     - detailed placement
     - -210.8 ps
     - -25,791 ps (426 endpoints)
     - no failing endpoint
     - 0.099
     - not routed
     - 20,599 um2 cells, 52.46%, core 327.24 x 218.16 um
     - ``first_placement.rst``
   * - RTL 2
     - RTL of the second placement
     - detailed placement
     - -58.4 ps
     - -4,415 ps (177 endpoints)
     - no failing endpoint
     - not read
     - not routed
     - 20,676 um2 cells, 52.57%, core 327.24 x 218.16 um
     - ``first_placement.rst``
   * - RTL 3, by ``.ci/run``
     - RTL with the residency's log-depth searches
     - detailed placement
     - +30.8 ps (met)
     - 0 ps
     - +0.3 ps
     - 0.0995
     - not routed
     - 20,954 um2 cells, 51.93%, core 330.48 x 220.32 um
     - ``ci_run.rst``
   * - clock tree trials
     - RTL 3 placement, tree settings varied
     - clock tree
     - not read
     - not read
     - -51.8 ps (stock tree, stalled)
     - not routed
     - not routed
     - as RTL 3
     - ``clock_tree.rst``
   * - first full run, commit b8e5212
     - RTL before the freeze fixes
     - detailed routing, not finished
     - +6.0 ps after the tree (flow estimate); -1,012 ps at global routing
     - -138,807 ps at global routing
     - +7.2 ps after the tree; -220.6 ps at global routing
     - 0 at global routing
     - not read
     - 164,484 instances, 51.8% at placement, core 330.48 x 220.32 um
     - ``first_full_run.rst``, ``clock_tree.rst``
   * - frozen RTL, whole sign-off without the ECO
     - frozen RTL, commit a083b0c
     - GDS and ``make signoff``
     - -34.3 ps
     - -727.3 ps
     - -77.7 ps at FF (21 endpoints)
     - none
     - 0 (router and sign-off)
     - 23,036 um2 cells, 55.2%
     - ``full_signoff.rst``
   * - 20 scan chains on ``clk``
     - frozen RTL with 21 scan ports, commit fdc7de3
     - detailed placement
     - +24.6 ps
     - 0 ps
     - -0.0 ps (1 endpoint, ideal clocks)
     - not read
     - not routed
     - 21,032 um2 cells, 52.03%
     - ``scan_chains.rst``
   * - structured clock tree trials
     - frozen RTL, placement of commit 1d01413 and of commit fdc7de3
     - clock tree, without repair
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - as the placements
     - ``clock_tree.rst``
   * - structured tree, commit 2e9a047
     - frozen RTL with 21 scan ports
     - global routing
     - +0.03 ps (flow, global routes)
     - 0 ps
     - +7.5 ps at FF (flow, global routes)
     - none, 26.8% of the tracks
     - not routed
     - 6,414 hold buffers at the tree, 970 at global routing
     - ``clock_tree.rst``
   * - structured tree, commit 2a52390
     - frozen RTL with 21 scan ports
     - global routing
     - -342.3 ps on two macro inputs behind one unbuffered net (flow, global
       routes)
     - -554.5 ps
     - +1.4 ps at FF (flow, global routes)
     - none
     - not routed
     - 5,918 hold buffers at the tree, 757 at global routing
     - ``clock_tree.rst``
   * - structured tree, commit f6eb327
     - frozen RTL with 21 scan ports
     - detailed routing, stopped in pass 17
     - +0.67 ps (flow, global routes)
     - 0 ps
     - +10.0 ps (flow, global routes); +2.7 ps on a voxel macro input at FF
       in ``make clock-check``
     - none, 27.1% of the tracks
     - 340 router violations left, 342 rect-only on the H-tree's doubled
       width at pass 15
     - 6,086 hold buffers at the tree, 769 at global routing
     - ``clock_tree.rst``, ``detailed_routing.rst``
   * - leaf buffers by count and span, tree stage without repair
     - frozen RTL with 21 scan ports
     - global routing, no repair
     - not read (no repair)
     - not read
     - not read
     - not read
     - not routed
     - 286 clock buffers; skew 70.9 ps at SS on the global routes
     - ``clock_tree.rst``
   * - tree of commit a8fd78f
     - frozen RTL with 21 scan ports
     - detailed routing, no violation after 8 passes
     - +0.17 ps (flow, global routes)
     - 0 ps
     - +10.0 ps (flow, global routes)
     - none, 27.19% of the tracks
     - 0 router violations
     - 5,136 hold buffers at the tree, 487 at global routing
     - ``clock_tree.rst``
   * - wider rule on the tree's nets, tree stage without repair
     - frozen RTL with 21 scan ports
     - global routing, no repair
     - not read (no repair)
     - not read
     - not read
     - none
     - not routed
     - 0.12 and 0.16 um tree wires; insertion 350.2 ps and skew 61.2 ps at
       SS on the global routes
     - ``clock_tree.rst``
   * - wider rule with wide-metal spacing, branch of commit 3c32e99
     - frozen RTL with 21 scan ports
     - global routing, stopped
     - +3.73 ps (flow, tree stage)
     - 0 ps
     - +9.94 ps (flow, tree stage)
     - 21 overflows (7 on M4, 14 on M6), 28.68% of the tracks
     - not routed
     - 5,136 hold buffers at the tree
     - ``clock_tree.rst``
   * - routed database of commit a8fd78f, whole sign-off without ECO
     - frozen RTL with 21 scan ports
     - GDS and sign-off, ``SIGNOFF FAIL``
     - -29.0 ps, 71 endpoints (sign-off)
     - -539.1 ps
     - -8.7 ps at FF on 28 voxel macro inputs (sign-off)
     - none
     - 0 router and 0 DRC violations
     - insertion 358.9 ps and skew 53.2 ps at SS, extracted; 303 slew
       misses at SS
     - ``second_full_signoff.rst``
   * - routed ECO on that database, four tries
     - frozen RTL with 21 scan ports
     - ECO detailed routing, stopped in its first pass
     - not read
     - not read
     - not read
     - none (995 nets)
     - 2.2 million router violations at 30% of the first pass, 37.5 GB
     - 239 hold buffers and 66 upsized leaf gates not routed
     - ``second_full_signoff.rst``
   * - threshold-voltage ECO on that database, whole sign-off, commit 655be3f
     - frozen RTL with 21 scan ports
     - GDS and sign-off, ``SIGNOFF FAIL``
     - +3.5 ps (sign-off)
     - 0 ps
     - -8.7 ps at FF on 28 voxel macro inputs (sign-off)
     - none
     - 67,505 router violations and 50,361 DRC markers after the ECO's
       session wrote an extracted database
     - 430 cells to SLVT; 150 slew misses at SS; views pass
     - ``second_full_signoff.rst``
   * - the same ECO extracting in a session of its own, whole sign-off, commit 2f89d23
     - frozen RTL with 21 scan ports
     - GDS and sign-off, ``SIGNOFF OPEN``
     - +3.5 ps (sign-off)
     - 0 ps
     - -8.7 ps at FF on 28 voxel macro inputs (sign-off)
     - none
     - 0 router and 0 DRC violations, LVS clean
     - 150 slew misses at SS, 1 capacitance pin; own views check stale
     - ``third_full_signoff.rst``
   * - RVT hold rounds in the ECO, whole sign-off, commit 51e3910
     - frozen RTL with 21 scan ports
     - GDS and sign-off, ``SIGNOFF OPEN``
     - +3.5 ps (sign-off)
     - 0 ps
     - +7.1 ps at FF (sign-off)
     - none
     - 0 router and 0 DRC violations, LVS clean
     - 537 cells to RVT; 150 slew misses at SS, 1 capacitance pin; every
       own check passes but insertion at SS (358.9 ps)
     - ``third_full_signoff.rst``
   * - wide rule on the tree's top and a limit repair on the final global routes, branch of commit 51e3910
     - frozen RTL with 21 scan ports
     - detailed routing
     - not read
     - not read
     - -7.3 ps at FF at the voxel macros (own clock check, global routes)
     - none, 27.18% of the tracks
     - 0 router violations after 28 passes
     - insertion 359.6 ps and skew 74.7 ps at SS on the global routes;
       0 slew misses after two repair rounds (97 before)
     - ``clock_tree.rst``
   * - the same with hold buffers in the ECO, whole sign-off, commit 0645d7c
     - frozen RTL with 21 scan ports
     - GDS and sign-off, ``SIGNOFF PASS``
     - +2.4 ps (sign-off)
     - 0 ps
     - +2.9 ps at FF (sign-off)
     - none
     - 0 router and 0 DRC violations, LVS clean
     - 14 hold buffers on 11 endpoints, 25 nets routed again; 0 slew and 0
       capacitance misses; every own check passes but insertion at SS
       (389.6 ps, skew 73.6 ps)
     - ``fourth_full_signoff.rst``
   * - levels of four below each tap, clock nets on M6 and M7, branch ``quad-tree``, commit c3c3138
     - frozen RTL with 21 scan ports
     - global routing, stopped after 77 minutes
     - +0.65 ps after the tree (flow)
     - not read
     - +9.8 ps after the tree (flow)
     - left after 30 extra iterations and two rounds more, with the rule
       dropped on two leaf buffer nets
     - not run
     - 190 clock buffers, 4,318 hold buffers in the tree stage
     - ``clock_tree.rst``
   * - levels of four and a buffer at the pin, clock nets on M4 to M7, branch ``quad-low``, commit cbfe053
     - frozen RTL with 21 scan ports
     - global routing
     - +1.32 ps (flow)
     - 0 ps
     - +10.0 ps (flow)
     - none after extra iterations
     - not run
     - 191 clock buffers, 620 hold buffers in the stage; ``clk`` predicted
       at 287.8 to 368.5 ps at SS (``make clock-predict``)
     - ``clock_tree.rst``
   * - and a buffer for each child of a tap, branch ``quad-fan``, commit ebada41
     - frozen RTL with 21 scan ports
     - global routing
     - +0.05 ps (flow)
     - 0 ps
     - +10.0 ps (flow)
     - none after extra iterations
     - not run
     - 1,314 hold buffers in the stage, one slew miss left; ``clk``
       predicted at 282.7 to 346.8 ps at SS
     - ``clock_tree.rst``
   * - legs from the branch point to each quarter instead, branch ``quad-legs``, commit 1e74613
     - frozen RTL with 21 scan ports
     - global routing
     - +0.14 ps (flow)
     - 0 ps
     - +10.0 ps (flow)
     - none after extra iterations
     - not run
     - 1,778 hold buffers in the stage; ``clk`` predicted at 257.9 to
       378.3 ps at SS, skew 120.4 ps
     - ``clock_tree.rst``
   * - tree of branch ``quad-fan`` on ``main``, rebuilt from an empty cache, whole sign-off, commit 4ae5fd6
     - frozen RTL with 21 scan ports
     - GDS and sign-off, ``SIGNOFF FAIL`` (electrical)
     - +8.3 ps (sign-off)
     - 0 ps
     - +7.0 ps at FF (sign-off)
     - none
     - 0 router and 0 DRC violations, LVS clean
     - 16 slew pins over on two nets; ``clk`` 282.0 to 352.7 ps at SS,
       skew 70.7 ps; every own check passes but insertion at SS
     - ``fifth_full_signoff.rst``
   * - groups cut at the macro row's lower edge, branch ``quad-edge``, commit 9017447
     - frozen RTL with 21 scan ports
     - tree stage; global routing stopped
     - not read
     - not read
     - not read
     - not reached
     - not run
     - ``clk`` 299.8 to 376.4 ps at SS on the tree stage's placement
       estimate, against 302.5 to 354.1 ps for ``quad-fan``
     - ``clock_tree.rst``
   * - release 1.2: tree of levels of four, ECO splitting the nets over the slew limit, rebuilt from an empty cache, whole sign-off, commit 9748c6d
     - frozen RTL with 21 scan ports
     - GDS and sign-off, ``SIGNOFF PASS``, release run ``SIGNOFF PASS``
     - +8.3 ps (sign-off)
     - 0 ps
     - +7.0 ps at FF (sign-off)
     - none
     - 0 router and 0 DRC violations, LVS clean
     - 2 hold buffers and 2 repeaters in the ECO; 0 slew and 0 capacitance
       misses; ``clk`` 282.0 to 352.7 ps at SS, skew 70.7 ps; every own
       check passes but insertion at SS
     - ``sixth_full_signoff.rst``
   * - tree buffers at the macro row's mouth, branch ``row-mouth``, commit 1ab6bf3
     - frozen RTL with 21 scan ports
     - global routing
     - +0.07 ps (flow)
     - 0 ps
     - +10.0 ps (flow)
     - none after 30 extra iterations
     - not run
     - 609 hold buffers in the stage; ``clk`` predicted at 276.6 to 341.9
       ps at SS, skew 65.4 ps
     - ``clock_tree.rst``
   * - leaf groups cut between the row's channels, branch ``row-channel``, commit 91ba460
     - frozen RTL with 21 scan ports
     - global routing
     - +0.23 ps (flow)
     - 0 ps
     - +10.0 ps (flow)
     - none after 14 extra iterations
     - not run
     - 412 hold buffers in the stage; ``clk`` predicted at 280.6 to 338.1
       ps at SS, skew 57.5 ps
     - ``clock_tree.rst``
   * - mended RTL, run 1: ECO route with retry, whole sign-off, build of commit 25e2049 run from commit 00d6472
     - RTL of commit 25e2049
     - GDS and sign-off, ``SIGNOFF FAIL`` (clocks: port skew)
     - +4.7 ps (sign-off)
     - 0 ps
     - +7.1 ps at FF (sign-off)
     - none after 22 extra iterations
     - 0 router and 0 DRC violations, LVS clean
     - port skew 79.5 ps at SS against 58.8 ps; ``clk`` 263.3 to 404.3 ps
       at SS, skew 141.0 ps (own check FAIL), all of the latest 1% below
       ``clk_tap_east_2``
     - ``seventh_full_run.rst``
   * - mended RTL, run 2: clock step in the ECO, commit 060cff2
     - RTL of commit 25e2049
     - ECO, stopped in its hold step
     - +4.7 ps after the threshold-voltage rounds (ECO's own timing)
     - 0 ps
     - -5.6 ps at FF after the hold buffers (ECO's own timing)
     - not read
     - 0 router violations after the clock nets' route
     - the four rerouted clock nets ran 2.6 times their half perimeter;
       ``clk`` latest 425.5 ps at SS, so the step was taken out (commit
       724eb2c)
     - ``seventh_full_run.rst``
   * - mended RTL, tree cut between the macro row's places, branch ``row-place``, commit 63eb50b (merged in 1146689)
     - RTL of commit 25e2049
     - global routing
     - +0.14 ps (flow)
     - 0 ps
     - +10.0 ps (flow)
     - none after 22 extra iterations
     - not run
     - 280 hold buffers in the stage; ``clk`` predicted at 266.7 to 328.6
       ps at SS, skew 61.9 ps, against 268.7 to 395.6 ps for the tree of
       run 1 on the same placement
     - ``clock_tree.rst``
   * - five-cycle plane, flow of commit cc3b752, ``make signoff`` from commit 2af7458
     - RTL of commit cc3b752
     - ECO, stopped in its detailed route
     - +7.4 ps (ECO, extracted)
     - 0 ps
     - +7.0 ps (ECO, extracted)
     - none after 17 extra iterations
     - 0 router violations after 8 passes
     - ``clk`` extracted before the ECO at 260.3 to 331.2 ps at SS, skew
       70.9 ps; predicted at 267.0 to 333.4 ps
     - ``eighth_full_run.rst``
   * - five-cycle plane, the same build, ``make signoff`` from commit 2dd037e, release 1.3 from commit ada1561
     - RTL of commit cc3b752
     - GDS and sign-off, ``SIGNOFF PASS samoa_rce: 28 passed``; ``make
       release``, ``SIGNOFF PASS samoa_rce: 29 passed``
     - +12.1 ps (sign-off)
     - 0 ps
     - +7.0 ps at FF (sign-off)
     - none after 17 extra iterations
     - 0 router and 0 DRC violations, LVS clean
     - ``clk`` 260.3 to 331.2 ps at SS, skew 70.9 ps (own check PASS at
       every corner); port skew 28.2 ps; slew 317.0 ps against 320 ps
     - ``eighth_full_run.rst``

The stub has the real port list and twelve macros with a little logic. Its
figures tested the flow, not the design. ``check_floorplan.rst`` records the
floorplan check failing on a damaged copy of the first placed database.

``samoa_rce_placed.png`` shows the placed design of RTL 3: cells light, scan
flops darker, the twelve macros along the north edge, and the M8 (red) and M9
(blue) supply straps.

The frozen RTL's run (flow of commit d3391f9) reached detailed routing with
no violation (``detailed_routing.rst``); its ECO stage stopped before fill.
The whole sign-off run (``full_signoff.rst``) went to GDS without the ECO,
whose detailed routing was killed for memory beside it.

``paced_fills.rst`` records the bench with fills paced at four beats every
six cycles, which locks up at ``LANES = 2``, and ``mutants.rst`` the fate of
every mutant that has survived the bench.
``full_rate_planes.rst`` records the count of held passes after which the
oldest packet's pass defers a plane write, the bench at ``LANES`` 2, 3 and 4
with every brick plane of the xview run timed at full fill rate, and the
plane deferral that a brick at full rate right behind a paced one can meet.
