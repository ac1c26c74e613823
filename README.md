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

![Placed block, run r06](runs/r06_placed.png)

## Status

The block is **not signed off**. The RTL is frozen, and the testbench,
constraints and the flow through placement and the clock tree are complete
at full size. Global route converges with no overflow, but timing repair
after it could not be finished in the flow (run r11), so the flow now
routes without it and repairs timing in an ECO stage on the routed
database. Detailed route of run r12 came down to one violation after 20
passes but had not ended after 41 and was stopped with the session, so
there is no routed database, no GDS, no hand-off view and no whole
sign-off run yet. Detailed route now stops after 20 passes. The open items are listed in `signoff/pending`. The figures below come
from commit `0fccdb3` (placement run r06, mutant run of `make function`)
unless the source says otherwise.

The targets against the measured results are given in the following table.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at most 48 core cycles a superblock | 47.346 | bench run `workload` |
| Clock | 888.889 ps at SS, 0.63 V, 100 C, 5% OCV | placed WNS +8.1 ps (ideal clocks); +0.2 ps setup and +9.1 ps hold after the tree (run r10); -83.3 ps setup with global-route parasitics before repair, -12.6 ps after it (run r11) | runs r06, r10, r11 |
| Size | about 48,000 cells at 4 lanes | 46,950 cells without buffers and ties | run r06 |
| Lanes | 3 to 4, planned 4 | 4 (3 lanes give 40,386 cells and 64 cycles a superblock) | run r01 |
| Outline | 4.5:1 strip, 52% starting utilization | 422.820 x 93.960 um (39,728 um2), 51.85% with scan flops | run r06 |
| Macros | 16 in one row between two bands | 16, placed by query, floorplan check passes | run r06 |
| SRAM clock lead | 60 to 150 ps over every bank-side register | 60.1 to 145.5 ps over the corners (placement parasitics) | run r10 database, verification plan Section 6.5 |
| Clock leaf slew | at most 60 ps at the typical corner | 84.1 ps on 23 pins after the tree, open | run r10 |
| Global route | no overflow | 0 with per-layer adjustments (870 with the stock ones, run r07) | runs r10 to r12 |
| Routing layers | M1 to M7 signals, M8 and M9 power | one detailed-route violation (M2 short) left after 20 passes; no database written | run r12 |
| SLVT share | at most 35% of cells | 2.8% after the tree | run r10 database |
| Static IR drop | at most 3% per rail | 1.31% VDD, 1.09% VSS (estimate on a placed database) | physical plan, Section 5 |
| Bank read latency | 5 cycles, equal for all 12 banks | 2 + 3 = 5 register stages for every bank in the placed netlist | run r06 |
| Coverage | 90% of lines and branches | 100% lines, 99.8% branches | `signoff run --only coverage` at 0fccdb3 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 95% | `signoff run --only mutants` at 0fccdb3 |
| Sign-off | SIGNOFF PASS | lock, design, bench, coverage and mutants pass; early (sdc, constrained, exceptions, taps) passes on the placed database; the rest not run | `make function`, `make early` |

The sign-off configuration's size setting (`cells = 96000`) is twice the
48,000 cells of the requirements, so the size check cannot catch a block
that doubles. That limit is left as it is locked, and the block is held to
48,000 in the run records.

The RTL is frozen as of commit `0fccdb3` (specification, Section 10). An
RTL change after it needs a reason from a report, a review finding or a
failing test.

The run records are in `runs/`, with the runs table in `runs/runs.rst`.

## Tools

The project needs the machine's `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's
Python module in `$PYTHON_EXE`, Python 3 with pytest, GNU make and Tcl.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the reference model's tests, the sign-off checks of function
(lock, design, bench, coverage, mutants) beside the flow through placement with its
placed-design checks, then the floorplan check and `signoff run --early`
on the placed database. A run from a fresh clone with an empty HOME took
21 minutes on 15 cores (placement 14 minutes), just over the 20 minutes
aimed at.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis (`LANES=3` builds the three-lane variant beside it) |
| `make place` | synthesis, floorplan, scan insertion and placement |
| `make cts`, `make groute` | clock tree and global route |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make signoff` | everything to GDS, the whole `signoff run` and the own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make own-checks` | floorplan, four-state, SLVT share, bank latency, scan shift and clock report on the final database |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make fourstate` | Icarus four-state simulation: no control output unknown after reset |
| `make scan-shift` | flush of every scan chain of the placed netlist |
| `make bank-latency`, `make bank-table` | read pipeline trace and hand-off bank table |
| `make vt-share` | SLVT share of the cells |
| `make route`, `make eco`, `make final` | detailed route, timing repair on the routed database, GDS |
| `make views`, `make picture` | hand-off views and the layout picture of the final database |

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
