First run of the CI script
==========================

Run: ``.ci/run`` with an empty ``HOME`` on the RTL of the commit that moved
the residency's searches to log-depth trees. It ran ``make ci`` with
``NUM_CORES=8``. Because the RTL changed in the working tree while the flow
ran, the early sign-off step found the synthesis key changed and ran the flow
a second time. The figures below are from that second pass.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - packages (apt-get, pip)
     - installed
     - under a minute
   * - ``signoff run --only lock,design,bench``
     - FAIL: bench, runs ``test=volumes`` and ``test=random,seed=1``
     - about 1.5 min
   * - synthesis
     - done
     - 334 s
   * - floorplan, macro row, taps, grid
     - done
     - 69 s
   * - global placement with scan stitching
     - done
     - 661 s
   * - resizing and detailed placement
     - done
     - 164 s
   * - ``signoff run --early`` on ``3_place.odb``
     - SIGNOFF ERROR
     - seconds
   * - ``scripts/check_floorplan.tcl``
     - PASS, 16 open items (chain length)
     - about a minute

The early run stopped at once:

.. code-block:: text

   SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

From these stage times, a checkout that does not change during the run needs
about 21 minutes for the flow and, with an early run of about 3 minutes as
measured by hand on RTL 2, about 27 minutes for CI.

Placed design
-------------

.. code-block:: text

   [INFO FLW-0900] Synthesized area: 20697 um2 of cells with scan, 16854 um2 of macros
   [INFO FLW-0901] Core 330.48 x 220.32 um (72811 um2), die 336.96 x 224.64 um, 51.8% utilization
   [INFO FLW-0920] Swapped 21291 flops for scan flops
     pass  utilization 51.93% is within 1 point of 52% (cells 20954 um2, macros 16854 um2)

``make flow-timing`` (placement parasitics, ideal clocks):

.. code-block:: text

   slow setup worst    30.8 ps  TNS        0.0 ps       0 failing endpoints
   slow hold  worst    13.0 ps  TNS        0.0 ps       0 failing endpoints
   fast setup worst   329.8 ps  TNS        0.0 ps       0 failing endpoints
   fast hold  worst     0.3 ps  TNS        0.0 ps       0 failing endpoints
   setup endpoints under 100 ps of slack at the slow corner, by unit
     g_sampler[3].u_sampler           22   worst    30.8 ps at g_sampler[3].u_sampler/density_v6[7]$_DFF_P_/D
     g_sampler[2].u_sampler           17   worst    68.1 ps at g_sampler[2].u_sampler/density_v6[7]$_DFF_P_/D
     u_step_loop                      12   worst    83.8 ps at u_step_loop/credits[2]$_SDFF_PN1_/D
     g_sampler[1].u_sampler           10   worst    47.5 ps at g_sampler[1].u_sampler/alpha[1]$_SDFF_PP0_/D
     u_park                            4   worst    76.5 ps at u_park/pk_room$_SDFF_PN0_/D
     g_sampler[0].u_sampler            3   worst    92.5 ps at g_sampler[0].u_sampler/lerp_y[0][15]$_DFF_P_/D

Setup now meets at placement. The worst path is the z lerp into the opacity
ramp's density register (V5 to V6). L5's worst ends at the exit credit count
(+83.8 ps) and at the park buffer's room flag (+76.5 ps). The worst L0 path
into a distance bank has +95.4 ps. The residency has no endpoint within
100 ps. These margins are before the clock tree, which will take some of
them: the macros are clocked ahead of the flops, which costs setup into them.
