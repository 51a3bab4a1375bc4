ECO timing with the modes' own constraints
==========================================

The hold buffers of the ECO stage (``flow/eco_hold.tcl``) now act on what
sign-off will read, not only on the ECO's own timing. Before this change the
ECO timed SS and FF together in one session with the flow's written
constraints, ``build/flow/results/.../5_1_grt.sdc``. That file is written
by the flow, so its port delays count from the register clock pin that
``at_mean_arrival`` chose in an earlier stage
(``u_step_loop/s5_new_pos[177]$_DFF_P_/CLK`` in the build of release 1.1).
Sign-off reads ``constraints/samoa_rce_func.sdc`` and
``constraints/samoa_rce_shift.sdc`` afresh for each corner in a session of
its own, on the extracted final layout, and chose other pins. On release 1.1
the ECO read +7.0 ps of hold at FF after its buffers, and sign-off read
+2.9 ps on ``fill_tdata[37]`` to ``u_fill_rx/port_data[37]``
(``runs/fourth_full_signoff.rst``).

What the ECO reads now
----------------------

``flow/eco_timing.tcl`` times one mode at one corner as sign-off does. It
reads the corner's libraries (``flow_corner_libs`` in ``mk/flow.mk``), the
database and its SPEF, then the mode's SDC with ``::clock_tree_built`` set,
and reads the SPEF again after the constraints, as sign-off's timing session
does. It writes a text file with the reference pins that the port delays
took, the worst setup and hold path, and every endpoint under the hold
target (``ECO_HOLD_TARGET``, 7 ps by default) with its slack. It stops with
an error, and leaves no report, on a missing input, when the constraints
take no reference pin, or when it finds no setup or hold path.

In ``make flow-eco`` (``FLOW_ECO=vt``) the stage now runs these steps:

#. ``flow/eco_extract.tcl`` and ``flow/eco_vt.tcl``, as before.
#. ``flow/eco_timing.tcl`` on ``5_2_route_vt.odb`` at FF in ``func`` and in
   ``shift`` (``build/flow/eco/timing_vt_func_FF.txt`` and
   ``timing_vt_shift_FF.txt``).
#. ``flow/eco_hold.tcl`` with those lists in ``ECO_HOLD_LISTS``. An endpoint
   that the lists put lower than the ECO's own timing has its target raised
   by the difference, so that it ends at the target under sign-off's
   constraints. An endpoint that only the lists hold under the target is
   added. The setup room at SS and the chain length still limit every
   endpoint. A list that is not timed at FF, that lists against a lower
   target, or whose count does not match its lines stops the stage.
#. ``flow/eco_route.tcl``, as before.
#. ``flow/eco_extract.tcl`` on the routed database, then
   ``flow/eco_timing.tcl`` at SS and FF in both modes
   (``build/flow/eco/timing_routed_MODE_CORNER.txt``). These are the
   figures you quote in a run record as what the ECO left.

The new script and both SDC files are inputs of the stage's key. The
threshold-voltage rounds of ``flow/eco_vt.tcl`` still time with the flow's
constraints.

Runs
----

Every session ran from a checkout of commit 820fdc7 with three threads, on
the build of release 1.1 (commit 0645d7c), read in place and never written.
A timing session is::

   ECO_IN=<database> ECO_SPEF=<spef> ECO_MODE=func ECO_CORNER=FF \
     ECO_LIBS="<flow_corner_libs of FF>" ECO_TIMING_OUT=<report> \
     openroad -no_init -no_splash -exit -threads 3 flow/eco_timing.tcl

Each took 138 to 157 s and 2.8 to 3.0 GB. The extraction of the routed
database took 82 s, and ``flow/eco_hold.tcl`` took 854 s at 5.6 GB.

Against sign-off
----------------

