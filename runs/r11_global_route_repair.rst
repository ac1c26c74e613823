.. ==========================================================================
.. r11_global_route_repair.rst
.. Repair after global route, and the stalled incremental route
.. ==========================================================================

==============================================
Run r11: Repair after Global Route in the Flow
==============================================

Run r11 took the clock-tree database of run r10 through `make route final`
at commit 02f9c79, NUM_CORES 4. The only change from r10 is that timing
repair after global route works on the worst 5% of the violating
endpoints, since in r10 it had spent over 470 passes on one clock-gate
enable while working through all 503.

Global route repeated r10 exactly (no overflow, 725,569 um, 12 extra
iterations). Pin access took 835 s and the route 383 s. With global-route
parasitics the setup slack fell from +0.2 ps after the tree to -83.3 ps,
and the repair printed the following lines.

.. code-block:: text

   [INFO RSZ-0094] Found 503 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 25 out of 503 (5.00%) violating endpoints...
       final |  0 | 132 | 7 | 2 | 7 | +0.0% | -12.583 | -5631.6 | -44.0 | 7 | u_read_xbar.g_return\[3\].u_clock_gate.u_icg/ENA
   [INFO RSZ-0046] Found 2717 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 663 hold buffers.
   Took 2341 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 5 -verbose

The seven setup misses left are clock-gate enables. Each enable is ORed
with the synchronized core reset, which also resets about 11,000 flops.
Behind that net's buffer tree (fanouts of 20 to 30 and up to 220 ps of
slew with global-route wires) the enables arrive about 450 ps after the
reset register's clock, and the gates are clocked about 180 ps ahead of
the flops that they feed. The worst path before repair is given below
(global-route parasitics, slow corner).

.. code-block:: text

   499.28 ^ u_core_reset_sync.stage_second$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
   618.08 v _55900_/Y (OA21x2_ASAP7_75t_SL)
   830.35 ^ place11412/Y (BUFx5_ASAP7_75t_L)       fanout 30
   966.96 ^ place11411/Y (BUFx2_ASAP7_75t_SL)      fanout 21
  1052.98 ^ place11409/Y (BUFx3_ASAP7_75t_L)       fanout 23
  1156.63 v g_lane[2].u_lane.u_unpack.u_slot_one_gate.u_icg/ENA
  1073.33   data required time
   -83.30   slack (VIOLATED)

The hold misses that the repair met are mostly scan inputs between flops
under different clock gates, and the read-data capture registers. Part of
them comes from the clock-leaf repair ahead of global route, whose 52
buffers moved some leaves by 15 to 25 ps after hold had been repaired.

The run then stalled. The incremental global route after the repair's
detailed placement, which had moved cells by up to 18.8 um (3% more
wire length), ran single-threaded in FastRoute's maze router for over an
hour without a report line. The run was stopped, so it reached no
detailed route. The next run, r12, routes without the repair after global
route and leaves the repair to an ECO on the routed database, where only
new and resized cells move.
