# Ketou-FBC

Ketou-FBC is the reference-to-display frame transcoder of a mobile
application processor. It reads reference frames in the video engine's
lossless 16x4 tile format over an AXI4 read master, decodes them in four
lanes into twelve line banks, and writes a display copy in a fixed 2:1
bit-plane code (one 32-bit code per 4x2 block) over an AXI4 write master.
It is one flat ASAP7 block at 1.125 GHz with 16 SRAM macros and about
48,000 standard cells, in a 4.5:1 east-west strip, taken from
SystemVerilog RTL through OpenROAD-flow-scripts with the team's own Tcl
hooks.

## Status

Release 1.0 (tag `v1.0`, notes in `doc/release_notes.rst`) carries run
r17. The block is **not signed off**. The latest sign-off verdict, of run
r19 at commit `b9619fa`, is SIGNOFF FAIL with one hold miss of 2.4 ps,
five slew pins and one port skew miss of 1.2 ps left, each in
`signoff/pending`. Run r19 built the database with the committed make
targets: global route with a 40 ps setup margin, detailed route, the
ECO stage and `make signoff` (record `runs/r19_grt_margin_eco.rst`). It
started from the clock-tree database of run r18, the same commit up to
that stage.

Closed on run r19's database: setup at every corner (+3.5 ps at SS),
routing and DRC (no violation), the rtl check, capacitance, static IR
drop, clock slew, and every own check, the clock report included
(cfg_clk within 24.7 ps of core_clk, SRAM leads 62.2 to 142.5 ps). Open:
hold -2.4 ps at FF on two read-crossbar return registers (behind
u_bank_y6 and u_bank_c3), 5 slew pins at SS (346.5 ps worst, one net), and the port
skew of bank 8's word-data registers (45.6 ps against 44.4). The ECO
stage now converges: extraction had been run in the session that routes,
which made the router read about a million violations (run r18). A trial
of two ECO rounds with wider hold and slew margins (run r20) was stopped
unconverged and is not in the flow.

The targets against the measured results are given in the following
table. Every figure of run r19 comes from commit `b9619fa`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at most 48 core cycles a superblock | 47.346 | bench, sign-off run r19 |
| Clock | 888.889 ps at SS, 0.63 V, 100 C, 5% OCV | setup +3.5 ps at SS in func, TNS 0 | sign-off run r19 |
| Hold | not negative at any corner | -2.4 ps at FF in both modes, 2 endpoints (open) | sign-off run r19 |
| Electrical | slew 320 ps, capacitance within limits | 5 slew pins at SS, worst 346.5 ps (open); capacitance passes | sign-off run r19 |
| Clocks | port skew 44.4 ps at SS | 45.6 ps, one of 834 port registers (open) | sign-off run r19 |
| Size | about 48,000 cells at 4 lanes | 50,631 synthesized cells with macros; cell area 9,021.1 um2 | sign-off run r19 |
| Outline | 4.5:1 strip, die 39,728.0 to 39,728.4 um2 | 422.820 x 93.960 um (39,728.2 um2) | sign-off run r19 |
| Routing | no violation | 0 violations, 620,732 um, 701,078 vias; routing and DRC checks pass | run r19 |
| Static IR drop | at most 3% per rail | ir check passes | sign-off run r19 |
| Power | on the workload | 48.9 mW | sign-off run r19 |
| Hold buffers | (plan: a small repair after routing) | 5,845 after the tree, 663 at global route, 78 in the ECO | run r19 |
| Clock report | SRAM lead 60 to 150 ps, cfg_clk within 30 ps of core_clk | leads 62.2 to 142.5 ps; cfg_clk -13.3 to -24.7 ps | own check, run r19 |
| Bank latency | 5 cycles for every bank | 12 banks at 2 + 3 = 5 | own check, run r19 |
| Coverage | 90% of lines and branches | passes | sign-off run r19 (figures at `5912c73`: 100% lines, 99.83% branches) |
| Mutants | 85% of 30, 70% of 20 in control | passes | sign-off run r19 (figures at `5912c73`: 90.0% and 95%) |
| CI | 20 minutes | 379 s from a fresh clone with an empty HOME | CI measurement at `bddf4d1` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL | sign-off run r19, `runs/signoff.csv` |

The RTL was frozen at commit `0fccdb3`; the one change since is listed in
the specification, Section 10, with its reason. The run records are in
`runs/`, with the runs table in `runs/runs.rst`.

![Routed block, run r19](runs/r19_routed.png)

## Tools

The project needs the machine's `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's
Python module in `$PYTHON_EXE`, Python 3 with pytest, GNU make and Tcl.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the reference model's tests first. The sign-off checks of
function (lock, design, bench, coverage, mutants) then run beside the
flow, which CI takes through global placement alone, in
`build/ketou_fbc/ci`. Global placement there is neither timing-driven nor
routability-driven and writes no timing reports. The placed-design checks
run at its end, in the same session: they fail on a constraint that
matches nothing, an unconstrained endpoint, a macro that is loose, outside
the die, off the grid or overlapping another, a supply pin on no net and
a grid that is not in one piece. Cells are not yet on rows at that point,
so cell legality and the cells' reach to the grid are left to the full
chain. The floorplan check reads a legalized copy of the placed database,
because its keep-out count only holds for cells on rows, and
`signoff run --early` reads the database itself. CI fails when any of
them fails.

Timing-driven placement, resizing, detailed placement and every later
stage run only in `make place` and the targets after it, with the
placed-design checks at the end of detailed placement.

CI aims at 20 minutes from a fresh clone with an empty HOME. The last CI
run that took the flow through detailed placement took 1,842 s. Placement
alone takes about 21 minutes in the full flow (in run r13, 12 minutes of
global placement, 3.5 of resizing and 4 of detailed placement and its
checks). With the flow cut at global placement, `.ci/run`
in a fresh clone with an empty HOME passed in 875 s at commit `1e4cad4`,
on a machine shared with other flow runs, and in 379 s at commit
`bddf4d1` on an idle machine. The steps of the first took the times in
the following table.

| Step | Time (s) |
|---|---|
| model tests | 5 |
| function checks, beside the flow (mutants 300) | 301 |
| synthesis | 264 |
| floorplan | 197 |
| global placement, with scan stitching and the placed-design checks | 236 |
| legalized copy and floorplan check | 18 |
| `signoff run --early` | 167 |

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis (`LANES=3` builds the three-lane variant beside it) |
| `make place` | synthesis, floorplan, scan insertion and placement |
| `make cts`, `make groute` | clock tree and global route |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make signoff` | everything to GDS with the ECO stage, the whole `signoff run` with `--record` (renews `runs/signoff.csv`), the own checks, the hand-off views, the bank table and the layout picture |
| `make own-checks` | floorplan, four-state, SLVT share, bank latency, scan shift and clock report on the final database |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make fourstate` | Icarus four-state simulation: no control output unknown after reset |
| `make scan-shift` | flush of every scan chain of the placed netlist |
| `make bank-latency`, `make bank-table` | read pipeline trace and hand-off bank table |
| `make vt-share` | SLVT share of the cells |
| `make route`, `make eco`, `make final` | detailed route, timing repair on the routed database (`ECO=0` leaves it out), GDS |
| `make views`, `make view-checks`, `make picture` | hand-off views with their LEF and Liberty checks, and the layout picture of the final database |

`build/` holds every generated file and is never committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and memory models |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | model tests, generated cases, planted faults |
| `constraints/` | SDC by mode |
| `flow/` | ORFS settings and the team's hooks by stage |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, physical plan, verification plan, review table |
| `runs/` | runs table, run records and layout pictures |
