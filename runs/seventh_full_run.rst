Layout of the mended RTL
========================

``make flow-final NUM_CORES=12`` on a clean clone of commit 25e2049
(``runs/oldest_priority.rst``), from an empty cache. The run reached detailed
routing with 0 violations and stopped in the ECO's detailed route. It has not
been through sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis to placement
     - 23 min after the start
     - ``signoff run --early`` on ``3_place.odb``: lock, placement,
       exceptions, constrained and sdc pass; ``make flow-check``: 116 checks,
       0 failed
   * - clock tree
     - 34 min
     -
   * - global route
     - 1 h 50 min
     - no overflow after 22 extra iterations, 1,834,290 um; the repair left
       setup at -26.9 ps on 2 endpoints of ``u_dist_build/above`` on the
       global-route estimate; the limit repair took 13 slew misses to 0
   * - detailed route
     - 3 h 24 min
     - 0 violations after 8 passes (50,501, 11,684, 10,771, 283, 2, 1, 1, 0),
       5,383 s
   * - ECO
     - stopped at 3 h 44 min
     - see below

The ECO's threshold-voltage rounds gave, on the routed database's own
extraction:

.. code-block:: text

   eco_vt: before SS: setup WNS -27.2 TNS -877.6, hold WNS 3.9 TNS 0.0 (ps)
   eco_vt: before FF: setup WNS 253.7 TNS 0.0, hold WNS -12.5 TNS -16.8 (ps)
   eco_vt: after SS: setup WNS 4.7 TNS 0.0, hold WNS 19.3 TNS 0.0 (ps)
   eco_vt: after FF: setup WNS 253.7 TNS 0.0, hold WNS -4.4 TNS -4.4 (ps)
   eco_vt: cells changed: 411 to SLVT, 0 to LVT, 74 to RVT
   eco_hold: after FF: setup WNS 253.7, hold WNS 7.1 (ps)
   eco_hold: buffers: 3

Its detailed route of the six changed nets then stopped in the first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_park/g_entry\[4\].packet\[256\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_park/g_entry\[2\].packet\[17\]$_DFF_P_/SE does not have access point
   Error: eco_route.tcl, 34 DRT-1231

Neither flop was changed or moved by the ECO, and they lie 113 and 55 um from
the nearest of its hold buffers. Their scan-enable nets (``net24203`` with 56
pins, ``net24139`` with 51) are routed. ``signoff help closing`` names the
trap: an ECO's detailed route on a routed block can stop with DRT-1231 on nets
that were not touched, and it routes once those nets lose their wires too.

Commit 96d1ed7 adds ``flow/eco_route.sh``, which runs ``flow/eco_route.tcl``
up to three times and unwires the nets of the reported pins before each
retry. A trial ran ``flow/eco_route.tcl`` of that commit by hand on the run's
hold database (``build/flow/eco/5_2_route_hold.odb``) with the two pins
listed. It unwired both nets, passed the point of the failure and ended
after 4 passes (59, 27 and 17 violations, then 0) with 0 antenna violations
and every net routed, in 21 min 38 s at 14 threads:

.. code-block:: text

   eco_route: unwired net24203 for u_park/g_entry\[4\].packet\[256\]$_DFF_P_/SE
   eco_route: unwired net24139 for u_park/g_entry\[2\].packet\[17\]$_DFF_P_/SE
   route_steps: stepped routing ended after 4 passes with 0 violations

Its database was not extracted or timed. ``flow/eco_route.sh`` was run
against a stand-in for ``openroad`` that prints the DRT-1231 line: it retried
with the reported pin listed and passed, and it stopped with an error after a
failure that named no pin. The ECO stage itself, with ``flow/eco_route.sh``, has not run
yet, and neither have the final stage and sign-off.
