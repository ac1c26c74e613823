.. ==========================================================================
.. integration.rst
.. Ketou-FBC integration notes for the media subsystem
.. ==========================================================================

===========================
Ketou-FBC Integration Notes
===========================

Ketou-FBC is a hardened ASAP7 block of the media subsystem that converts
reference frames from the video engine's lossless tile format into the
display path's fixed 2:1 code. It runs at 1.125 GHz in a 4.5:1 east-west
strip between the video engine (north) and the display subsystem (south),
reads tiles over an AXI4 read master, writes the coded frame over an AXI4
write master and is set up over an AXI4-Lite slave. Ports, registers and
access rules are in the document "Ketou-FBC Interface Specification", and
the outline, pins and power grid are derived in "Ketou-FBC Physical Plan".

Measured figures in these notes come from run r19 at commit ``b9619fa``,
the final database of the ECO stage and its ``make signoff`` run. A few
figures in Sections 10, 11.1 and 11.2 were not read again in run r19.
They are still those of run r13 at commit ``7eec8d7`` and are marked as
run r13's where they appear. The generated tables (Sections 8 and 9)
name their generator and are written again on every run. Figures that
rest on the typical-only SRAM views are marked *(estimate)*. The block is
not signed off. The sign-off run of run r19 ends in SIGNOFF FAIL on hold
at FF and core_clk port skew at SS, with the slew check still open. These
items are listed in the README.

1 Outline and Neighbours
========================

The outline was fixed at RTL freeze and does not change with the
implementation. Its figures are given in the following table.

==================== ====================================================
Quantity             Value
==================== ====================================================
Die                  422.820 x 93.960 um (39,728 um2), origin at (0, 0)
Core                 420.660 x 91.800 um at (1.080, 1.080) um
Signal layers        M1 to M7
Power layers         M8 and M9, supply pins on M9
Macros               16, in one east-west row across the middle
==================== ====================================================

The block's edges face the neighbours given in the following table.

====== ===================== ===============================================
Edge   Neighbour             Ports
====== ===================== ===============================================
North  video engine          ``rd_`` (AXI4 read), ``desc_``, core_clk
South  display subsystem     ``wr_`` (AXI4 write)
West   none named            ``csr_`` (AXI4-Lite), irq, cfg_clk, resets,
                             scan_in, scan_en, test_mode
East   none named            scan_out
====== ===================== ===============================================

The LEF blocks every layer from M1 to M9 over the whole die, so the parent
routes no signal across the block. Signal pins are on M5 on the north and
south edges and on M4 on the west and east edges.

2 Clocks
========

The block has two clock inputs, given in the following table.

========= =========== ======= ============================================
Clock     Period      Edge    Requirement at the block's ports
========= =========== ======= ============================================
core_clk  888.889 ps  north   none beyond its period
cfg_clk   1777.778 ps west    core_clk divided by 2 outside the block; each
                              rising edge 0 to 80 ps after the matching
                              core_clk rising edge
========= =========== ======= ============================================

The two clocks are timed as related clocks, with no synchronizer between
them, and the block's own timing closes the crossings over the 0 to 80 ps
window. A cfg_clk that arrives outside the window breaks setup or hold on
the crossings. Neither this block's sign-off nor the parent's timing with
the block's Liberty model shows that, because the model leaves the window
out (Section 10). The parent must therefore time its divider and the
cfg_clk route to the block against the window itself.

In scan shift both clocks run at 10 ns, and cfg_clk keeps the same window
after core_clk.

3 Resets
========

core_rst_n resets the core_clk domain and cfg_rst_n the cfg_clk domain.
Both are active low and may be asserted at any time, independently of the
clocks. Each is released inside the block on its own clock. The release
latency and the outcome of each reset alone are given in Section 5.2 of
the block specification, and the parent must take them from there.

The parent must reset the interconnect ports on ``rd_``, ``wr_`` and
``desc_`` together with core_rst_n, and the port on ``csr_`` together with
cfg_rst_n, because a transfer in flight on a port whose domain is reset is
abandoned. No port accepts a transfer while its domain is in reset.

