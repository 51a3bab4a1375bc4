Floorplan check on a bad copy
=============================

Run: ``scripts/check_floorplan.tcl`` on a copy of the first real
``3_place.odb`` in ``build/flow_check_bad/``, in which the first distance bank
was turned from MY to R0 and left PLACED instead of FIRM, then on a missing
database and on a settings file with a broken line.

Bad copy
--------

The check failed, exit status 1, on exactly the planted faults and on the scan
chains that fail on the original too:

.. code-block:: text

   check_floorplan: macros
     FAIL  u_step_loop/g_dist_bank\[0\].u_dist_bank/u_macro is inside the core, flush with its north edge and fixed (PLACED)
     FAIL  pair 0 is MY then R0 (R0 R0)
     FAIL  pair 0 channel -7.74 um lies in 8 to 10 um
   check_floorplan: keep-outs
     FAIL  no cell within the halos (1939 found, e.g. u_step_loop/g_dist_bank\[1\].u_dist_bank/place21432)
     FAIL  no row within the halos (316 found)
   check_floorplan: 82 checks, 21 failed
   check_floorplan: FAIL

Cannot run
----------

Both stopped with exit status 1:

.. code-block:: text

   check_floorplan: cannot run: no database build/flow_check_bad/missing.odb
   check_floorplan: cannot run: build/flow_check_bad/config.mk:38 is not an assignment: MAX_ROUTING_LAYER M7

The checks of macro overlap, the manufacturing grid and the supply pins were
added after this run.
