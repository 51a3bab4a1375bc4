Layout of the five-cycle plane
==============================

The RTL of commit cc3b752 (``runs/full_rate_planes.rst``) was laid out from an
empty cache with the tree stage that cuts leaf groups between the macro row's
places and stands buffers whose gates span places at the row's lower edge
(``runs/clock_tree.rst``). ``make flow-grt NUM_CORES=12`` ran from commit
cc3b752, then ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` from commit 2af7458 on the same build, whose flow
inputs are the same, so it started at detailed routing.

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
   * - ECO
     - stopped after about 75 min
     - see below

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

The third try, with both nets unwired, passed its first pass with 98
violations and was routing its second when the run was stopped, about 75
minutes into the ECO. Stages repeat
exactly at a fixed thread count, so ``make signoff`` on the same build
starts again at the ECO and should meet the same two pins.

Not run on this layout: the rest of the ECO, the final stage, sign-off, the
hand-off views and the own checks on the final database.