The wire from each reset port to the block's synchronizer is bounded to one
core_clk period (888.889 ps), and no hold check applies to it. In scan
shift (test_mode 1) the synchronizers are bypassed, so both resets must be
held high while a chain shifts.

4 Ports and Budgets
===================

Port budgets count from the mean clock arrival at the block's registers.
The block is timed with a BUFx2_ASAP7_75t_L driving every input and a
5 fF load on every output, and the parent must not exceed either. The
budgets of the functional mode are given in the following table, as the
external delay on the parent's side (maximum, minimum).

============================== =========== ========= ============ ============
Ports                          Edge        Clock     Input (ps)   Output (ps)
============================== =========== ========= ============ ============
``rd_`` (AXI4 read master)     north       core_clk  355, 0       355, 0
``desc_`` (descriptor)         north       core_clk  445, 0       445, 0
``wr_`` (AXI4 write master)    south       core_clk  400, 0       400, 0
``csr_`` (AXI4-Lite slave)     west        cfg_clk   890, 0       890, 0
irq                            west        cfg_clk                890, 0
scan_in[15:1], scan_out[15:1]  west, east  core_clk  266.7, 0     266.7, 0
scan_in[0], scan_out[0]        west, east  cfg_clk   533.3, 0     533.3, 0
scan_en, test_mode             west        none      held at 0
============================== =========== ========= ============ ============

In scan shift every port except scan_en, test_mode and the resets has a
budget of 3,000 ps, maximum, and 0 ps, minimum, against its own clock, and
scan_en and test_mode are held at 1. The resets are bounded to the 10 ns
shift period in that mode.

Both AXI4 masters use a single ID, and the interconnect sets the fields
that the block does not drive (cache, protection, QoS, lock and ID). The
interconnect must also meet the following conditions.

* The read port should accept at least 26 outstanding reads. With fewer, or
  with a read latency above 180 core_clk cycles, the block slows as given
  in Section 4.2 of the block specification, and its output stays correct.
* The write port must accept up to 32 bursts waiting for their responses.

5 Power
=======

5.1 Supply pins and feed points
-------------------------------

The supply pins are the block's M9 straps, 39 for VDD and 39 for VSS. Each
strap is 1.6 um wide and runs the full height of the die, and the straps
of one net repeat every 10.8 um. M8 under them carries power only.

The block's drop figure assumes that the parent feeds the straps from its
bumps as given in the following table. Feeding every M9 strap instead
shows too little drop, so the parent must check its own grid against this
array.

================= =============================================================
Item              Value
================= =============================================================
Bump rows         y = 20.9 um and y = 70.9 um
VDD bumps         x = 25 + 50k um, 16 in all
VSS bumps         x = 50 + 50k um, 16 in all
Pad               16 um square, feeding the M9 straps of its net under it
Feed points       26 on VDD and 26 on VSS, one for each strap under a pad
================= =============================================================

5.2 Static drop
---------------

The specification allows a static drop of 3% per rail (21 mV at 0.70 V).
Because the parent's drop up to the bumps adds to the block's, the block
plans for 2% (14 mV) and leaves 1% (7 mV) to the parent. The sign-off run
of run r19 measured the drop at the typical corner with the feed points
above, as given in the following table.

====== ============= ============ ===========================
Rail   Worst (mV)    Worst (%)    Against the block's 14 mV
====== ============= ============ ===========================
VDD    13.3          1.90         within by 0.7 mV
VSS    15.5          2.22         over by 1.5 mV
====== ============= ============ ===========================

VDD is within the block's share. VSS is within the 3% that the sign-off
check applies, but 1.5 mV above the block's share, so the VSS drop stays
an open item. Both figures rest on the sign-off power of Section 5.3,
whose SRAM part comes from the specification's figures and the SRAMs'
typical-only views *(estimate)*.

5.3 Power on the workload
-------------------------

Sign-off computes power at the typical corner with the activity of the
testbench's sustained workload. The figures of run r19 are given in the
following table.

