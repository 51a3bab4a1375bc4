Register names through synthesis
================================

The sign-off check ``rtl`` compares the final netlist with the RTL register by
register, pairing registers by name. On the frozen RTL it failed the same way
on the routed netlist and on the synthesized one (``1_synth.odb``, flow of
commit 1fe9482), so the cause lies in synthesis, not in the layout:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 892 s
     fail registers: 3605 of 21077 registers' next states differ from the RTL: u_compositor.update_valid[0], ...
     fail macros: 72 of 1668 macro inputs differ from the RTL: u_voxel_cache.g_bank[7].u_bank.u_macro/addr_in[7], ...
     note: 315 registers of the RTL have no partner: u_dist_build.state[1], u_dist_build.state[0], scr_ce[4], ...
     note: 175 registers of the final netlist have no partner: u_dist_build.state[0], ... u_dist_build.state[4], ...

Of the 3,605, 23 differ, 3,582 are unmatched and 330 rest undecided on the
sampler's multipliers.

Cause
-----

The slang front end turns each unpacked array into a memory. In the first
coarse pass of the flow's synthesis, ``memory_share`` merges an array's ports
and ``opt_mem_widen`` widens its word, and ``memory_map`` later names each flop
after the widened word:

.. code-block:: text

   Widening base width of memory segment in module samoa_ring_link$samoa_rce.u_ring.u_link by factor 8.
   Widening base width of memory exit_pipe_id in module samoa_compositor$samoa_rce.u_compositor by factor 16.
   Widening base width of memory tag_valid ... by factor 4.

The ring segment (``logic [7:0] segment [24]``) came out as ``segment[0][0]``
to ``segment[2][63]``, so the check paired the netlist's ``segment[1][0]``
with the RTL bit of the same name, which is another bit, and everything that
these registers feed was unmatched. ``fsm`` also recoded
``u_dist_build.state`` from 3 bits to 7 under the same name. The slow
registers (``update_valid``, ``s2_fail``, ``s5_leave``) and the 72 macro
inputs follow from these.

Fix
---

``flow/synth_names.tcl``, given to the flow as ``SYNTH_CANONICALIZE_TCL`` (the
only hook ahead of the first coarse pass), maps the register arrays to flops
before any memory pass and keeps state registers in their RTL encoding. The
``fakeram_256x128`` macros are black boxes and are not touched.

.. list-table::
   :header-rows: 1

   * - synthesized netlist
     - before
     - after
   * - ``rtl``
     - FAIL, 4 of 6 items
     - PASS, 7 of 7 items, 727 s
   * - registers
     - 3,605 of 21,077 differ
     - 21,214 of 21,472 proved, 258 on 64 random runs of 20,000 cycles with no
       difference
   * - macro inputs
     - 72 of 1,668 differ
     - 1,668 proved
   * - registers without a partner
     - 315 in the RTL, 175 in the netlist
     - 1 in the RTL (``u_dist_build.stage[116]``), none in the netlist
   * - cells (``make flow-count``)
     - 153,644, 36,150.9 um2 with macros
     - 154,126 (+0.3%), 36,220.0 um2
   * - flops
     - 21,297
     - 21,293

With recoding left on (arrays mapped only), the check passed as well, with
492 more cells and four more flops, so the encoding line stays.

The fixed synthesis went on through placement at three threads (``make
flow-place ci-early flow-check`` and ``make flow-timing``, commit b8f6d05):

.. list-table::
   :header-rows: 1

   * - placed database
     - result
   * - setup at SS, placement parasitics, ideal clocks
     - WNS +27.3 ps, TNS 0
   * - hold at FF
     - WNS +0.1 ps, TNS 0
   * - utilization at the first placement
     - 52.02% (21,022 um2 of cells, 16,854 um2 of macros)
   * - ``make flow-check``
     - 103 checks, 0 failed, 16 open (chains of 1,303 and 1,304 flops,
       21,269 scan flops on 17 chains)
   * - ``signoff run --early``
     - placement, exceptions, constrained and sdc pass

What was not run
----------------

The check ran on the synthesized netlist only, with a copy of
``signoff/samoa_rce.toml`` whose database is ``1_synth.odb``. No stage after
synthesis has run with the fix in a whole flow, so the routed run of
``runs/full_signoff.rst`` still carries the old names and fails ``rtl``. The
258 points on random runs are the sampler's products and 16 bits of
``u_dist_build.plane``, which are not a full proof.
