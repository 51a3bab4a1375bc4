Macro clock pins after the tree
===============================

Run: the flow stub through clock tree synthesis, with the macros' clock pins
taken off the clock net before the tree and put back afterwards.

First attempt
-------------

Each macro's clock pin was put on the input net of its nearest leaf buffer.
Hold repair then stopped:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3989 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst hold path ended on a distance bank's address. The macro's clock
arrived 162 ps after its buffer, because the leaf net had to reach the clock
pin near the top of the macro, about 80 um above the logic band:

.. code-block:: text

   27.17  221.84 ^ clkbuf_3_5__f_u_step_loop/clk_free/Y (BUFx8_ASAP7_75t_SL)
  162.27  384.10 ^ u_step_loop/g_dist_bank[3].u_dist_bank/u_macro/clk (fakeram_256x128)
  ...
  -162.62   slack (VIOLATED)

Fix
---

``flow/clock_post.tcl`` now puts one SLVT buffer (BUFx8) in each channel,
between the clock pins of the pair that faces it, and feeds it from the clock
input of the nearest clock gate. The macros are then clocked ahead of the
flops by about a gate and a leaf tree, which gives their inputs hold margin.

.. list-table::
   :header-rows: 1

   * - macro clock
     - CTS stage
     - setup WNS (flow)
     - hold WNS (flow)
     - hold buffers
   * - nearest leaf buffer's input
     - failed (RSZ-0060)
     - not reached
     - -114.5 ps when it stopped
     - 3,989
   * - a buffer per channel from a gate's input
     - passed
     - +2.4 ps
     - +19.9 ps
     - 3,664

These are the flow's own figures on the stub, with placement parasitics. The
offset between macro and flop clocks is not yet set against a figure of the
specification, and the hold buffers were not broken down by path.