=============================== ============ ===========================
Part                            Power (mW)   Basis
=============================== ============ ===========================
Clock network                   9.2          workload activity
Sequential cells                8.9          workload activity
Combinational cells             5.1          workload activity
Macros, specification figures   23.2         1.5, 2.0 and 0.6 mW each
Macros, Liberty views           2.5          leakage and pin power
Total as signed off             48.9         sign-off power figure
=============================== ============ ===========================

In run r19 the macros' Liberty views add only their leakage (2.1 mW) and
0.5 mW of pin and output-net power, with no clock-pin energy, and sign-off
adds the specification's macro power to that. More than half of the
total rests on the specification's macro figures and the typical-only
SRAM views *(estimate)*.

6 Test
======

Scan has 16 chains, all flops but the reset synchronizers being scan
flops. The chains of run r19 are given in the following table. In that
run the scan shift simulation passed through all 16 chains in 821 shift
cycles.

========== ========= ========== ==========================================
Chain      Clock     Flops      Notes
========== ========= ========== ==========================================
0          cfg_clk   398        every register of the AXI4-Lite slave
1 to 15    core_clk  756 or 757 stitched by location from west to east
========== ========= ========== ==========================================

Chain n runs from scan_in[n] on the west edge to scan_out[n] on the east
edge. The kit's scan flop has only an inverted output, so a chain inverts
at every flop. In shift, scan_en and test_mode are 1, both clocks run at
10 ns, test_mode holds the clock gates open and bypasses the reset
synchronizers, and both resets are held high. In the functional mode
scan_en and test_mode must be tied to 0.

7 Bank Read Path
================

The encoder reads two of the twelve line banks per block, and every bank
returns its data to the encoder's input register exactly 5 core_clk cycles
after the encoder's read-address register. The encoder's block sequencing
depends on that latency, so it must not change at hand-off. The stages are
given in Section 2.4 of the block specification. The block's own check
traces them on the final netlist, and in run r19 it found 2 + 3 = 5
register stages for every bank with one structure for all twelve. The
length tables and the two 64x256 buffers are read by the tile fetch, the
lanes and the packer. They are not on this pipeline and not in the table.

8 Bank Table
============

``make bank-table`` writes the table from the final database with its
extracted parasitics and the functional constraints, one corner to an
OpenROAD session, with propagated clocks. The placement is the SRAM
macro's lower-left corner and orientation. The address length is the
routed wire along the worst setup paths of stages 0 to 1 and 1 to 2, and
the return length that of stages 2 to 3, 3 to 4 and 4 to 5, from the SRAM
to the encoder's input register. A net with one load counts its routed
length and any other hop the Manhattan distance between its pins. The
distance is the Manhattan distance from the middle of the macro's signal
pins to the centroid of the encoder's cells. Lengths are in um.

Stages 1 to 2 and 2 to 3 end or start at the SRAM, whose views are typical
only with a 10% derate, so their slacks are estimates. The table of run
r19 (the ECO database) is the following.

.. Generated by make bank-table (flow/checks/bank_table.tcl) from 6_final.odb of run r19 at commit b9619fa.

========== ============================ ======== ======= ====== ======= ======= ========
Bank       Instance                       x (um)  y (um) Orient Address  Return Distance
========== ============================ ======== ======= ====== ======= ======= ========
u_bank_c0  u_bank_c0.u_sram.u_ram        102.152  16.224 MY       148.4   383.2    199.1
u_bank_c1  u_bank_c1.u_sram.u_ram        128.880  16.224 R0       142.7   483.5    189.1
u_bank_c2  u_bank_c2.u_sram.u_ram        277.208  16.224 MY        76.9    27.8     24.0
u_bank_c3  u_bank_c3.u_sram.u_ram        303.936  16.224 R0        89.1    62.9     33.8
u_bank_y0  u_bank_y0.u_sram.u_ram         14.888  16.224 MY       201.4   329.2    286.4
u_bank_y1  u_bank_y1.u_sram.u_ram         41.616  16.224 R0       171.2   390.2    276.3
u_bank_y2  u_bank_y2.u_sram.u_ram         58.520  16.224 MY       200.0   313.0    242.7
u_bank_y3  u_bank_y3.u_sram.u_ram         85.248  16.224 R0       193.3   335.7    232.7
u_bank_y4  u_bank_y4.u_sram.u_ram        320.840  16.224 MY       131.3    82.9     67.4
u_bank_y5  u_bank_y5.u_sram.u_ram        347.568  16.224 R0       121.1   163.5     77.5
u_bank_y6  u_bank_y6.u_sram.u_ram        364.520  16.224 MY       139.3   129.1    111.1
u_bank_y7  u_bank_y7.u_sram.u_ram        391.200  16.224 R0       162.3   121.8    121.1
========== ============================ ======== ======= ====== ======= ======= ========

