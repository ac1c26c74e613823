.. ==========================================================================
.. r13_route_signoff.rst
.. Detailed route, GDS without the ECO, and the first whole sign-off run
.. ==========================================================================

=============================================================
Run r13: Detailed Route, GDS and the First Whole Sign-off Run
=============================================================

Run r13 took the global-route database that `make groute` wrote at commit
d8da380 through `make route` at commit aa94cea (NUM_CORES 4), and then
through the final stages and a whole `signoff run` without the ECO stage.
The routed database of this run is the one that `make final` gives with
the ECO stage left out (ECO=0, the default since run r14); the final
stages ran in a folder of their own
(the flow's own targets do-5_route to do-gds), so that the ECO stage could
run beside them in the main build folder (run r14).

Detailed route
==============

Detailed route repeated run r12 pass by pass (24,091 violations after the
first pass, 4,539 after the second, 693 after the fourth) and stopped after
its 20th pass with one violation left, as the flow now asks. It took
2 h 13 min (9,028 s for the stage with fill cells) and 12.7 GB at its
peak. The router's last lines were the following.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1.
   Total wire length = 611336 um.
   Total number of vias = 689079.
   [INFO DRT-0267] cpu time = 07:43:17, elapsed time = 02:13:28, memory = 11596.38 (MB), peak = 12727.44 (MB)

   violation type: Metal Spacing
           srcs: net:VDD net:net21430
           bbox = (176.7200, 83.4000) - (176.8240, 83.4180) on Layer M4

The violation sits in the north band above the input buffer, 0.2 um from
the M2 short that run r12 was left with. It is the sign-off run's only
routing and DRC miss.

Final stages and GDS
====================

The final stages took about 10 minutes (539 s of it in the final report). The flow's final report, with extracted
parasitics, read the following at the slow corner for setup and the fast
corner for hold.

.. code-block:: text

   worst slack max -118.3
   worst slack min -60.7
   tns max -17893.3
   tns min -13219.3

`make final` at commit 5f8d271 in the main build folder, where the ECO
stage is left out by default, then wrote the same final netlist and DEF
byte for byte (510 s) and the same final-report slack.

The layout picture of the routed block is `r13_routed.png` (`make picture`
on the final database).

Whole sign-off run
==================

`signoff run signoff/ketou_fbc.toml -D build=FOLDER --record` ran on this
database, in both modes and at every corner, at commit f511c90 (the
commit that makes the bench catch the lane-gap fault), and renewed
`runs/signoff.csv`. The verdict line and the failed items are the
following. A first run at commit 3f55dac gave the same figures, with the
faults check in error (its entry named the goals check, which cannot catch
a fault) and no recorded row.

.. code-block:: text

   FAIL  electrical   1 of 13 items passed
         fail slew/func/SS: 151 pins over; worst place11723/A 0.4113 ns (at most 0.32)
         fail capacitance/func/SS: 8 pins over; worst _51286_/Y 30.76 fF (at most 23.04)
         (the same 8 capacitance misses at every corner in both modes; 40 slew misses at TT, 51 at FF)
   FAIL  slack        34 of 42 items passed
         fail setup/func/SS: -0.11826 ns, u_core_reset_sync.stage_second$_DFF_PN0_/QN to
              u_read_xbar.g_return[3].u_clock_gate.u_icg/ENA; 586 of 25024 endpoints miss, by 17.83 ns in all
         fail output_setup/func/SS: -0.012555 ns, u_core_reset_sync.stage_second$_DFF_PN0_/QN to wr_awvalid
         fail hold/func/SS: -0.060653 ns, u_write_xbar.g_bank[3].word_data[48]$_DFF_P_/QN to
              g_lane[1].u_lane.u_unpack.slot_zero[169]$_DFF_P_/SI; 294 of 25022 endpoints miss
         fail hold/func/TT: -0.045993 ns, the same path; 468 endpoints miss
         fail hold/func/FF: -0.04953 ns, u_regs.active_base[4][27]$_SDFFCE_PN0P_/QN to
              u_frame_ctrl.frame_out[33]$_DFFE_PP_/D; 1085 of 25022 endpoints miss, by 9.776 ns in all
         (hold in shift mode is the same at each corner)
   FAIL  ir           fail drop/VSS: 3.3556 % (at most 3), 23.5 mV at clkbuf_0_u_read_xbar.block_clk (280.746, 15.12)
   FAIL  routing      fail rules/Metal_Spacing/M4: 1: VDD and net21430 at 176.772 83.409 um
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.083787 ns (at most 0.044444),
              u_tile_fetch.beat_data[190]$_DFF_P_/CLK at 0.4965, mean 0.4128; 294 of 835 port registers over
         fail slew/func/TT: 64.396 ps (at most 60), u_bank_y1.read_data[63]$_DFF_P_/CLK; 13 of 11739 pins over
         fail port_skew/func/TT/core_clk: 0.065208 ns; 119 port registers over
         fail port_skew/func/FF/core_clk: 0.054631 ns; 22 port registers over
   FAIL  drc          fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (176.77, 83.42)
   FAIL  rtl          fail outputs: 2 of 443 outputs differ from the RTL: wr_awlen[5], wr_awlen[7]
         fail registers: 3560 of 11631 registers' next states differ from the RTL

All other checks passed: lock, design, bench, coverage, mutants, gatesim
(on the synthesized and the final netlist), size, equiv, structure,
crossings, placement, macros, grid, power, lvs, corners, parasitics, sdc,
constrained, exceptions, goals and faults (22 checks). frozen, rebuilt,
antenna and levels had nothing to judge, and record wrote the run's
figures to `runs/signoff.csv`. The verdict was SIGNOFF FAIL, since the
pending rows for these misses were written after the run had read the
list. The same run at commit 22d0eb8, with those rows and without
--record, gave the same figures and the following verdict.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN ketou_fbc (not signed off): 23 passed; open: rtl, routing, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels

`make signoff` at commit 150c810, on the main build folder that `make
final` had just written, gave the same verdict line with the record check
passing, then ran the own checks with the results below, and exited with
an error since the clock report fails.

The worst slack by mode and corner is given in the following table (ns).

===== ====== ========== =========
Mode  Corner Setup      Hold
===== ====== ========== =========
func  SS     -0.118     -0.061
func  TT     +0.079     -0.046
func  FF     +0.160     -0.050
shift SS     +6.126     -0.061
shift TT     +6.349     -0.046
shift FF     +6.451     -0.050
===== ====== ========== =========

Other figures of the run: wire length 611,336 um and 689,079 vias; cell
area 9,169.7 um2 (63,683 placed cells, utilization 55.9% with macros and
taps); power 97.2 mW on the workload (74.2 mW of it in the SRAMs, by their
Liberty); superblock interval 47.346 cycles.

Hand-off views
==============

`make views VIEW_DB=` the final database of this run wrote the GDS, LEF,
netlist, SDC, extracted SPEF, pin order and one Liberty timing model for
each corner, each corner in an OpenROAD session of its own. The
clock-to-output of wr_awvalid at the smallest load reads 871.1 ps slow,
657.4 ps typical and 538.5 ps fast, so the fast view carries fast delays.
The views were not checked against a parent.

Own checks
==========

The own checks ran on the final database of this run (make targets
check-floorplan, fourstate, vt-share, bank-latency, scan-shift and
clock_report, with DB and CLOCK_DB pointing at it).

.. code-block:: text

   PASS  aspect                   4.500 (die 422.820 x 93.960 um)
   PASS  utilization              51.86 % at the floorplan (cells 7785.9, macros 12241.3, core 38616.6 um2)
   FOURSTATE PASS 467 cycles, every control output known after reset
   vt_share: PASS SLVT 2.9% within 35.0%
   bank_latency: pass, 12 banks at 2 + 3 = 5 stages
   SCAN PASS 16 chains, 820 shift cycles
   clock_report: 5 failure(s) at the slow corner
   clock_report: 6 failure(s) at the typical corner
   clock_report: 6 failure(s) at the fast corner

The clock report fails on the routed database, where the tree database of
run r10 had passed with placement parasitics:

- SRAM clock lead: 40.0 to 206.0 ps over the corners, against 60 to 150.
  Too short at the fast corner for u_bank_c2 (44.4 ps), u_bank_y4, y6, y7
  and the output buffer (40.0 ps); too long at the slow corner for the
  input buffer (206.0 ps) and u_len_y (181.9 ps), whose latest feeders
  are the read-data capture registers of the north band.
- cfg_clk against core_clk: the mean insertion of all cfg_clk sinks is
  39.6 to 46.2 ps earlier than that of all core_clk sinks (window 30 ps).
  The sign-off run's mean arrivals at the port registers differ by 6.5 ps
  at the slow corner (0.4192 against 0.4128 ns).
- core_clk clock-pin slew 64.4 ps at the typical corner on 13 pins
  (limit 60); it was 84.1 ps on 23 pins after the tree.
- core_clk skew 168.5 ps at the slow corner, insertion 409.0 ps.

Diagnosis
=========

- Setup: the worst paths are those of runs r11 and r12. The synchronized
  core reset is ORed into every clock-gate enable and fans out to about
  11,000 flops, and the gates are clocked early. 586 endpoints miss.
  The flow's repair after global route is left out since run r12, and the
  ECO stage that takes its place is run r14.
- Hold: 294 to 1,085 endpoints miss by up to 61 ps; the hold repair of
  the tree stage was made with placement parasitics, and the routed
  clock leaves arrive later than estimated. The worst are scan-in pins
  behind nested clock gates. The ECO stage repairs hold (run r14).
- IR: the worst VSS drop is at the root buffer of the read crossbar's
  block clock, in the south band between two feed points.
- The rtl check fails 3,560 registers: 3,163 registers of the RTL have
  no partner in the final netlist (among them u_write_xbar word_data,
  u_read_xbar return_data, bank read_data and ram_write_data, tile-fetch
  queues), and 397 next states differ, as do two wr_awlen bits. equiv (final
  against synthesized netlist) passes, and the bench passes on both
  netlists (gatesim), so the cause is in the matching of the RTL's
  registers to the synthesized ones; it was not found in this run.
