.. ==========================================================================
.. r18_eco_extraction.rst
.. ECO route violations traced to extraction
.. ==========================================================================

=====================================================
Run r18: ECO Route Violations Traced to Extraction
=====================================================

Run r18 is `make route` at commit 41030b7 from an empty build folder on a
new machine, 8 threads, followed by trials of a new ECO stage on its
routed database. Up to the routed database it repeated runs r16 and r17
exactly: -32.9 ps setup, -17.0 ps hold and 122.7 ps TNS after the repair
at global route, 0 route violations, 621,503 um and 699,737 vias. The
machine is faster than run r17's.

=================== ========= ========= ====================================
Stage               r17 (s)   r18 (s)   Note
=================== ========= ========= ====================================
synth               175       77
synth_odb           23        9
floorplan           148       68
place               910       493
cts                 551       324
groute              1,850     1,187     same figures
route               5,485     3,022     same wire length and vias
=================== ========= ========= ====================================

The ECO stage
=============

The new stage measures the clock balance on the extracted database first
(`flow/eco/clock_balance.tcl`), then repairs setup with moves that keep
every net, repairs slew and hold, legalizes only the changed cells and
routes again the nets of those cells and the nets whose M1 or M2 wires
lie over them. On run r18's database it printed the following.

.. code-block:: text

   Before the ECO
   worst slack max -70.4
   worst slack min -11.0
   tns max -4483.1
   ECO clock: cfg_clk less core_clk insertion -42.3 ps slow, -31.0 ps fast
   ECO clock: 1 delay buffers; cfg_clk less core_clk insertion -11.4 ps slow, -12.9 ps fast
   [INFO RSZ-0051] Resized 177 instances: 17 up, 0 up match, 0 down, 160 VT
   [INFO RSZ-0038] Inserted 11 buffers in 14 nets.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   ECO: 254 cells new, resized or moved after legalization
   ECO: 569 nets of changed cells, 357 nets with wires over them

Its detailed route then read 942,380 violations at 30% of the first pass
and 1,501,662 at 60%, as run r14's did (687,105 halfway), and was
stopped.

Cause
=====

Two probes ran the detailed route on the routed database with the wires
of the same five nets taken off, at 3 threads each.

========================================= =================================
Probe                                     Violations at 30% of first pass
========================================= =================================
extract_parasitics, then detailed_route   993,779
detailed_route alone                      4 (15 at 60%)
========================================= =================================

Extraction reorders the wires of every net in memory, and the router then
finds violations all over the die. The ECO stage now extracts in a
session of its own (`flow/eco/eco_extract.tcl`) and reads the SPEF, and
its final extraction comes after the database is written. The cause of
run r14's violations was the same; the kept wires over new cells, which
its record named as likely, were not.

The next attempt on the same database stopped on a Tcl error in the wire
walk (`dbWireDecoder getRect` takes reference arguments), so the chain
took the routed database. Patches are now judged by their point. The
attempt after it routed 926 nets: 4,849 violations after the first pass
and 342 after the second. It was stopped in the third pass at 20:37 to
give the cores to run r19, whose database had a ninth of this one's
setup TNS.

What was not run
================

No final database, sign-off run or own check was made from run r18. Its
setup repair (vt_swap, sizeup and swap, 5 ps margin) read 0 violating
endpoints by its own estimate; that estimate was not checked by
extraction.
