Samoa-RCE integration
=====================

``samoa_rce`` is the volume ray-cast engine of the rendering chip. It takes
ray packets from the ray generator, volume occupancy and voxel bricks from the
memory fabric, and sends pixels to the compositor and brick requests to the
fabric. It is one flat hard block on ASAP7 with twelve ``fakeram_256x128``
macros, timed at 850 MHz (1.176 ns) at the slow corner (SS, 0.63 V, 100 C).
This guide gives what you need to place, clock, power and time the block in
the chip. The ports, formats and protocols are specified in the interface
document, and the floorplan, power grid and clock tree are derived in the
specification.

Release 1.3 is signed off: the layout of the RTL of commit cc3b752 gave
``SIGNOFF PASS`` in its whole sign-off run, and every own check passes on
it, the clock's insertion delay included (``runs/eighth_full_run.rst``).
Figures below marked with the run of release 1.3 come from that run, which
included the threshold-voltage ECO with its RVT hold rounds and its
repeaters on the nets over the slew limit.

Views
-----

``make views`` writes every view into ``build/views`` from the final database
(``build/flow/results/asap7/samoa_rce/base/6_final.odb``) and then checks
them (see Checking the views).

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``samoa_rce.gds``
     - the layout, fill included
   * - ``samoa_rce.lef``
     - the abstract: outline, every signal pin with its shape and layer,
       ``VDD`` and ``VSS`` on M8 and M9, and an obstruction over each layer
       that the block uses
   * - ``samoa_rce.v``
     - the netlist, without fill, tap and other cells that have no signal pin
   * - ``samoa_rce_SS.spef``, ``samoa_rce_TT.spef``, ``samoa_rce_FF.spef``
     - the extracted parasitics. The kit has one set of extraction rules, so
       the three files are the same extraction.
   * - ``samoa_rce_SS.lib``, ``samoa_rce_TT.lib``, ``samoa_rce_FF.lib``
     - the timing model of each corner, for setup and every other late check
   * - ``samoa_rce_SS_hold.lib``, ``samoa_rce_TT_hold.lib``, ``samoa_rce_FF_hold.lib``
     - the same model with the earliest clock-to-output on every output, for
       hold
   * - ``samoa_rce_func.sdc``, ``samoa_rce_shift.sdc``
     - the block's constraints in each mode

Each model is written in an OpenROAD session that holds only the libraries of
its own corner, because with several corners loaded the fast model takes the
slow clock-to-output. The models are written from the functional constraints
without ``set_driving_cell`` and ``set_load``, because the model writer would
otherwise count the clock port's driver into every arc and the block's own
output load into every output arc. Every arc counts from the clock port, so the
clock insertion delay is part of it, and the clock pins also carry the
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``.

The model writer keeps one delay for each arc, the latest. With the kit's
libraries OpenSTA takes the low end of every pin's capacitance range for the
earliest arrivals, so the earliest clock-to-output of the block is shorter
than the latest one even on a single path (by 7 ps at TT on a small test
block). The hold model therefore takes its output arcs from a session in which
every pin has its lowest capacitance, and all other arcs from the corner's
model. Read both in your timer:

.. code-block:: tcl

   read_liberty -max build/views/samoa_rce_FF.lib
   read_liberty -min build/views/samoa_rce_FF_hold.lib

The models time ``rst_n`` and ``ring_rst_n`` like any other input, with setup
against the clock port. The block's own constraints instead bound each reset
to its synchronizer by ``set_max_delay -ignore_clock_latency`` (588 ps for
``rst_n`` in ``func``, 4 ns for ``ring_rst_n``), because the chip's resets are
asynchronous to the clocks. Apply the same bounds at the top.

The SDC files source ``/opt/signoff/sdc.tcl``, which sets each port delay
against the register nearest the mean clock arrival (``-reference_pin``). You
need that file, or those delays written out, to read them outside this
machine.

Outline and placement
---------------------

The block is a rectangle, long east to west. Place it in ``R0``, so that each
interface faces its neighbour as listed below.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die (the LEF outline)
     - 336.96 x 224.64 um, 75,695 um2
   * - core
     - 330.48 x 220.32 um, 3.24 um in from the east and west edges and 2.16 um
       from the north and south edges
   * - macro row
     - twelve ``fakeram_256x128``, 84 um high, flush with the north core edge
   * - routing inside the block
     - signals on M1 to M7, supply on M8 and M9

The abstract obstructs the whole outline on every layer that the block uses,
M8 and M9 included, so the top's signals route around the block.

Pins
~~~~

