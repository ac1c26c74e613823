.. ==========================================================================
.. runs.rst
.. Table of implementation runs
.. ==========================================================================

==============
Ketou-FBC Runs
==============

Every implementation run that decided something is listed in the following
table, with its record beside this file. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and the locked uncertainty. Hold is at the
fast corner. Area is the standard-cell area after the last stage reached.

=== ========== ============= ========== =========== ========= ======== ====== ===============
Run Commit     Stage reached WNS (ps)   TNS (ps)    Hold (ps) Overflow DRC    Cell area um2
=== ========== ============= ========== =========== ========= ======== ====== ===============
r01 (snapshot) synthesis     n/a        n/a         n/a       n/a      n/a    6,881 (4 lanes)
r02 (snapshot) placement     -90.4      -4,533      -66.8 (1) not run  n/a    not recorded
r03 06fa58c    placement     -1.5       -10.5       -63.3 (1) not run  n/a    8,128 (2)
r04 d926508    placement     +26.4      0           -67.2 (1) not run  n/a    8,141 (2)
r05 2c64cef    placement     -146.8     -8,703      n/a (1)   not run  n/a    n/a
r06 0fccdb3    placement     +8.1       0           n/a (1)   not run  n/a    8,098 (2)
r07 0fccdb3    global route  -7.5 (3)   n/a         +6.9 (3)  870 (4)  n/a    n/a
r08 6152bd6    placement     +17.4      0           n/a (1)   not run  n/a    n/a
r09 0fccdb3    global route  n/a        n/a         n/a       0 (5)    n/a    n/a
r10 fe07d29    global route  +0.2 (3)   n/a         +9.1 (3)  0        n/a    n/a
r11 02f9c79    global route  -12.6 (6)  -5,632 (6)  +10 (6)   0        n/a    n/a
r12 3ef07f7    detail route  -83.3 (7)  -10,014 (7) n/a       0        (8)    n/a
r13 aa94cea    GDS, sign-off -118.3 (9) -17,893 (9) -49.5 (9) 0        1 (10) 9,170 (11)
r14 3f55dac    ECO, stopped  -12.1 (12) n/a         +5.0 (12) n/a      (13)   n/a
r15 7679650    global route  +2.3 (3)   0 (3)       +8.3 (3)  87 (14)  n/a    n/a
r16 cfcafc6    detail route  -32.9 (15) -122.7 (15) -17.0(15) 0        0      n/a
r17 610a912    GDS, sign-off -70.4 (16) -4,706 (16) -13.3(16) 0        0      9,003 (11)
r18 41030b7    ECO, stopped  -70.4 (17) -4,483 (17) -11.0(17) 0        (18)   n/a
r19 b9619fa    GDS, sign-off +3.5 (19)  0 (19)      -2.4 (19) 0        0      9,021 (11)
r20 (branch)   ECO, stopped  +2.2 (20)  0 (20)      +0.6 (20) 0        (21)   n/a
=== ========== ============= ========== =========== ========= ======== ====== ===============

(1) Ideal clocks before the clock tree, so hold is not yet repaired.
(2) Design area less 12,241 um2 of macros, after placement and repair,
    buffers, taps and scan flops included.
(3) After the clock tree and its repair, placement parasitics.
(4) Horizontal overflow at iteration 15 of 30, when the run was stopped.
(5) The r07 clock-tree database with the layer adjustments of commit
    fe07d29, global route alone.
(6) After the repair that follows global route, global-route
    parasitics; the incremental route after it was stopped.
(7) At global route without repair, global-route parasitics.
(8) 24,091 violations after the first pass of detailed route, one from
    the 20th pass on; stopped in the 41st pass, with no database written.
(9) Sign-off run on the final database without the ECO stage, extracted
    parasitics; TNS is the flow's final report. Hold is -60.7 ps at SS.
(10) One M4 spacing violation after the 20 passes of detailed route (two
     DRC deck markers at the same place).
(11) Cell area of the sign-off run: standard cells without fill, decap
     or taps.
(12) The ECO's own estimate after its repair on run r13's routed
     database, with its 5 ps margins counted; no database was written.
(13) 687,105 violations halfway through the first pass of the ECO's
     detailed route, 1,109,117 at 60%; stopped. The cause, extraction in
     the same session, was found in run r18.
(14) Trial of the scan order on run r13's frozen netlist and floorplan,
     with the pre-change core reset. Global route ended with an overflow
     of 87 in one gcell column at x 171 um in the north band, and with
     less derated upper layers it was run again.
(15) After the repair at global route, global-route parasitics, SS and
     FF; the run was stopped at the start of its ECO stage.
(16) make signoff in one go from a clean checkout; sign-off run on the
     routed database (the ECO stage stopped with RSZ-0074 and the chain
     took the routed database as it was), extracted parasitics; setup at
     SS in func, hold at FF in both modes, TNS of the sign-off run.
(17) The flow's extraction of the routed database ahead of the ECO
     stage, hold at FF; the database repeats run r17's.
(18) 942,380 violations at 30% of the first pass of the ECO's detailed
     route, caused by extraction in the same session; a later attempt was
     stopped in its third pass with 229.
(19) Global route with a 40 ps setup margin (commit e4c92ac) and the ECO
     stage; sign-off run on the ECO database, setup at SS in func, hold at
     FF in both modes, TNS of the sign-off run.
(20) The flow's extraction after the first of two ECO rounds (hold
     margin 10 ps, slew margin 20%) on run r19's routed database; a
     trial kept off the committed flow.
(21) 12 violations after the 20 passes of round 1; round 2 was stopped
     in its eighth pass with 135.

Run r08 is `.ci/run` in a fresh clone with an empty HOME: it passed in 21
minutes (Yosys 131 s, floorplan 122 s, placement 857 s), with the flow's
SDC giving scan_en the shift budget.