Slow corner, setup / hold slack in ps

========== ============= ============= ============= ============= =============
Bank              0 to 1  1 to 2 (est)  2 to 3 (est)        3 to 4        4 to 5
========== ============= ============= ============= ============= =============
u_bank_c0  454.3 / 127.5 526.0 / 151.0  711.9 / 28.2  476.3 / 37.4  414.9 / 49.1
u_bank_c1  448.4 / 125.2 518.7 / 156.2  708.8 / 32.0  472.7 / 46.6  382.9 / 51.2
u_bank_c2  387.4 / 113.9 512.1 / 128.2  697.1 / 46.3  669.0 / 33.2  647.3 / 70.4
u_bank_c3  401.0 / 103.1 538.8 / 130.9  694.7 / 50.7  690.0 / 30.0  630.0 / 73.6
u_bank_y0  315.7 / 187.0 567.7 / 103.9  678.0 / 66.1  696.5 / 34.3 327.7 / 218.9
u_bank_y1  314.7 / 168.3 514.9 / 127.7  695.4 / 40.8  687.0 / 35.9 332.7 / 212.4
u_bank_y2  374.9 / 175.9 549.2 / 127.3  698.3 / 48.3  711.8 / 27.3 352.0 / 187.8
u_bank_y3  399.7 / 149.9 473.2 / 133.0  706.4 / 26.8  662.1 / 25.9 363.5 / 193.2
u_bank_y4  370.2 / 141.0 485.3 / 139.8  712.9 / 24.7  686.7 / 29.1 566.7 / 109.0
u_bank_y5  356.2 / 162.0 530.7 / 134.1  708.8 / 30.9  643.9 / 33.4  568.0 / 85.0
u_bank_y6  359.6 / 151.2 529.6 / 124.4  688.2 / 50.8  681.9 / 23.7 583.5 / 114.1
u_bank_y7  331.2 / 170.4 530.4 / 137.2  709.6 / 27.1  688.1 / 30.8 578.3 / 108.4
========== ============= ============= ============= ============= =============

Typical corner, setup / hold slack in ps

========== ============= ============= ============= ============= =============
Bank              0 to 1  1 to 2 (est)  2 to 3 (est)        3 to 4        4 to 5
========== ============= ============= ============= ============= =============
u_bank_c0   567.5 / 79.8  600.5 / 97.8  693.2 / 64.8  564.9 / 21.8  534.7 / 32.7
u_bank_c1   561.9 / 74.5  595.3 / 99.9  690.7 / 67.9  578.5 / 28.1  504.6 / 33.8
u_bank_c2   526.9 / 79.1  597.4 / 76.8  678.4 / 81.0  732.9 / 13.9  712.9 / 44.4
u_bank_c3   530.3 / 80.4  616.1 / 77.9  675.4 / 87.8  749.4 / 15.6  699.4 / 48.1
u_bank_y0  480.1 / 129.4  634.0 / 59.7  664.6 / 96.4  748.0 / 22.1 457.9 / 160.1
u_bank_y1  481.3 / 115.4  597.3 / 77.4  677.3 / 76.3  741.8 / 22.6 460.3 / 155.1
u_bank_y2  507.3 / 125.5  620.6 / 77.6  680.0 / 83.7  762.3 / 16.7 496.1 / 135.2
u_bank_y3  529.7 / 102.1  569.1 / 80.7  686.5 / 63.7  718.2 / 17.7 496.1 / 138.6
u_bank_y4  500.4 / 108.1  578.1 / 83.6  688.3 / 67.1  744.9 / 17.3  660.5 / 70.0
u_bank_y5  495.6 / 120.6  611.2 / 78.8  684.5 / 73.7  713.1 / 18.7  661.4 / 53.4
u_bank_y6  484.2 / 113.3  611.9 / 69.9  667.1 / 87.2   740.4 / 9.3  670.1 / 74.4
u_bank_y7  470.0 / 129.0  609.6 / 80.2  684.3 / 70.0  743.6 / 14.0  665.0 / 70.6
========== ============= ============= ============= ============= =============

