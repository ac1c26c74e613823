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

The worst path is the clock-gate enable of run r11, and 25 pins broke the
320 ps slew limit on the synchronized reset's buffer tree.

Detailed route used 11.9 GB. Its first passes gave the following counts.

============ =========== ==========
Pass         Violations  Time (min)
============ =========== ==========
0            24,091      34
1            4,539       29
2            3,702       17
============ =========== ==========