On the routed database of release 1.1 (``5_2_route.odb``, the ECO's output
before fill), extracted by ``flow/eco_extract.tcl``, the four sessions give
the figures of sign-off's ``report.json`` for that release to the 0.1 ps,
and take the same reference pins as sign-off's ``effective.sdc``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, ``eco_timing``
     - hold, ``eco_timing``
     - sign-off, setup and hold
     - reference pin of ``clk``
   * - ``func``, SS
     - +2.4 ps
     - +24.2 ps
     - +2.377, +24.171 ps
     - ``u_step_loop/s2_data[372]$_DFF_P_/CLK``
   * - ``func``, FF
     - +304.0 ps
     - +2.9 ps (``fill_tdata[37]`` to ``u_fill_rx/port_data[37]``)
     - +304.049, +2.918 ps
     - ``u_fill_rx/g_stage[1].rows[3][6]$_DFF_P_/CLK``
   * - ``shift``, SS
     - +3,880.8 ps
     - +24.2 ps
     - +3,880.842, +24.171 ps
     - ``u_step_loop/s2_data[372]$_DFF_P_/CLK``
   * - ``shift``, FF
     - +3,937.8 ps
     - +2.9 ps
     - +3,937.847, +2.922 ps
     - ``u_fill_rx/g_stage[1].rows[3][6]$_DFF_P_/CLK``

The final database with its own SPEF (``6_final.odb``, ``6_final.spef``) in
``func`` at FF gave the same +304.0 and +2.9 ps with the same reference pin.

With a missing SPEF the script stopped before reading anything and wrote no
report::

   eco_timing: func at FF on .../base/6_final.odb
   Error: eco_timing.tcl, 16 eco_timing: .../missing.spef is missing
   rc=1

A first start with the libraries' relative paths taken from the wrong folder
stopped the same way on ``build/flow/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib``.

Before the buffers
------------------

On ``5_2_route_vt.odb`` with the ECO's SPEF (``eco_vt.spef``), the modes'
own constraints at FF take ``u_ray_in/new_step[152]$_DFF_P_/CLK`` as the
reference pin and read hold lower than the ECO's own timing on every port
and scan-input path:

.. list-table::
   :header-rows: 1

   * - timing
     - worst hold at FF
     - endpoints under 7 ps
   * - the ECO's own (``eco_hold.txt``, before)
     - -9.5 ps (``u_ray_in/init_pixaddr[7]``, ``SE``)
     - 11
   * - ``func`` at FF, ``eco_timing``
     - -9.0 ps (``g_sampler[1].u_sampler/lerp_y[1][10]``, ``SI``, from
       ``scan_in[19]``)
     - 28
   * - ``shift`` at FF, ``eco_timing``
     - -9.0 ps, the same path
     - 28, the same endpoints

Both lists hold the nine macro inputs of the ECO's own list at the same
slack. The scan enable ``u_ray_in/init_pixaddr[7]/SE`` is on the ECO's list
only, because both modes hold ``scan_en`` constant. The other 19 endpoints
read 3.8 to 3.9 ps lower under the modes' own constraints than in the ECO's
session: ``lerp_y[1][10]``, nine ``u_fill_rx`` port registers, four
``u_ray_in/in_data`` registers and five more scan inputs. Only
``lerp_y[1][10]`` was on the ECO's own list.

The hold buffers
----------------

``flow/eco_hold.tcl`` on ``5_2_route_vt.odb`` with both lists added 32
buffers where the ECO of release 1.1 added 14, and unwired 61 nets where
it unwired 25. No endpoint was refused for setup, and every added endpoint
took one buffer:

.. code-block:: text

   endpoints under 7.0 ps of hold at FF: 11
   sign-off constraints, func at FF: 28 endpoints under 7.0 ps (.../vt_func_FF.txt)
   sign-off constraints, shift at FF: 28 endpoints under 7.0 ps (.../vt_shift_FF.txt)
     u_fill_rx/port_data[37]$_DFF_P_/D: 5.7 ps under sign-off's constraints, 9.5 ps here, target 10.8 ps
   endpoints short of their target: 29, 18 of them added by sign-off's constraints; untimed here: 0
     u_fill_rx/port_data[37]$_DFF_P_/D: 9.5 ps at FF against 10.8, 1 buffers, now 20.8 ps at FF and 260.3 ps of setup at SS
   endpoints refused for setup: 0
   after SS: setup WNS 2.2, hold WNS 24.2 (ps)
   after FF: setup WNS 298.1, hold WNS 7.0 (ps)
   hold buffers: 32

