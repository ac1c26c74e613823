.. ==========================================================================
.. r12_detailed_route.rst
.. Global and detailed route without repair after global route
.. ==========================================================================

=========================================
Run r12: Detailed Route of the Full Block
=========================================

Run r12 took the clock-tree database of run r10 through global and
detailed route with SKIP_INCREMENTAL_REPAIR = 1, NUM_CORES 4, in a folder
of its own beside run r11. The setting was given in the environment for
this run and is committed in the flow settings at 3ef07f7, with no other
change to the route stage.

Global route repeated r10 and r11 exactly (no overflow, 725,569 um). Pin
access took 902 s and the route 312 s. Without repair, the global-route
report read the following (slow corner, global-route parasitics).

.. code-block:: text

   tns max -10014.27
   wns max -83.30
   cfg_clk period_min = 1798.80 fmax = 555.93

`make groute` at commit d8da380, with the setting in the flow settings,
repeated this global route exactly (the same slack, TNS, 564,604 vias and
725,569 um) in 1,272 s.

The worst path is the clock-gate enable of run r11, and 25 pins broke the
320 ps slew limit on the synchronized reset's buffer tree.

Detailed route used 11.9 GB. The violations after each pass are given in
the following table.

============ =========== ==========
Pass         Violations  Time (min)
============ =========== ==========
1            24,091      34
2            4,539       29
3            3,702       17
4            693
8            151
11           66
14           3
20 to 41     1           about 2 each
============ =========== ==========

The router kept working on one violation from the 20th pass on, and had
reached its 41st pass when the run was stopped with the session. So run r12 produced no routed database, and the
ECO, the GDS and the sign-off run are not part of it. The flow now stops
detailed route after 20 passes (commit of this record); a violation left
over is repaired by the ECO stage's own route or listed.

The router's report after its 41st pass gives the last violation, a short on M2
in the north band above the input buffer, where the bins that hold the
read-data capture registers and their hold buffers were at 98% cell
density after the tree (run r09).

.. code-block:: text

   violation type: Short
           srcs: net:net14825 net:net23387
           bbox = (176.6110, 83.6100) - (176.7290, 83.6280) on Layer M2

After the sixth pass the 314 violations were mostly end-of-line keep-out (143),
shorts (81), end-of-line spacing (35) and metal spacing (32).
