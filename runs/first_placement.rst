First placement of the RTL
==========================

Run: ``make flow-place`` on the first RTL that elaborated, with the flow as
committed at that point (scan swap and stitch, macro row, pins by edge, power
grid to M9), then ``scripts/timing_report.tcl`` on ``3_place.odb`` with the
functional SDC and ideal clocks, and ``scripts/check_floorplan.tcl``.

Outline and area
----------------

Synthesis gave far more than the planned 52,000 instances, so the outline
derived at 52% is larger than the specification's 268 x 179 um:

.. code-block:: text

   [INFO FLW-0900] Synthesized area: 20176 um2 of cells with scan, 16854 um2 of macros
   [INFO FLW-0901] Core 327.24 x 218.16 um (71391 um2), die 333.72 x 222.48 um, 51.9% utilization
   [INFO FLW-0920] Swapped 20980 flops for scan flops

The check measured 52.46% over the core after detailed placement (cells
20,599 um2, macros 16,854 um2). The macro row of 259.64 um fits with 33.8 um to
spare on each side.

Timing at the slow corner
-------------------------

Setup in ``func`` at SS, placement parasitics, ideal clocks:

.. code-block:: text

   slow setup WNS  -210.8 ps  TNS   -25791.1 ps     426 endpoints
   fast hold  WNS     0.0 ps  TNS        0.0 ps       0 endpoints
     u_dist_build                    218   worst   -94.1 ps at u_dist_build/dist_wdata[114]$_DFF_P_/D
     u_residency                     191   worst  -210.8 ps at u_residency/zero_event$_SDFF_PP0_/D
     u_step_loop                      17   worst   -24.1 ps at u_step_loop/g_dist_bank[1].u_dist_bank/u_macro/ce_in

The worst path is in L5. It starts at ``u_residency/record_pending``, runs
through a chain of XNOR and majority gates in ``u_park`` (a compare of parked
slots) and back into ``u_residency`` to ``zero_event``, the waiter count
reaching zero: 38 cells and 1,328 ps against 1,117 ps required. The compare,
the count update and the zero test sit in one cycle.

The worst L0 path starts at ``u_park/wake_select`` (the woken packet), selects
the packet entering L0, forms the bank request and ends on a distance bank's
``ce_in``, 24 ps short against the macro's 50 ps setup. It gets worse by the
macro clock's offset once the tree is built.

The distance builder's worst path (-94 ps) is a chamfer minimum feeding the
bank write data.

Floorplan check
---------------

Every floorplan item passed. The scan items failed: 20,980 flops in 16 chains
give 1,285 flops a chain against the limit of 1,100, and the limit holds only
below 17,600 flops.

.. code-block:: text

   FAIL  chain 0: 1285 flops on clk (under 1,100 on clk)
   ...
   check_floorplan: 82 checks, 16 failed

Second placement
----------------

The same flow on the RTL as it stood at the second run (21,134 flops, cells
20,492 um2 with scan) gave the same outline and 52.57% at placement. The
distance builder no longer fails. L5 and L0 remain:

.. code-block:: text

   slow setup WNS   -58.4 ps  TNS    -4414.7 ps     177 endpoints
     u_residency                     169   worst   -58.4 ps at u_residency/wake_pending[34]$_SDFF_PP0_/D
     u_step_loop                       8   worst   -23.7 ps at u_step_loop/g_dist_bank[0].u_dist_bank/u_macro/addr_in[6]

The L5 path again runs from ``record_pending`` through the slot compare in
``u_park`` (nine XNOR and majority levels) into the wake-up bookkeeping of
``u_residency``, 1,177 ps against 1,118 ps. The L0 path again starts at
``u_park/wake_select`` and ends on a distance bank's address, with 17 fanout
buffers on the selected packet's fields. The chains are still 1,294 flops long.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - TNS
     - failing endpoints
     - flops
   * - RTL 1
     - -210.8 ps
     - -25,791 ps
     - 426
     - 20,980
   * - RTL 2
     - -58.4 ps
     - -4,415 ps
     - 177
     - 21,134

Cell counts
-----------

``make flow-count`` on the netlist synthesized from the RTL after the second
run (hierarchical synthesis, instances under each top-level instance):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``u_dist_build``
     - 34,180
     - 3,681.5
   * - ``u_step_loop`` (with 4 macros)
     - 23,570
     - 8,709.3
   * - ``u_compositor``
     - 18,522
     - 2,414.0
   * - ``u_residency``
     - 18,463
     - 2,041.1
   * - ``u_voxel_cache`` (with 8 macros)
     - 12,195
     - 12,793.1
   * - ``u_park``
     - 7,709
     - 1,663.9
   * - ``u_sampler`` (each of 4)
     - 6,363 to 6,707
     - 737 to 778
   * - ``u_fill_rx``
     - 3,941
     - 525.0
   * - ``u_ring``
     - 3,104
     - 419.9
   * - ``u_ray_in``
     - 2,110
     - 336.9
   * - ``u_pix_out``
     - 1,761
     - 271.4
   * - ``u_req_tx``
     - 79
     - 10.4
   * - resets and top
     - 29
     - 3.3
   * - total
     - 151,540
     - 35,868.7

About 21,000 are flops, 17,000 inverters and 10,000 BUFx2 from synthesis, which global placement removes
again. The limits allow 1.5 times 104,000 cells in the synthesized netlist.

What follows
------------

The flop count and the L5 and L0 paths go back to the RTL. The outline is not
frozen, because the instance count differs from the plan by a factor of three.