.. list-table::
   :header-rows: 1

   * - endpoints
     - buffers
     - where (um)
   * - the ECO's own 11, as in release 1.1
     - 14, ``eco_hold_1`` to ``eco_hold_11``, ``eco_hold_16``, ``eco_hold_22``
       and ``eco_hold_32``
     - the same places as in release 1.1: the ``SE`` pin at the west edge
       (6.7, 40.2), the ``SI`` pin at (264.4, 49.7), the nine macro inputs of
       ``g_bank[3]`` and ``g_bank[7]`` at x 273.8 to 279.6, y 179.8 to 202.5
   * - nine ``u_fill_rx/port_data`` and ``port_user`` registers
     - 9
     - along the north edge, x 187.1 to 302.2, y 213.0 to 220.1, but
       ``port_user[6]`` at (103.3, 150.1)
   * - four ``u_ray_in/in_data`` registers
     - 4
     - x 41.9 to 42.7, y 109.9 to 117.7
   * - five scan inputs in ``u_compositor`` and ``g_sampler[1]``
     - 5
     - along the south, y 10.0 to 30.0

With the ``func`` list at SS in place of the ``shift`` list at FF, the
script stopped before any edit::

   Error: eco_hold.tcl, 132 .../routed11_func_SS.txt is timed at SS, not at FF
   rc=1

A buffer here adds 11 to 24 ps of hold at FF, so every added endpoint ends
well above its raised target. The raised targets were 10.8 or 10.9 ps. A
run from the working tree before commit 820fdc7, whose only difference was
that it also raised the nine macro inputs' targets by the lists' rounding
(less than 0.1 ps), added the same 32 buffers.

Then ``flow/eco_timing.tcl`` on the new ``5_2_route_hold.odb`` with the
same SPEF, which has no wires for the 32 new nets and stale ones for the 61
nets that lost theirs (72 drivers unannotated against 40), read
``u_fill_rx/port_user[6]`` at +5.1 ps and
``g_sampler[1].u_sampler/lerp_y[1][10]`` at -10.3 ps, both buffered
endpoints, and every other endpoint at or above 7 ps, in both modes. The
1.1 database after its buffers reads ``lerp_y[1][10]`` at -10.3 ps the same
way, and reads it above 7 ps once routed and extracted, so these two
readings say nothing about the routed result.

Open
----

The lists before the buffers cannot promise what sign-off will read after
the ECO's route. In ``func`` at FF, the 1.1 database after its buffers
(``5_2_route_hold.odb``) reads ``u_fill_rx/port_data[37]`` at +5.7 ps with
the ECO's SPEF, and at +2.9 ps once routed and extracted, although the ECO
buffered no net on that path. The path report of a session that runs
``flow/eco_timing.tcl`` and then ``report_checks`` to that pin, against
sign-off's path report of release 1.1 and the extraction of
``5_2_route.odb``, shows two causes:

.. list-table::
   :header-rows: 1

   * - item
     - ECO's SPEF, before the route
     - routed and extracted
   * - reference pin of ``clk``, early arrival
     - ``u_ray_in/new_step[152]``, 225.1 ps
     - ``u_fill_rx/g_stage[1].rows[3][6]``, 226.1 ps
   * - ``clk_tap_east_1_1_net``
     - 8.39 fF, 1,690 ohm
     - 9.72 fF, 2,451 ohm
   * - late clock at ``u_fill_rx/port_data[37]/CLK``
     - 266.1 ps
     - 269.9 ps
   * - hold slack
     - +5.7 ps
     - +2.9 ps

The ECO's SPEF was extracted before its route, and the clock net
``clk_tap_east_1_1_net`` was not among the 25 nets that the ECO unwired, so
its longer wire after the route comes from the detailed router working
around the new wires. The capture clock came 3.8 ps later. The new reference pin gave back 1.0 ps.
Neither can be seen before the route, so the reports after the route are
the figures to quote, and the stage does not act on them.

Not run: ``flow/eco_route.tcl`` on the new buffers, the fill and final
stages, and sign-off on a database built with this change, so what the
change leaves at FF after routing is not known. ``make flow-eco`` itself
was not run, and its recipe was checked only with ``make -n`` and
``sh -n``. The threshold-voltage rounds do not take the lists, because they
time every endpoint against one margin and their swaps move the reference
pin again before the buffers.

On the routed database of commit 4ae5fd6
----------------------------------------

