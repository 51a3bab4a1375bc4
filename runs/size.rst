Size at the first syntheses and the choice of LANES
===================================================

The RTL was synthesized by ``make flow-synth`` (ORFS, hierarchical, LVT first)
at ``LANES`` = 4, and counted per unit by ``make flow-count``. The figures
below are from the synthesis of the CI script's run on the RTL with the
residency's log-depth searches (``ci_run.rst``).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - ``samoa_dist_build``
     - 34,022
     - 3,000
   * - ``samoa_step_loop``
     - 23,686
     - 7,000
   * - ``samoa_residency``
     - 19,779
     - 2,500
   * - ``samoa_compositor``
     - 18,572
     - 5,000
   * - ``samoa_voxel_cache``
     - 12,202
     - 7,000
   * - ``samoa_park``
     - 7,709
     - 5,500
   * - ``samoa_sampler``, four copies
     - 6,335 to 7,016 each
     - 4,000 each
   * - ``samoa_fill_rx``
     - 3,941
     - part of 1,300
   * - ``samoa_ring``
     - 3,104
     - 1,200
   * - ``samoa_ray_in``
     - 2,110
     - 1,000
   * - ``samoa_pix_out``
     - 1,761
     - part of 1,300
   * - ``samoa_req_tx``
     - 79
     - part of 1,300
   * - whole block
     - about 154,000, 21,291 flops
     - about 52,000

A sampler lane costs about 6,500 cells, so ``LANES`` = 2 would give about
141,000 and no value from 2 to 4 comes near 52,000. ``LANES`` stays 4, which
keeps the near-tissue rate of four samples a cycle that the workload shows.
The overshoot lies in the builder (a half row of 16 cells a cycle with the
full chamfer mask), the residency table's lookups for four lanes against 64
slots, the compositor's 16-way accumulator reads and the 512-bit packet state
of the loop and park buffer. It is an open item for an area pass before RTL
freeze, together with the flop count that puts each scan chain over 1,100
flops. A first check on one synthesis without ``-noabc`` gave the same count
(150,965 against 147,795 cells), so the count is not an artefact of the
synthesis script.
