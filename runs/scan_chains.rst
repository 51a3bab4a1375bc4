Scan chains under 1,100 flops
=============================

Run: ``make flow-place NUM_CORES=4``, then ``make flow-check``, ``make
scan-flush``, ``make scan-flush-bad``, ``make flow-timing NUM_CORES=4``,
``make bench`` and ``signoff run signoff/samoa_rce.toml --early
build/flow/results/asap7/samoa_rce/base/3_place.odb -j 4``, all on commit
fdc7de3.

Cause
-----

The stitch cut the flops on ``clk`` into 16 chains. The frozen RTL has 1.5
times the planned flops, so every chain on ``clk`` held 1,303 or 1,304 flops
against the specification's limit of under 1,100. The floorplan check of
commit b8f6d05 gave 103 checks, 0 failed and 16 open, one for each of those
chains (``runs/rtl_names.rst``).

Fix
---

The chains on ``clk`` went from 16 to 20, so ``scan_in`` and ``scan_out``
grew from 17 to 21 bits, with the ring's chain on bit 20. The stitch cuts the
``clk`` flops into 20 strips of equal count from west to east and keeps its
rules (by gate, no synchronizer first stage at a chain end). The stitch
reported each chain as it wired it:

.. code-block:: text

   [INFO FLW-0920] Swapped 21269 flops for scan flops
   [INFO FLW-0932] Scan chain 0: 1042 flops on clk
   [INFO FLW-0932] Scan chain 19: 1043 flops on clk
   [INFO FLW-0932] Scan chain 20: 420 flops on ring_clk

The 43 scan pins are on M5 along the south edge from x = 4.0 to 168.4 um,
inside its west half.

.. list-table::
   :header-rows: 1

   * - placed database
     - 16 chains (commit b8f6d05, ``runs/rtl_names.rst``)
     - 20 chains (commit fdc7de3)
   * - flops a chain on ``clk``
     - 1,303 or 1,304
     - 1,042 or 1,043
   * - flops on ``ring_clk``
     - 420
     - 420
   * - ``make flow-check``
     - 103 checks, 0 failed, 16 open
     - 116 checks, 0 failed, 0 open
   * - ``make scan-flush``
     - PASS, 17 chains
     - PASS, 21 chains, 2,099 bits a chain, no error, 21,269 of 21,269 scan
       flops on a chain
   * - setup at SS, placement parasitics, ideal clocks
     - WNS +27.3 ps, TNS 0
     - WNS +24.6 ps, TNS 0
   * - hold at FF, ideal clocks
     - WNS +0.1 ps
     - WNS -0.0 ps, 1 endpoint
   * - utilization at the first placement
     - 52.02%
     - 52.03% (21,032 um2 of cells)
   * - ``signoff run --early``
     - placement, exceptions, constrained and sdc pass
     - lock, placement, exceptions, constrained and sdc pass, ``SIGNOFF
       PARTIAL``

Hold before the clock tree is taken with ideal clocks and says little.
``make bench`` passed 12 of 12 runs with the wider scan ports in the bench
(``FIGURE loop_cycles 6.00``, ``FIGURE samples_per_kcycle 4000``).

Checks on bad inputs
--------------------

``make scan-flush-bad`` cut chain 5 in the middle, and the flush failed on
that chain alone:

.. code-block:: text

       5  clk       521     yes        2099          525     FAIL, see the trace
   scan_flush: 521 scan flops on no chain
   SCAN FLUSH FAIL
   scan-flush-bad: the flush failed on chain 5 alone, as it must

For the floorplan check, a copy of the placed database was rewired by hand in
``build/flow_check_bad/`` so that chain 1 follows chain 0 and ends on
``scan_out[0]``, and ``scan_in[1]`` goes straight to ``scan_out[1]``. With
``CHECK_PENDING=/dev/null`` the check failed with exit status 1 on the long
chain and the empty one:

.. code-block:: text

   FAIL  chain 0: 2084 flops (under 1100)
   FAIL  chain 1: flops on  alone (clk)
   check_floorplan: 115 checks, 2 failed, 0 open
   check_floorplan: FAIL

In its first try the check stopped with a Tcl error on the empty chain, which
is a failure but not a clear one. It now skips the chain-end rule for a chain
without flops.

Not run
-------

No clock tree, routing or sign-off timing was run on the 20 chains. The
shift-mode hold of the new chain joins and the port skew of the four new
scan ports will first be judged in a whole sign-off run.
