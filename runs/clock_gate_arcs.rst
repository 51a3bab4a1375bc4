Clock gates held open
=====================

Run: the flow stub (real ports, twelve macros, about 9,500 cells) through
global placement, timed at the slow corner with the functional SDC.

What was seen
-------------

Only the registers behind the one clock gate with a real enable were timed.
Every register behind an always-enabled gate (``enable`` tied to 1) was an
unconstrained endpoint, and the worst slack read 0.0 ps:

.. code-block:: text

   max_delay/setup group clk
   u_voxel_cache/stage_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1104.28  686.58  417.70 (MET)
   ...
   unconstrained:
     u_voxel_cache/voxel_data[88]$_DFF_P_/D
     u_voxel_cache/voxel_data[88]$_DFF_P_/SI

``report_edges`` on the gate showed the cause. The kit's ICG cells give the
rising arc from ``CLK`` to ``GCLK`` only as a default arc, and the falling arc
carries the condition ``(ENA) + (!ENA * SE)``. With ``ENA`` tied high, that
condition is true, OpenSTA disables the default arc, and no rising edge
reaches ``GCLK``:

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant, cond_default
     ^ -> ^ 175.47:216.91
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 188.24:220.88

Setting ``sta_cond_default_arcs_enabled`` to 0 changed nothing.

Fix
---

The flow now reads run-time copies of the four flop libraries (LVT and SLVT,
SS and FF) under ``build/flow/lib`` with that one condition removed, which is
what sign-off does with the same libraries. ``mk/flow.mk`` writes the copies
with ``perl``; nothing of the kit is committed.

.. list-table::
   :header-rows: 1

   * - libraries
     - registers behind open gates
     - setup WNS at SS, global placement
   * - kit
     - untimed
     - 0.0 ps (one gated group only)
   * - mended copies
     - timed
     - -82.4 ps, TNS -196.3 ps

The stub's figures only show that the paths are timed; the stub's logic is not
the design's.
