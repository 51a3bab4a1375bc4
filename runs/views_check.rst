Hand-off views and their check, on the stock gcd
================================================

There is no routed database of ``samoa_rce`` on the machine, so ``make views``
and its check were run on the ORFS ``gcd`` design routed by the stock flow,
with the paths set by the ``VIEWS_*`` variables. The project's defaults still
point at ``build/flow/results/asap7/samoa_rce/base/6_final.odb``.

Runs
----

The stock flow, in a scratch folder (87 s)::

   make -C $FLOW_HOME DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk \
     WORK_HOME=/var/cache/samoa_rce/h_views/gcd NUM_CORES=4

``gcd`` drives most outputs through logic, and its names hold no ``/``. A
second database, ``gcd_reg``, was routed by the same stock flow from a scratch
wrapper that registers every output of ``gcd`` (``req_rdy``, ``resp_val``,
``resp_msg``), as the block's interface does, with ``SYNTH_HIERARCHICAL = 1``,
so that the cells carry names such as ``u_gcd/dpath/a_reg/out[14]``, as this
block's do. A third run, ``gcd_reg_x``, reads the same database with
constraints that add what the block's functional SDC has: propagated clocks,
5% derates, ``set_driving_cell`` on every input, ``set_load 5`` on every
output, and a reset bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. A fourth database, ``gcd_dual``, adds to
``gcd_reg`` a second clock, ``ring_clk`` at 1 ns, with eight input and eight
output ports and a two-flop crossing into the core, and has two modes like this
block. Its constraints take the port delays from ``at_mean_arrival`` and bound
the crossing and the reset as this block's do (stock flow, 119 s). The
wrappers, their configurations and constraints live in the scratch folder, not
in the repository.

Each was then given to ``make views`` with ``-j4``, from a clone at commit
8c69d12 (``gcd_dual`` at commit 927dd42, with the same scripts)::

   make views VIEWS_DESIGN=gcd_reg VIEWS_DB=<scratch>/6_final.odb VIEWS_CONSTRAINTS=<scratch> \
     VIEWS_MODES=func VIEWS_LIBS_SS="<RVT libraries>" VIEWS_LIBS_TT=... VIEWS_LIBS_FF=... \
     VIEWS_SEQ_LIBS= VIEWS_SUPPLY_LAYERS=M6 VIEWS_OUT=<scratch>/gcdreg_views

``gcd`` has its grid's top straps on M6, hence ``VIEWS_SUPPLY_LAYERS=M6``.
Each whole run took 15 to 18 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - database
     - read back
     - port slacks compared at each corner
     - worst difference, SS, TT, FF
     - result
   * - ``gcd``
     - no warning
     - 106
     - 668.2, 442.3, 321.2 ps, hold at ``resp_msg[15]``
     - FAIL, 17 output holds at every corner
   * - ``gcd_reg``
     - no warning
     - 106
     - 0.00 ps at every corner
     - PASS
   * - ``gcd_reg_x``
     - no warning
     - 105
     - 0.00 ps at every corner
     - PASS
   * - ``gcd_dual``, modes ``func`` and ``shift``
     - no warning
     - 137, of which 32 on ``ring_clk``
     - 0.00 ps at every corner
     - PASS

The ``gcd`` misses are real. ``write_timing_model`` keeps one delay for each
clock-to-output arc, that of the longest path, and ``gcd`` reaches its outputs
through logic, so the model's earliest output is up to 668 ps later than the
block's::

   check_views: MISS 17 port slacks of the SS model differ from the block's by more than 1.0 ps
     (clock, port, check, block, model), such as {core_clock resp_val hold 236.3 294.3}
     {core_clock {resp_msg[15]} hold 258.3 926.5} ...

A top timed with that model would miss hold on those paths unseen. The
interface of ``samoa_rce`` drives every output from a register, as
``gcd_reg`` does, and there the models agree with the block to the printed
digit.

While the scripts were written, the comparison found three more differences
on these databases. Each was fixed in the views, and the runs above show them
gone.

