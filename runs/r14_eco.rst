.. ==========================================================================
.. r14_eco.rst
.. Timing repair on the routed database
.. ==========================================================================

====================================
Run r14: ECO on the Routed Database
====================================

Run r14 is `make eco` at commit 3f55dac on the routed database of run r13
(NUM_CORES 4), the first run of the ECO stage (flow/eco/eco.tcl) on a
routed database. It ran beside the final stages and the sign-off run of
run r13.

Repair
======

With parasitics extracted from the routed database (one set of RC rules
for all corners), the stage read the same worst slack as the sign-off run
of run r13, so the two agree on the routed block.

.. code-block:: text

   Before the ECO
   worst slack max -118.3
   worst slack min -60.7
   tns max -17893.3

The repair printed the following lines (setup margin 5 ps, hold margin
5 ps). Its WNS column counts the margin.

.. code-block:: text

   [INFO RSZ-0038] Inserted 46 buffers in 44 nets.                  (repair_design: 44 slew, 8 capacitance)
   [INFO RSZ-0094] Found 632 endpoints with setup violations.
       final |  0 | 629 | 1 | 5 | 0 | +0.0% | -12.085 | -5521.9 | -48.2 | 24 | u_read_xbar.g_return\[3\].u_clock_gate.u_icg/ENA
   [INFO RSZ-0051] Resized 629 instances: 41 up, 0 up match, 0 down, 588 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0046] Found 2003 endpoints with hold violations.
       final |  0 | 2505 | 0 | +1.2% | 5.002 | 0.000 | g_lane[1].u_lane.u_unpack.slot_zero[33]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 2505 hold buffers.

So setup came from -118.3 to about -7 ps (24 endpoints under the margin,
clock-gate enables behind the synchronized core reset), and hold was
repaired at every endpoint, by the resizer's own estimate. Extraction,
repair and legalization took about 10 minutes together. EST-0027 says that the nets that the repair made have
wire-load parasitics, not estimated ones, so these figures are estimates
until the database is extracted again.

Legalization moved only new and resized cells (4,230 cells, 0.2 um on
average, 24.1 um at most) and the wire length estimate grew by 4%
(535,303 to 554,412 um). 8,261 nets lost their wires to be routed again.

Incremental global route
========================

`global_route -end_incremental` then ran for about 35 minutes on one
thread, inside FastRoute's maze router (a stack sample showed
grt::FastRouteCore::mazeRouteMSMD under updateDirtyRoutes), with no report
line; it is the step that had stalled run r11. It ended this time.

Detailed route
==============

The ECO's detailed route ran pin access again (several minutes) and
started its first pass over the whole die. Halfway through that pass it
reported the following.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
       Completing 30% with 687105 violations.
       Completing 50% with 687105 violations.
       Completing 60% with 1109117 violations.

Against the 24,091 violations of the first pass of a full route (run r13),
687,105 violations for 8,261 rerouted nets say that the router does not
take the wires that the ECO left in place as finished routes. The log
also holds 2,122 warnings 'marker bloat 4x width but could not find two
grids to add marker cost' on markers about 20 nm wide on M2 and M3 (the
first ones at x 49.6, y 91.1 um, near the north edge). Neither the
router's log nor this run alone tells why so many violations arise (see
the probe below). The run was stopped at 60% of its first pass, since it was not
converging, so run r14 gave no database, and the sign-off run stands on
run r13, routed without the ECO.

A probe then ran the same detailed route on run r13's routed database
with no change at all (build-folder script, not part of the flow). It
reported 0 violations at 20% of its first pass and 1 at 30% and 40%, and
was stopped there. So the router does keep finished wires, and the
violations of run r14 come from the ECO's own changes. The likely cause,
not yet shown, is that the 2,505 hold buffers and the moved and resized
cells sit under wires of nets that kept them, since the ECO destroys only
the wires of nets connected to changed cells.

Next
====

- Destroy also the wires of nets that cross the footprint of a new,
  moved or resized cell, or every wire with the guides kept, and compare
  the violations of the first pass with the probe's.
- The flow leaves the ECO stage out unless ECO=1 is given, so that
  `make signoff` from a clean checkout gives the database of run r13.
- Keep a database after the repair and legalization (before the global
  route), so that the route can be tried again without the repair.