Fast corner, setup / hold slack in ps

========== ============= ============= ============= ============= =============
Bank              0 to 1  1 to 2 (est)  2 to 3 (est)        3 to 4        4 to 5
========== ============= ============= ============= ============= =============
u_bank_c0   624.0 / 48.8  642.3 / 67.4  684.1 / 82.0  620.6 / 13.0  591.7 / 17.0
u_bank_c1   620.2 / 43.2  638.2 / 67.6  681.4 / 84.2  630.4 / 16.4  569.7 / 20.3
u_bank_c2   597.8 / 55.3  646.9 / 47.0  669.1 / 98.8   769.0 / 2.1  748.4 / 26.9
u_bank_c3   598.3 / 56.2  658.9 / 47.8 665.7 / 103.9  782.3 / -1.5  737.6 / 30.4
u_bank_y0   567.5 / 88.3  671.1 / 34.2 658.6 / 109.1  776.6 / 11.3 524.4 / 120.6
u_bank_y1   567.7 / 80.7  642.9 / 49.0  668.8 / 92.9  772.0 / 11.8 531.4 / 120.3
u_bank_y2   579.1 / 90.3  660.5 / 49.2  671.7 / 99.0   788.8 / 6.6  566.0 / 98.6
u_bank_y3   596.3 / 65.8  623.4 / 51.7  675.3 / 83.0   749.2 / 9.1 568.6 / 103.6
u_bank_y4   571.9 / 80.5  629.4 / 52.7  676.2 / 87.8   774.9 / 6.1  713.8 / 45.7
u_bank_y5   568.1 / 87.8  656.1 / 48.3  673.2 / 93.0   751.8 / 5.6  714.2 / 34.2
u_bank_y6   550.8 / 86.3  657.7 / 39.6 657.8 / 105.5  772.9 / -2.4  717.0 / 46.8
u_bank_y7   544.9 / 93.9  653.2 / 49.2  671.0 / 90.8   773.9 / 2.4  711.4 / 45.9
========== ============= ============= ============= ============= =============

In run r19 every stage meets setup at every corner, with 314.7 ps left at
least (u_bank_y1, stage 0 to 1, at SS). Stage 3 to 4, from the read-data
register to the read crossbar's return register, misses hold at FF by
2.4 ps on u_bank_y6 and by 1.5 ps on u_bank_c3. These are the two hold
misses that stay open, and every other stage meets hold.

u_bank_y0 is the farthest bank at 286.4 um in runs r17 and r19 (276.3 um
in run r13), more than the 210 um that the physical plan expected. The
distances of the outermost banks place the encoder's centroid at about
x = 281 um, about 70 um east of the core centre, so the western banks
carry the longer wires. Their setup slack still leaves more than 300 ps
on every stage.

9 Pin Order
===========

``make views`` writes the pin order from the final database, one line a
port in ``ketou_fbc_pin_order.txt`` and by bus in the table below. North
and south pins run west to east and west and east pins south to north,
so the order numbers count along each edge in that direction. A bus is one
row with its first and last bit, the positions of their centres and the
pitch. The pin centres lie at y = 93.864 um on the north edge, y = 0.096 um
on the south edge, x = 0.096 um on the west edge and x = 422.724 um on the east
edge. The pin order of run r19 is the following.

.. Generated by flow/views/layout_views.tcl (make views) from 6_final.odb of run r19 at commit b9619fa.