.. list-table::
   :header-rows: 1

   * - cause
     - before
     - fix
     - after
   * - ``set_load 5`` in the model's SDC: the writer counted the output load
       into every output arc, on top of the top's own load
     - 36 output slacks off, up to 17.9 ps at SS (``gcd_reg``)
     - the model's SDC drops ``set_load`` as it drops ``set_driving_cell``
     - 0.00 ps
   * - the kit's capacitance ranges: OpenSTA takes the low end for the earliest
       arrivals, and the model keeps only the latest clock-to-output
     - 18 output holds off by 7.2 to 7.6 ps at TT (``gcd_reg``)
     - a hold model per corner, whose output arcs come from a session on copies
       of the libraries at their least capacitance, read with ``-min``
     - 0.00 ps
   * - ``set_max_delay -ignore_clock_latency`` on the reset: the model gives
       the reset an ordinary setup arc against the clock port
     - ``reset`` setup off by 76.0 ps at SS (``gcd_reg_x``)
     - the measurement leaves the reset bounds out, and the integration notes
       tell the top to apply them
     - 0.00 ps

The 5% derates made no difference, since the writer sets them aside, and the
driving cell is dropped from both sides (``gcd_reg_x``).

The check shown failing
-----------------------

Two damaged copies of the passing ``gcd_reg`` views were checked with the
same command.

A SPEF with a ``/`` name. In each corner's SPEF the name map entry of
``clknet_2_3__leaf_clk`` was changed to ``clknet_2_3__leaf_u_gcd/clk_gated``,
a name of the kind that the tree builder makes from a gated clock net. Every
read-back at every corner failed::

   Warning 1650: .../bad_spef/gcd_reg_TT.spef line 9248, net clknet_2_3__leaf_u_gcd/clk_gated not found.
   check_views: MISS the TT SPEF gave 87 warnings
   check_views: MISS .../bad_spef/gcd_reg_TT.spef leaves 1 loaded drivers without parasitics, such as clkbuf_2_3__f_clk/Y
   check_views: FAIL, readback at TT, 2 misses

A shifted arc. The setup arc of ``req_val`` in the TT model was raised by 20 ps
(7.78197 to 27.78197). The model check failed at TT and passed at SS and FF::

   check_views: TT, 106 port slacks of the block, 106 of the model, worst difference -20.00 ps (core_clock req_val setup)
   check_views: MISS 1 port slacks of the TT model differ from the block's by more than 1.0 ps
     (clock, port, check, block, model), such as {core_clock req_val setup 302.2 282.2}
   check_views: FAIL, model at TT, 1 misses

Names with a divider
--------------------

The sign-off run of commit a083b0c read 76 ``STA-1650`` warnings from each view
SPEF, on nets such as ``clonenet_1_u_fill_rx/clk_free``. The tree builder
makes such names when it clones a clock gate (``clone_N_`` and ``clonenet_N_``
ahead of the gate's and its net's names), and its own buffers and nets end in
the clock net's name. ``flow/eco.tcl`` built its tie cells' names from the tie
and net names and now replaces ``/`` by ``_``. On ``gcd_reg`` the stock
flow's repair names (``input``, ``output``, ``place``, ``rebuffer``, ``clone``,
``net``) held no ``/``, and no name outside ``u_gcd`` did. Nets renamed to
such names (``clonenet_1_u_fill/clk_free``) in a copy of the ``gcd`` database,
written out by ``write_verilog`` and ``write_spef`` and read back by OpenSTA,
gave no warning, so the mechanism behind the 76 warnings was not reproduced
here. The check counts every such warning, whatever its
cause.

Not run
-------

- ``make views`` on ``samoa_rce``: no routed database. Its own SDC files,
  scan ports under case analysis, and the run time at 168,000 cells are
  therefore untried.
- ``VIEWS_PARASITICS=placement``: the check now fails it on purpose, because
  OpenSTA cannot repeat the placement estimate.
- Loading the models into a top's clock tree builder.