Signal pins lie on the edge that faces the unit they connect to. The pin
placement script sets the ranges below. The abstract gives every pin's exact
position.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge and range
     - layers
   * - ``ray_valid``, ``ray_data[447:0]``, ``ray_ready``
     - 450
     - west, from 26 um up to just below the macro row
     - M4, M6
   * - ``fill_tvalid``, ``fill_tdata[127:0]``, ``fill_tuser[12:0]``, ``fill_tlast``, ``fill_tready``
     - 144
     - north, over the eight voxel macros
     - M5
   * - ``req_valid``, ``req_data[15:0]``, ``req_ready``
     - 18
     - north, the 40 um west of the fill pins, over the second distance pair
     - M5
   * - ``pix_valid``, ``pix_data[127:0]``, ``pix_ready``
     - 130
     - east, from 4 um up to just below the macro row
     - M4, M6
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_ctl[1:0]``, ``ring_in[7:0]``, ``ring_out[7:0]``
     - 22
     - west, within 24 um of the southwest corner
     - M4, M6
   * - ``scan_en``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - 43
     - south, west half
     - M5

The count of scan ports follows the number of chains (see Scan).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - pin
   * - ``clk``, the core clock
     - 1.176 ns (850 MHz)
     - 10 ns
     - west, near the southwest corner
   * - ``ring_clk``, the configuration ring clock
     - 10 ns
     - 10 ns
     - west, near the southwest corner

The two clocks are asynchronous. Every path between them ends in a two-flop
synchronizer or in data that a four-phase handshake holds stable, so no phase
relation is needed. Both clocks must run during either reset.

The block's tree starts at the ``clk`` pin, runs through a hand-placed trunk
to two taps, and passes exactly one clock gate on every leaf path. The macro
clock pins are taken from the tree ahead of the gates, early by an offset that
the specification derives. The insertion delay is measured from the ``clk``
pin to the flip-flops, extracted after routing, on the run of release 1.3
(``make clock-check``).

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, earliest to latest
     - ``clk`` mean
     - ``clk`` skew
     - ``ring_clk`` skew
     - latest insertion in the model
   * - SS
     - 260.3 to 331.2 ps
     - 298.1 ps
     - 70.9 ps
     - 23.7 ps
     - 321.1 ps
   * - TT
     - 213.1 to 270.4 ps
     - 241.9 ps
     - 57.3 ps
     - 18.1 ps
     - 265.8 ps
   * - FF
     - 189.5 to 241.0 ps
     - 213.8 ps
     - 51.5 ps
     - 15.3 ps
     - 239.2 ps

The specification caps the insertion delay at 350 ps and the skew at 80 ps at
every corner. On that run both are met at every corner; the latest register
at SS is 18.8 ps inside the cap. The model's figures are the largest rising
``max_clock_tree_path`` of the ``clk`` pin in each corner's model of the
same run.

Port budgets count from the mean arrival of the clock at the block's
registers, not from the ``clk`` pin. The registers on port paths lie within
the port-skew window of that mean, 58.8 ps (5% of the period) at every corner.
On the run of release 1.3 every port register was inside it (sign-off's
port skew 28.2 ps at SS). To match the budgets, clock the ray generator's
and the compositor's registers at the block's mean register arrival: give
them the insertion delay of your tree to the ``clk`` pin plus the block's
mean. Balance against the model, whose clock pin carries the block's insertion
delay, and not against the ``clk`` pin.

Timing at the ports
-------------------

Every interface is valid/ready, and a transfer happens on a rising edge of
``clk`` with valid and ready both high. Every valid and ready output comes
from a register, and every input but two goes straight into a register. The
two exceptions are ``pix_ready`` and ``req_ready``, which each pass one or two
gates into the load enable of their port register. The budgets below already
allow for those gates.

.. list-table:: Budgets, counted from the mean clock arrival at the block's registers
   :header-rows: 1

   * - ports
     - mode
     - outside the block
     - inside the block
   * - ``ray_*``
     - ``func``
     - 530 ps
     - 646 ps
   * - ``fill_*``, ``req_*``
     - ``func``
     - 640 ps
     - 536 ps
   * - ``pix_*``
     - ``func``
     - 470 ps
     - 706 ps
   * - ``ring_*``
     - both
     - 4 ns
     - 6 ns
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``func``
     - 588 ps
     - 588 ps
   * - every port
     - ``shift``
     - 4 ns
     - 6 ns

An input may change right after the clock edge (a minimum delay of 0). The
block was timed with every input driven by a ``BUFx4_ASAP7_75t_R`` and with
5 fF on every output. With the top's own drivers and loads, time the block
with the models or flat with the netlist and SPEF.