====== ===== ============================ =========== ===================== =======
Edge   Layer Port                         Order       Position (um)         Pitch
====== ===== ============================ =========== ===================== =======
north  M5    rd_araddr[0:39]              1 to 40     x 167.820 to 171.564  0.096
north  M5    rd_arburst[0:1]              41 to 42    x 171.660 to 171.756  0.096
north  M5    rd_arlen[0:7]                43 to 50    x 171.852 to 172.524  0.096
north  M5    rd_arready                   51          x 172.620
north  M5    rd_arsize[0:2]               52 to 54    x 172.716 to 172.908  0.096
north  M5    rd_arvalid                   55          x 173.004
north  M5    rd_rlast                     56          x 173.100
north  M5    rd_rready                    57          x 173.196
north  M5    rd_rresp[0:1]                58 to 59    x 173.292 to 173.388  0.096
north  M5    rd_rvalid                    60          x 173.484
north  M5    rd_rdata[0:255]              61 to 316   x 174.492 to 198.972  0.096
north  M5    core_clk                     317         x 211.404
north  M5    desc_data[0:63]              318 to 381  x 212.412 to 218.460  0.096
north  M5    desc_ready                   382         x 218.556
north  M5    desc_valid                   383         x 218.652
south  M5    wr_awaddr[0:39]              1 to 40     x 213.804 to 217.548  0.096
south  M5    wr_awburst[0:1]              41 to 42    x 217.644 to 217.740  0.096
south  M5    wr_awlen[0:7]                43 to 50    x 217.836 to 218.508  0.096
south  M5    wr_awready                   51          x 218.604
south  M5    wr_awsize[0:2]               52 to 54    x 218.700 to 218.892  0.096
south  M5    wr_awvalid                   55          x 218.988
south  M5    wr_bready                    56          x 219.084
south  M5    wr_bresp[0:1]                57 to 58    x 219.180 to 219.276  0.096
south  M5    wr_bvalid                    59          x 219.372
south  M5    wr_wlast                     60          x 219.468
south  M5    wr_wready                    61          x 219.564
south  M5    wr_wstrb[0:31]               62 to 93    x 219.660 to 222.636  0.096
south  M5    wr_wvalid                    94          x 222.732
south  M5    wr_wdata[0:255]              95 to 350   x 223.740 to 248.220  0.096
west   M4    scan_in[15:0]                1 to 16     y 71.916 to 73.356    0.096
west   M4    scan_en                      17          y 73.452
west   M4    test_mode                    18          y 73.548
west   M4    core_rst_n                   19          y 73.644
west   M4    irq                          20          y 73.740
west   M4    csr_wvalid                   21          y 73.836
west   M4    csr_wstrb[3:0]               22 to 25    y 73.932 to 74.220    0.096
west   M4    csr_wready                   26          y 74.316
west   M4    csr_wdata[31:0]              27 to 58    y 74.412 to 77.388    0.096
west   M4    csr_rvalid                   59          y 77.484
west   M4    csr_rresp[1:0]               60 to 61    y 77.580 to 77.676    0.096
west   M4    csr_rready                   62          y 77.772
west   M4    csr_rdata[31:0]              63 to 94    y 77.868 to 80.844    0.096
west   M4    csr_bvalid                   95          y 80.940
west   M4    csr_bresp[1:0]               96 to 97    y 81.036 to 81.132    0.096
west   M4    csr_bready                   98          y 81.228
west   M4    csr_awvalid                  99          y 81.324
west   M4    csr_awready                  100         y 81.420
west   M4    csr_awaddr[11:0]             101 to 112  y 81.516 to 82.572    0.096
west   M4    csr_arvalid                  113         y 82.668
west   M4    csr_arready                  114         y 82.764
west   M4    csr_araddr[11:0]             115 to 126  y 82.860 to 83.916    0.096
west   M4    cfg_rst_n                    127         y 84.012
west   M4    cfg_clk                      128         y 84.108
east   M4    scan_out[0:15]               1 to 16     y 46.236 to 47.676    0.096
====== ===== ============================ =========== ===================== =======

10 Views
========

``make views`` writes the views from the final database into
``build/ketou_fbc/views``. They are build outputs and are never committed.
The views are given in the following table.

================================ ============================================
File                             Content
================================ ============================================
ketou_fbc.gds                    layout, as the flow's final stage wrote it
ketou_fbc.v                      final netlist, without taps, fill and decap
ketou_fbc.lef                    abstract: outline, signal pins on their
                                 layers, VDD and VSS on M9 (with the M8
                                 straps under them), obstructions on M1 to M9