The ECO stage of commit eb0d1dc, which also splits the nets still over the
slew or capacitance limit, ran with ``make flow-eco NUM_CORES=12`` on a copy
of the build of commit 4ae5fd6 (``runs/fifth_full_signoff.rst``), whose
stages through detailed routing it kept by their keys. A first start was
killed by the kernel for memory in its detailed route beside a sign-off
run; the second ran alone.

.. code-block:: text

   sign-off constraints, func at FF: 1 endpoints under 7.0 ps (build/flow/eco/timing_vt_func_FF.txt)
   sign-off constraints, shift at FF: 1 endpoints under 7.0 ps (build/flow/eco/timing_vt_shift_FF.txt)
   endpoints short of their target: 2, 0 of them added by sign-off's constraints; untimed here: 0
     u_dist_build/net18062: 75 loads, 38 of them behind eco_limit_3 at 245.2, 119.7
     clknet_macro_tap_3: 1 loads, 1 of them behind eco_limit_4 at 210.5, 158.5
   limits: 16 pins over the slew or capacitance limit on 2 nets, 2 repeaters, 0 pins over after on the placement estimate of the changed nets
   buffers: 4

The router took the eight unwired nets from 90 violations after its first
pass to 0 after the fourth. On the routed database, extracted again, the
stage's own reports read:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst setup
     - worst hold
     - endpoints under 7 ps of hold
   * - ``func``, SS
     - +8.3 ps
     - +26.7 ps
     - 0
   * - ``func``, FF
     - +219.0 ps
     - +7.0 ps (``wd_in[34]`` of ``g_bank[7]``)
     - 0
   * - ``shift``, SS
     - +3,882.8 ps
     - +26.7 ps
     - 0
   * - ``shift``, FF
     - +3,938.5 ps
     - +7.0 ps
     - 0

With the same SPEF, one corner a session and the functional constraints,
``report_check_types -max_slew -max_capacitance -violators`` listed no pin
at SS or at FF; the three pins that sign-off had failed read 33.5 to 48.2
ps of slew at SS. The final stage then ran (``make flow-final NUM_CORES=12``, 568 s), and
``signoff run signoff/samoa_rce.toml --only electrical,slack`` on its
database gave ``SIGNOFF PARTIAL``, which is no sign-off:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 752 s
   PASS  slack        36 of 36 items passed, 753 s
   figures: period_ns=1.176 setup_slack_ns=0.008254 hold_slack_ns=0.00703

The worst slew is 318.6 ps at SS (``u_dist_build/_47516_/B``) and 300.2 ps
at FF. The other checks of sign-off did not run on this database.

Unannotated drivers
~~~~~~~~~~~~~~~~~~~

``flow/eco_timing.tcl`` counts 40 drivers that the routed SPEF leaves
without parasitics. ``report_parasitic_annotation -report_unannotated`` on
``5_2_route_vt.odb`` of the copy above, with ``eco_vt.spef`` and the SS
libraries, lists them, and a read of the database names their cells and
nets:

- 21 ``TIELOx1`` (``_04__1`` to ``_24__21``) and 18 ``TIEHIx1`` (those
  named ``u_icg_39`` to ``u_icg_56``, under the units' ``u_gate_free``,
  ``u_gate_reset``, ``u_gate_ring_reset`` and ``u_gate_ring``), each alone
  on its output net: the net has no load and no wire;
- ``clkload0``, a ``CKINVDCx6p67`` load on the ``ring_clk`` leaf net
  ``clknet_1_1__leaf_ring_clk``, whose output ``Y`` is unconnected.

None of the 40 drives a pin, so none lies on a timed path and the count
changes no slack. The 39 tie cells without a load are dead area, 0.162 by
0.27 um each in the kit's LEF, 1.7 um2 in all. Read on the databases of
the build of commit 9748c6d, all 56 tie cells have a load up to
``2_floorplan.odb``. The 21 ``TIELOx1`` lose theirs in
``3_2_place_iop.odb``, where the scan stitch removes the ``BUFx2`` through which each held a
scan output low and drives the output from its chain, and the 18 ``TIEHIx1`` in ``4_1_cts.odb``, where
``flow/clock.tcl`` gives each clock gate's tied enable a tie cell of its
own beside the gate. Neither step removes the old tie cell.
