.. ==========================================================================
.. release_notes.rst
.. Release notes
.. ==========================================================================

=========================
Ketou-FBC Release Notes
=========================

Release 1.0
===========

Ketou-FBC reads reference frames in the video engine's lossless 16x4 tile
format over an AXI4 read master, decodes them in four lanes into twelve
line banks, and writes a display copy in a fixed 2:1 bit-plane code over
an AXI4 write master. It is one flat ASAP7 block for 1.125 GHz with 16 SRAM
macros, in a frozen 422.820 x 93.960 um strip.

Release 1.0 is the commit that carries the record of run r17: `make
signoff` in one go from a clean checkout of commit 610a912 (3 h 20 min at
8 threads). Its verdict is SIGNOFF FAIL, so the block is not signed off
and `signoff run --release` was not run.

Figures (run r17)
-----------------

- 50,631 synthesized cells with the macros, cell area 9,002.7 um2.
- No routing or DRC violation, 621,504 um of wire; rtl, lvs, grid, ir,
  power (48.9 mW), bench (47.346 cycles a superblock), coverage and
  mutant checks pass.
- Bank latency 5 cycles for all twelve banks; scan shift flushes all 16
  chains; the hand-off views (GDS, netlist, LEF, Liberty per corner,
  SPEF, SDC, pin order) are built by `make views` and pass their checks.

Open
----

- Setup -70.4 ps at SS on the lane to write-crossbar paths, 370
  endpoints: the repair at global route left -32.9 ps and the ECO stage
  did not reach the database.
- Hold -13.3 ps at FF on 12 scan inputs that the hold repair at global
  route did not lift.
- Slew over 320 ps on 57 pins at SS (worst 372.7 ps on one long buffered
  net).
- Clock report: cfg_clk 36.5 to 39.0 ps earlier than core_clk (window
  30 ps) and the SRAM lead of u_bank_y0 at FF 58.1 ps (window 60 to 150).
- The ECO stage stops with RSZ-0074 on a routed database and the chain
  takes the routed database as it is; a trial with a placement parasitics
  source repaired but its detailed route crashed (record of run r17).
- The Liberty model carries no OCV, and figures that rest on the SRAM
  views are estimates (typical views only).