ketou_fbc_slow.lib               timing model, SS, 0.63 V, 100 C
ketou_fbc_typical.lib            timing model, TT, 0.70 V, 25 C
ketou_fbc_fast.lib               timing model, FF, 0.77 V, 0 C
ketou_fbc_CORNER.spef            extracted parasitics of each corner
ketou_fbc_func.sdc               functional constraints
ketou_fbc_shift.sdc              scan shift constraints
ketou_fbc_pin_order.txt          pin order, one line a port
================================ ============================================

Each timing model is written by ``write_timing_model`` in an OpenROAD
session of its own, with only that corner's libraries loaded, from the
extracted parasitics and the functional constraints. The constraints are
read without ``set_driving_cell``, the cfg_clk source latency and the clock
uncertainty, which belong to the parent. OpenSTA sets the derates aside
while it writes a model, so the model is nominal. It carries neither the
5% OCV nor the 10% derate of the typical-only SRAM views, and every arc
through an SRAM rests on those views *(estimate)*. Setup and hold arcs are
single values, taken with an ideal edge at the port, and clock-to-output
arcs are tables against the output load. The parent must time the model
with propagated clocks, because with ideal clocks every input check moves
by the model's shortest clock tree path. That path was 275 ps at SS in
run r13 and was not read again in run r19.

The kit has one extraction rule set, so the three SPEF files hold one
extraction. The SDC files are written with every reference pin of the port
budgets resolved, and they need none of the project's Tcl.

11 View Checks
==============

``make views`` ends with ``make view-checks``, which fails if either check
fails or cannot run.

11.1 LEF against the final DEF
------------------------------

``flow/views/lef_check.tcl`` reads the LEF and the DEF that the flow wrote
beside the final database. It requires the LEF's size to equal the die,
every port of either file to be in the other with the same direction and
use, each signal pin on the same edge and layers with the same shapes to
the database unit, VDD and VSS to have M9 shapes, and an obstruction over
the whole die on M1 to M7. On run r19 it reads the following.

.. code-block:: text

   lef_check: pass, 422.820 x 93.960 um, 877 signal pins and 2 supply pins as in 6_final.def

On a copy of run r13's LEF with rd_rdata[5] moved one pitch east it fails
as follows. This case was not repeated in run r19.

.. code-block:: text

   FAIL rd_rdata[5]: shapes differ, first at (175.152, 93.768) in the LEF and (174.960, 93.768) in the DEF
   lef_check: 1 failure(s)

11.2 Timing model against the block's own timing
------------------------------------------------

``flow/views/model_reference.tcl`` times the final database with its SPEF
and the functional constraints in OpenSTA, one corner a session, with
propagated clocks and without the cfg_clk source latency and the clock
uncertainty, which the model also leaves out. For each sampled arc it
records the worst slack with the derates of sign-off and without them, and
the port's arrival time or required time. ``flow/views/model_check.tcl``
then links one instance of the model in OpenSTA, drives its inputs with
BUFx2_ASAP7_75t_L, loads its outputs with 5 fF, applies those arrival and
required times and compares the model's slack with the block's slack
without derates. The sample holds a read-data setup and hold
(rd_rdata[0], rd_rdata[255]), a write-address clock-to-output
(wr_awaddr[12]) and two arcs of the register port (csr_rdata[0], csr_wdata[0]).

The tolerance is 15 ps at every corner and is derived from the two ways in
which a correct model differs from the block.

* Input arcs. The model's setup and hold values are taken with an ideal
  edge at the port, while the block's port is driven by the
  BUFx2_ASAP7_75t_L with a slew of about 13 to 20 ps at SS. The first
  cell's delay moves by about a third of its input slew, which gives up to
  about 7 ps.
* Output arcs. A clock-to-output table is the delay at the load that the
  model was written at plus the output driver's lumped load table, while
  the block's own delay calculation sees the routed port wire. The error
  grows with the driver's input slew. The output buffer of wr_awaddr[12] is
  driven through a 100 ps slew at SS, and 20% of its 63 ps delay is
  12.6 ps.