On the run of release 1.3 setup and hold are met at every corner in both
modes (least setup +12.1 ps at SS, least hold +7.0 ps at FF, on the scan
input of a register in ``u_park``), and every port path meets its
budget. The ECO gives 455 cells the kit's RVT flavour, 341 SLVT and one LVT,
and splits two nets with SLVT ``BUFx12f`` repeaters (``eco_limit_1`` and
``eco_limit_2``); it needed no hold buffer. The netlist and GDS hold LVT,
SLVT and RVT cells: time the block with all three flavours' libraries.

Resets
------

``rst_n`` resets the core, everything on ``clk``. ``ring_rst_n`` resets the
ring segment and its side of the crossings, on ``ring_clk``. Both are active
low and synchronous, each behind a two-flop reset synchronizer inside the
block, so you can drive them from an asynchronous source.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - low for 64 rising edges of ``clk`` (75.3 ns)
   * - ``ring_rst_n``
     - low for 8 rising edges of ``ring_clk`` (80 ns)

The core's minimum covers the ring seeing the core's side of both crossings go
idle and answering, with a ring clock as slow as 16.7 ns. Both clocks must run
during either reset. A shorter reset has no defined outcome.

Count the rising edges of the reset's own clock at which the reset is low as
edges 1, 2, 3 and so on. A port can still complete a transfer on edges 1 to 3,
the registers take their reset values at edge 3, and from edge 4 no port of
that domain takes a transfer. After the reset rises, the logic leaves reset at
the third rising edge and a port can take its first transfer at the fourth.

.. list-table:: Ports while the logic behind them is in reset
   :header-rows: 1

   * - port
     - in reset
     - after reset
   * - ``ray_valid``, ``ray_data``
     - ignored
     - taken once a volume is built
   * - ``ray_ready``
     - 0
     - 0 until a new occupancy has been built
   * - ``fill_*`` inputs
     - ignored
     - an occupancy must start with beat 0
   * - ``fill_tready``
     - 0
     - 1 when the port can take a beat
   * - ``req_valid``, ``req_data``
     - 0, undefined
     - no request until a miss
   * - ``req_ready``, ``pix_ready``
     - ignored
     - used
   * - ``pix_valid``, ``pix_data``
     - 0, undefined
     - no pixel until a packet finishes
   * - ``ring_ctl``, ``ring_in``
     - ignored
     - sampled on every ``ring_clk`` edge
   * - ``ring_out``
     - 0
     - byte 23 of the segment

A core reset alone empties the loop, loses the packets in flight, makes the
volume unbuilt, drops an occupancy in progress and the fills of requests sent
before it, returns the core's configuration to its reset values and clears the
status. A ring reset alone returns the ring segment and its configuration
shadow to their reset values, and the core keeps its configuration and its
traffic. Both together do both. The interface document lists each effect.

Configuration ring
------------------

The block is one segment of the chip's configuration chain, 24 bytes long,
clocked by ``ring_clk``. ``ring_ctl`` selects the operation on each rising
edge.

.. list-table::
   :header-rows: 1

   * - ``ring_ctl``
     - operation
   * - 0
     - hold
   * - 1
     - shift: ``ring_in`` into byte 0, byte ``i`` into byte ``i+1``, byte 23
       on ``ring_out``
   * - 2
     - capture: status into bytes 9 to 23, the configuration shadow into bytes
       0 to 8
   * - 3
     - update: bytes 0 to 8 into the configuration shadow, which is then sent
       to the core

To configure the block, shift the 24 bytes in, the byte meant for offset 23
first, and update. An update reaches the core within 12 ``ring_clk`` cycles
and waits there as the pending configuration. It becomes active when
occupancy beat 0 is accepted at the fill port, so a volume always renders
with one configuration. To read the status, capture and shift 24 times. The
interface document gives the fields and their reset values.

Scan
----

Scan is full. Every flip-flop is an ``SDFH`` scan cell, whose only output is
``QN``, so each chain inverts at every flop. The constraints define 20 chains
on ``clk`` (``scan_in[19:0]`` to ``scan_out[19:0]``) and one on ``ring_clk``
(``scan_in[20]`` to ``scan_out[20]``). On the final database of release
1.3 each ``clk`` chain holds 1,046 or 1,047 flops and the ``ring_clk``
chain 420, under the specification's 1,100. After the clock tree the flow
reorders each chain by leaf clock gate, so that its links are short.

