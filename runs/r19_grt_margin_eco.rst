.. ==========================================================================
.. r19_grt_margin_eco.rst
.. Global-route setup margin and the working ECO stage
.. ==========================================================================

====================================================
Run r19: Global-Route Setup Margin and the ECO Stage
====================================================

Run r19 starts from run r18's clock-tree database (the same commit up to
that stage, so the same database) and runs global route with a setup
repair margin of 40 ps in place of 0 (commit e4c92ac), detailed route,
and the ECO stage of commit b9619fa. `make signoff` at b9619fa then built
the final database and ran the whole sign-off run with `--record`, the own
checks, the views, the bank table and the picture. Every stage ran at 8
threads.

Global route
============

The repair at global route of run r18 reached +0.1 ps by its own
estimate, and legalization, 662 hold buffers and the incremental route
left -32.9 ps. The routed database then read -70.4 ps (run r17). With
the margin the repair changed more cells and kept more of its slack.

============================== =============== ===============
Global route, after repair     r18 (margin 0)  r19 (margin 40)
============================== =============== ===============
Setup at SS (ps)               -32.9           -16.6
Setup TNS (ps)                 -122.7          -28.3
Hold at FF (ps)                -17.0           -17.4
Resized cells                  110             978
Hold buffers                   662             663
Stage time (s)                 1,187           1,442
============================== =============== ===============

The worst paths are still u_write_xbar.g_bank[10] and g_bank[5]
word_data[41], from a lane's predictor output entry through the bank
arbitration. Detailed route took 4,038 s and left 7 violations after its
20 passes (M5 spacing and end-of-line between _01565_ and net13793, an M4
short between desc_data[4] and VSS, an M2 short between net18520 and
net18543), all at x 171 to 177 um in the north band above the input
buffer; 620,623 um and 699,133 vias.

ECO stage
=========

On the routed database the flow's extraction read setup -60.9 ps (90
endpoints, 533.0 ps TNS) and hold -11.0 ps. A first version of the stage
(setup repair ahead of repair_design) ran to 0 route violations in 1,623
s and read setup -6.2 ps and hold +0.4 ps after its own extraction, with
49 slew pins left on two nets of 56 and 65 loads that repair_design, run
after the setup repair, no longer read as violations. A sign-off run on a
copy of that database (not recorded) read setup -6.2 ps, hold -2.2 ps at
FF and the port skew miss below, and the clock report passed at every
corner.

The stage of commit b9619fa runs repair_design first, on the extracted
parasitics, with a 20 ps setup margin. It printed the following.

.. code-block:: text

   ECO clock: cfg_clk less core_clk insertion -41.7 ps slow, -30.7 ps fast
   ECO clock: 1 delay buffers; cfg_clk less core_clk insertion -10.8 ps slow, -12.7 ps fast
   [INFO RSZ-0038] Inserted 33 buffers in 35 nets.
   [INFO RSZ-0051] Resized 36 instances: 9 up, 0 up match, 0 down, 27 VT
   [INFO RSZ-0032] Inserted 78 hold buffers.
   ECO: 320 nets of changed cells, 424 nets with wires over them
   ECO: 5 nets named in the route's violations
   After the ECO
   worst slack max 3.5
   worst slack min 0.4
   tns max 0.0

The clock part changed the SRAM clock buffers of u_bank_c2, c3, y0, y6
and y7 from BUFx6f to BUFx12f.
Its detailed route counted 5,193 violations after the first pass and
ended with none after 12 passes (5,193, 312, 183, 75, 61, 61, 14, 14, 1,
1, 1, 0), 620,732 um and 701,078 vias. The stage took 1,813 s.

Sign-off
========

The sign-off run's verdict line:

    SIGNOFF FAIL ketou_fbc (not signed off): 26 passed; failed: slack,
    clocks; open: electrical; not applicable: frozen, antenna, rebuilt,
    levels, record

slack failed because nothing fails any more under the setup row, which
the check asks to remove; it was removed after the run. What still fails
is given in the following table.

==================== ============= ============================================
Item                 Run r17       Run r19
==================== ============= ============================================
setup/func/SS        -70.4 ps      +3.5 ps (closed)
hold, FF, both modes -13.3 ps      -2.4 ps, 2 endpoints (u_bank_y6.read_data[1]
                                   to u_read_xbar.g_return[3].return_data[1])
slew, SS / TT / FF   57 / 26 / 48  5 / 4 / 4 pins, worst 346.5 ps (one net,
                                   loads _53855_/C2, _54056_/C2, _53071_/B2)
port skew, SS        passed        45.6 ps against 44.4 (g_bank[8]
                                   word_data[33])
clock report (own)   failed        passes at SS, TT and FF
routing, drc         pass          pass
==================== ============= ============================================

The port skew miss is the word-data group of bank 8 (u_bank_c0): its gate
is clocked through nine delay buffers of the tree, about 45 ps after the
mean of the 834 port registers. The same late clock gives the
lane-to-write-crossbar setup paths into those registers their margin, so
an earlier clock there trades port skew for setup. The route of run r19
differs from run r17's, whose port skew passed, and the ECO changed no
cell on that branch.

Clock report: cfg_clk is 13.3, 18.2 and 24.7 ps earlier than core_clk at
SS, TT and FF (window 30). The SRAM leads run from 62.2 ps (u_bank_y0,
FF) to 142.5 ps (SS). core_clk insertion 377.0 ps, skew 94.7 ps and leaf
slew 48.8 ps at SS.

Own checks: floorplan, four-state (467 cycles), SLVT share (4.4%), bank
latency (12 banks at 2 + 3 = 5 stages), scan shift (16 chains, 821 shift
cycles) and the clock report pass. The views were written and their
checks pass (LEF against DEF, Liberty arcs within 15 ps at each corner).
Cell area 9,021.1 um2, power 48.9 mW. `signoff run --release` was not
run.

Next
====

Run r20 tried the ECO stage in two rounds with a 10 ps hold margin and a
20% slew margin. It was stopped unconverged and is not in the flow (see
its record). What is left needs targeted moves: a hold margin only on
the endpoints that sign-off reads under 5 ps, a split of the one slow
repeater net by its extracted load, and a port skew fix on bank 8's
word-data gate that keeps its setup margin.
