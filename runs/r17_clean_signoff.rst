.. ==========================================================================
.. r17_clean_signoff.rst
.. make signoff in one go from a clean checkout
.. ==========================================================================

=====================================================
Run r17: make signoff in One Go from a Clean Checkout
=====================================================

Run r17 is `make signoff` in a fresh clone of commit 610a912 with an empty
build folder, started at 11:37:50 UTC and run once, without a restart or a
pull. NUM_CORES and the thread count are 8. Its stages repeated run r16's
results exactly up to the routed database (same tree figures, same
global-route figures, 699,737 vias), which shows that the chain is
repeatable at a fixed thread count.

Stage times
===========

The stage times of `build/ketou_fbc/logs/stage_times.txt` are given in the
following table.

=================== ========= ============================================
Stage               Time (s)  Note
=================== ========= ============================================
synth               175       Yosys
synth_odb           23
floorplan           148
place               910
cts                 551       69 delay buffers, 5,845 hold buffers
groute              1,850     no overflow; repair hook included
route               5,485     0 violations, 621,504 um, 699,737 vias
eco                 139       stopped with RSZ-0074, fell back
final               619       GDS
signoff             2,093     sign-off run beside own checks, views,
                              bank table and picture
=================== ========= ============================================

The chain took 11,993 s (3 h 20 min) from start to verdict.

Verdict
=======

The sign-off run's verdict line:

    SIGNOFF FAIL ketou_fbc (not signed off): 22 passed; failed: rtl,
    routing, drc, slack, clocks, electrical; not applicable: lock, frozen,
    antenna, rebuilt, levels, record

The lock is not applicable because the clone has no lock folder beside
it; the checkout of the project compares it. Of the six failed checks,
rtl, routing, drc and clocks failed only on their pending rows, which
carried run r13's figures: nothing fails under them any more, so the rtl
check (C7), the M4 spacing violation (C6), the core_clk port skew and
clock slew (C4), the output setup to wr_awvalid (C1) and the capacitance
pins (C8) are closed on this database. The rows were removed after the
run. With the rows renewed from run r17's figures, `signoff run --only
slack,electrical` on the same database (commit 4aa6ccf) read SIGNOFF
PARTIAL with slack and electrical OPEN, every failing item under its
pending row. What still fails is given in the following table.

==================== =============================================================
Item                 Run r17 (routed database, extracted parasitics)
==================== =============================================================
setup/func/SS        -70.4 ps, 370 of 25,036 endpoints, 4.71 ns in all; worst
                     g_lane[3] predict out_head to u_write_xbar.g_bank[5]
                     word_data[41]
hold/func/FF,        -13.3 ps, 12 endpoints, 35.6 ps in all; worst
hold/shift/FF        u_tile_fetch.holding[249] to g_lane[1] slot_zero[95]/SI
slew (six items)     57 pins over 320 ps at SS, 26 at TT, 48 at FF; worst
                     372.7 ps on net10936 (BUFx5 place10956 driving seven
                     pins), 337 ps on the _64219_ group
clock_report (own)   cfg_clk 36.5 to 39.0 ps earlier than core_clk (window
                     30); u_bank_y0 SRAM lead 58.1 ps at FF (window 60 to 150)
==================== =============================================================

Figures of the sign-off run (runs/signoff.csv): 50,631 synthesized cells,
cell area 9,002.7 um2, wire 621,504 um, power 48.9 mW, 50,870 timed
endpoints, 8 exceptions over 896 endpoints, die 39,728.2 um2. The ir
check passed; the grid and lvs checks passed.

Own checks: floorplan, four-state (467 cycles), SLVT share (3.1%), bank
latency (12 banks at 2 + 3 = 5 stages) and scan shift (16 chains, 821
shift cycles) pass; the clock report fails as above. The views were
written and their checks pass: LEF against DEF (422.820 x 93.960 um, 877
signal and 2 supply pins) and the Liberty model's sampled arcs within
15 ps at each corner. The bank table was written (integration notes).
`signoff run --release` was not run, because the verdict is not SIGNOFF
PASS.

The routed core_clk tree at SS: insertion 377.6 ps, skew 98.2 ps, worst
slew 52.9 ps; cfg_clk insertion 339.2 ps, skew 7.7 ps.

The ECO stage
=============

The ECO stage loaded the routed database, extracted it (setup -70.4 ps,
hold -11.0 ps, 57 slew pins at SS with the flow's extraction), and its
threshold swaps changed 185 cells. Then repair_design stopped:

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    '_68098_/Y' and net '_32652_' at grid (290985, 81225): found route to 1
    pins, expected 2

repair_timing sets the resizer's parasitics source to the detailed route
on a routed design, and a net that it changes is then estimated from its
global route. Net _32652_ has three pins in two gcells, and its global
route, rebuilt from the guides that the detailed route kept, does not
reach one of them. The chain then took the routed database as it was, as
the Makefile provides, so the sign-off run read the database without any
ECO change.

ECO trial on the same database
------------------------------

A trial ran the ECO stage on a copy of run r17's routed database with two
changes: placement parasitics estimated before the extraction, and the
parasitics source set to placement (`est::set_parasitics_src placement`)
before repair_design. repair_design then went through (15 slew
violations, 12 buffers on 15 nets), and the hold repair inserted 32
buffers for 42 endpoints: 56 changed cells in all. The 6 um neighbourhood
then took the wires off 20,627 nets, and the detailed route of them
crashed (exit 139) after "checkConnectivity break" errors on many nets,
2,428 s after the start. The change was taken back out of the chain, so
that the chain stays the one that run r17 ran; a 6 um neighbourhood is
far too wide when the changed cells lie near the scan-enable and reset
nets, which reach every row. The next attempt routes again only the
changed cells' own nets and those of cells whose pins lose their access
points.

What this run closes and what it leaves
========================================

Closed on this database: C6 (no routing or DRC violation), C7 (rtl
check), C8 (capacitance), C5 (ir), the port skew and clock slew of C4,
and the output setup of C1. Open: setup on the lane to write-crossbar
paths (C1/C3), hold on 12 scan inputs (C2), slew on about 57 pins (C8),
cfg_clk balance and one SRAM lead (C4), and the ECO stage (C3).