To shift, run both clocks at 10 ns (100 MHz), hold ``scan_en`` at 1 and time
the block with ``samoa_rce_shift.sdc``. In ``func`` hold ``scan_en`` at 0 and
use ``samoa_rce_func.sdc``. Loading the longest chain takes 1,047 cycles,
10.5 us. ``make scan-flush`` shifts a pattern through every chain of a
netlist in simulation. It passed on the final netlist of release 1.3, all
21 chains without an error.

Power
-----

The block's supply pins are its wide straps on the two top layers.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of each rail
   * - M8
     - east to west
     - 1.6 um
     - 20 um
   * - M9
     - north to south, one strap under each bump column of its rail
     - 1.6 um
     - 40 um

The power grid was analysed with the chip's bumps on the M9 straps. Each rail
has its own 40 um grid of 16 um pads. The VDD pads are centred at (20 + 40i,
20 + 40j) um and the VSS pads at (40 + 40i, 40 + 40j) um from the die's
lower left corner. Keep that grid over the block, so that each M9 strap lies
under the pads of its rail. The block is fed from the bumps directly, with no
grid of another level in between, so the whole static drop limit of 3% of the
supply on each rail is this block's share.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power on the workload at TT
     - 95.4 mW, of which 66.3 mW macros, 9.4 mW clock, 2.0 mW leakage
     - run of release 1.3
   * - power budget
     - 130 mW at TT
     - specification
   * - static drop, worse rail
     - 1.85% on VSS (13.0 mV), against 3%
     - run of release 1.3, with 3 mW for each macro

Memory release and estimates
----------------------------

The macros are ``fakeram_256x128`` from the kit's memory release, which has a
typical view only. The block's constraints derate the macros by 10% instead of
5% for that reason. Every figure that rests on that view is an estimate:
every timing path into or out of a macro at SS and FF, the macro clock offset
and the 50 ps of hold at the macro inputs, the macros' part of the power, and
the 3 mW for each macro in the drop analysis. When the release brings its
slow and fast views, the block must be timed again and the views written
again.

Checking the views
------------------

The last target of ``make views`` reads the views back and compares the models
with the block. A warning from a reader counts as a miss, because a name that
a reader cannot match (``STA-1650``, net not found, and alike) leaves that
object unannotated or untimed.

.. list-table::
   :header-rows: 1

   * - step
     - tool
     - what must hold
   * - abstract and netlist
     - OpenROAD
     - the abstract's outline, pins, pin layers and shapes equal the
       database's, supply pins on M8 and M9, obstructions present
   * - netlist, SPEF and SDC, each corner and mode
     - OpenSTA
     - no warning, every loaded driver annotated
   * - abstract and models on a top that instantiates the block
     - OpenROAD
     - no warning, the models' pins equal the abstract's, supply pins on M8
       and M9, the insertion delay at SS above that at TT and FF
   * - port timing, each corner
     - OpenSTA and OpenROAD
     - the setup and hold slack of every port, for each clock, with zero port
       delays, within 1 ps between the block and the top with the models

The port timing is measured with the functional constraints less what the
model writer sets aside (port delays, driving cell, output load and derates)
and less the reset bounds. The check was run on the stock flow's ``gcd``
design (``runs/views_check.rst``) and on this block's final database in the
runs of commits 3c32e99, 655be3f, 51e3910, 0645d7c, 9748c6d (release
1.2) and of the RTL of cc3b752 (release 1.3): every view read back at SS, TT and FF
in both modes, and each corner's model gave the block's 1,608 port slacks
within 0.00 ps.

What was run
------------

.. list-table::
   :header-rows: 1

   * - figure
     - run and commit
   * - insertion delay, skew, ``ring_clk`` skew
     - ``make clock-check`` in the whole sign-off run of release 1.3, the
       layout of the RTL of commit cc3b752 (``runs/eighth_full_run.rst``)
   * - port skew, setup and hold
     - ``signoff`` in the same run
   * - power on the workload, static drop
     - ``signoff`` in the same run
   * - scan chain lengths, scan flush
     - ``make flow-check`` on the placed database and ``make scan-flush`` on the final one, same run
   * - latest insertion in the models, the view check
     - ``make views`` and ``make views-check`` in the same run

Not run: any timing with slow or fast macro views. The GDS of the run of
commit 655be3f missed 6 wires on M2 that its database had, because the
ECO's session wrote a database that it had extracted; the runs of commits
2f89d23, 51e3910, 0645d7c, 9748c6d and the run of release 1.3, whose ECO
extracts in a session of its own, pass ``drc`` and ``lvs``. Take the views
of the run of release 1.3 (tag ``v1.3``). Release 1.2's views predate the
mend of the oldest packet's lock-ups, ``ray_ready`` at a volume start, the
ring segment's reset values and the five-cycle plane at full fill rate.