The larger term, rounded up, gives 15 ps (1.7% of the core_clk period).
The slews and the delay in these two items were read on run r13's
database and not again in run r19. The results of run r19 are given in
the following table in ps: the block's slack without derates (Block), the
model's slack (Model) and their difference, with the block's derated
slack of sign-off (Derated) beside them.

======== ====== ============== ========= ========= ========= ==========
Corner   Check  Port             Derated     Block     Model Difference
======== ====== ============== ========= ========= ========= ==========
slow     setup  rd_rdata[0]        219.9     273.5     271.1       -2.4
slow     hold   rd_rdata[0]        127.9     181.7     189.7        8.0
slow     setup  rd_rdata[255]      264.7     316.2     309.3       -6.8
slow     output wr_awaddr[12]      285.9     295.5     295.0       -0.6
slow     output csr_rdata[0]       648.5     659.9     657.6       -2.3
slow     setup  csr_wdata[0]       269.6     333.6     325.5       -8.1
typical  setup  rd_rdata[0]        319.1     359.1     357.9       -1.2
typical  hold   rd_rdata[0]         77.3     117.5     121.2        3.7
typical  setup  rd_rdata[255]      350.4     388.7     385.6       -3.1
typical  output wr_awaddr[12]      353.5     360.0     358.2       -1.8
typical  output csr_rdata[0]       723.5     731.4     728.7       -2.7
typical  setup  csr_wdata[0]       427.0     474.6     470.6       -3.9
fast     setup  rd_rdata[0]        374.2     406.7     406.2       -0.5
fast     hold   rd_rdata[0]         48.0      80.7      82.7        2.0
fast     setup  rd_rdata[255]      395.0     425.9     424.5       -1.3
fast     output wr_awaddr[12]      389.5     394.2     392.1       -2.1
fast     output csr_rdata[0]       765.5     771.4     768.8       -2.6
fast     setup  csr_wdata[0]       509.5     547.7     545.8       -1.9
======== ====== ============== ========= ========= ========= ==========

On run r13's database the check was seen to fail on a model written with
the driving cell left on the clock ports, which ``write_timing_model``
adds to every arc. This case was not repeated in run r19.

.. code-block:: text

   corner  check  port             derated     block     model    diff
   slow    setup  rd_rdata[0]        303.8     357.2     367.2    10.0
   slow    hold   rd_rdata[0]         56.1     109.3      99.8    -9.5
   slow    setup  rd_rdata[255]      337.0     389.0     395.9     6.9
   slow    output wr_awaddr[12]      268.3     278.8     260.2   -18.6  FAIL
   slow    output csr_rdata[0]       657.0     668.0     638.7   -29.3  FAIL
   slow    setup  csr_wdata[0]       227.8     293.3     312.7    19.4  FAIL
   model_check slow: 3 arc(s) outside 15 ps

The gap between the derated and the nominal slack in the table is the
block's own OCV, which the nominal model leaves out. In run r19 it is up
to 64.0 ps on the sampled arcs at SS. The block's sign-off times its port
paths against the budgets of Section 4 with those derates, so a parent
that holds its side of the boundary to the budgets is covered. A parent
that times across the boundary with the model alone must add that margin.

12 Open Hand-off Conditions
===========================

The following conditions lie outside the block and stay open with the
owners of the neighbouring blocks until they are confirmed.

* The display decoder must use the eight 4x1 patterns and their index order
  of Section 1.5 of the block specification. The set is this project's
  choice, because the figure that defines it in the codec thesis is missing
  from the project's copy.
* The video engine must store tiles and length tables in the layout of
  Section 1.4 of the block specification, one segment for each tile row of
  each stripe at a pitch of 4608 bytes for data and 64 bytes for lengths.
* The parent must deliver cfg_clk within the window of Section 2 and reset
  the interconnect ports as Section 3 requires.
* The parent's bumps must feed the M9 straps as in Section 5.1, and the
  parent's own drop must stay within 7 mV per rail.

The block itself is handed over when it signs off inside the frozen
outline with the bank read latency unchanged. That has not happened yet in
run r19.
