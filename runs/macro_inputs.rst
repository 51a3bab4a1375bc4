Timing at the macro inputs
==========================

Run: ``make clock-check`` and ``make clock-check-bad`` with
``CLOCK_CHECK_DB`` set to a copy of the clock-tree database of commit
1d01413 (``make flow-cts``), checked with the scripts of commit c69d93f;
``scripts/clock_check.tcl`` at FF also on the placed database of commit
fdc7de3 (``runs/scan_chains.rst``), which has no tree. Parasitics are
estimated from the placement in every run.

Cause
-----

The macro clock rule asked the earliest register that drives a macro to lead
the macro clock by at least 27 ps at FF, and the latest by at most 84 ps at
SS. Between 443 and 728 registers drive each macro, and their clocks arrive
over 50 to 180 ps, so one macro clock could not meet both ends. On the routed
frozen RTL the earliest leads at FF were -91.1 to +13.9 ps
(``runs/full_signoff.rst``), yet sign-off found no hold miss at a macro pin.
The window judged the clock offset, which is only the means, and not the
timing that the offset is there for.

Fix
---

The specification's clocking section now states the rule as timing at the
macro pins. At SS, TT and FF in ``func``, every macro input must meet setup
and hold with at least 5 ps of slack. The 5 ps is 10% of the view's 50 ps
checks, because the constraints' 10% macro derate does not reach the checks.
``scripts/clock_check.tcl`` reads the mode's constraints, so the uncertainty
and the derates are in the slack, and prints for each macro the worst setup
and hold slack over its 138 inputs with the pin. A database without a tree is
timed with ideal clocks. Insertion delay and skew are judged as before.

On the same clock tree the old window failed every macro at FF and ten at SS,
and the new rule passes every macro at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - old rule, lead of the driving registers
     - new rule, worst slack over the 1,656 inputs
   * - SS
     - up to 133.9 ps against at most 84 ps, 10 of 12 macros fail
     - setup +55.5 ps (``u_step_loop/g_dist_bank[1]``, ``addr_in[6]``),
       hold +87.9 ps, 12 of 12 pass
   * - TT
     - not judged
     - setup +359.0 ps, hold +45.6 ps, 12 of 12 pass
   * - FF
     - -52.9 to -16.2 ps at the earliest against at least 27 ps, 12 of 12
       fail
     - setup +498.4 ps, hold +19.8 ps (``u_voxel_cache/g_bank[1]``,
       ``wd_in[125]``), 12 of 12 pass

The lines of the check at FF:

.. code-block:: text

   clock_check: macro inputs at FF, arrivals nominal, slack with propagated clocks, uncertainty and derates
     u_step_loop/g_dist_bank[0].u_dist_bank/u_macro      232.6 138 of 138 498.4 ps addr_in[1]            84.7 ps wd_in[27]              5 ps least   PASS
     u_voxel_cache/g_bank[1].u_bank/u_macro              262.4 138 of 138 632.0 ps wd_in[32]             19.8 ps wd_in[125]             5 ps least   PASS
   clock_check: FF PASS, 1 items open

``make clock-check`` passed at all three corners, with insertion delay (433.6
ps at SS) and skew (94.8 ps at SS) open as before. The ``macro_clock_lead``
row leaves ``signoff/pending``.

On the placed database with ideal clocks the worst hold slack at FF was +4.0
ps (``u_voxel_cache/g_bank[4]``, ``wd_in[58]``), and three voxel banks were
under the 5 ps margin. With the row gone from ``signoff/pending`` the check
failed on exactly those three, beside the missing tree:

.. code-block:: text

   u_voxel_cache/g_bank[4].u_bank/u_macro                  - 138 of 138 666.3 ps wd_in[104]            4.0 ps wd_in[58]               5 ps least   FAIL
   clock_check: FF FAIL, 4 items failed, 2 open

Check on a bad input
--------------------

``make clock-check-bad`` put 20 ``BUFx2`` buffers ahead of the clock pin of
``u_step_loop/g_dist_bank[0].u_dist_bank/u_macro`` in a copy of the tree, as
well as ahead of one flop. The check failed at SS on the flop's skew and on
that macro's hold:

.. code-block:: text

   u_step_loop/g_dist_bank[0].u_dist_bank/u_macro      871.3 138 of 138 567.6 ps addr_in[4]            -387.2 ps wd_in[27]            5 ps least   FAIL
   clock_check: SS FAIL, 3 items failed, 0 open
   clock-check-bad: the check failed on the inputs of u_step_loop/g_dist_bank[0].u_dist_bank/u_macro
   clock-check-bad: PASS

Not run
-------

The new rule has not been measured on a routed database with extracted
parasitics. The clock tree of this record carries the 17 scan chains of the
frozen RTL, not the 20 of commit fdc7de3. Every figure at a macro pin rests
on the typical-only ``fakeram_256x128`` view and is an estimate.
