.. ==========================================================================
.. r20_eco_rounds.rst
.. Trial of a two-round ECO with wider margins
.. ==========================================================================

===============================================
Run r20: Trial of a Two-Round ECO Stage
===============================================

Run r20 tried the ECO stage of commit b9619fa in two rounds on run r19's
routed database, the second round on the first one's extracted result,
with the margins that run r19's sign-off pointed to: hold 10 ps in place
of 5 and slew 20% in place of 10. The change (the stage's Tcl taking its
input, output and round from make, and the recipe running two rounds) was
kept on a side branch and is not part of the committed flow, which stays
the one that built run r19. Every stage ran at 8 threads.

Round 1
=======

.. code-block:: text

   [INFO RSZ-0034] Found 99 slew violations.
   [INFO RSZ-0038] Inserted 99 buffers in 97 nets.
   [INFO RSZ-0051] Resized 36 instances: 9 up, 0 up match, 0 down, 27 VT
   [INFO RSZ-0046] Found 692 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 419 hold buffers.
   ECO: 684 cells new, resized or moved after legalization
   After ECO round 1
   worst slack max 2.2
   worst slack min 0.6
   tns max 0.0

The 10 ps hold margin took 419 hold buffers where run r19's 5 ps took 78,
and the route of 2,972 nets converged slowly: 13,916 violations after the
first pass, 96 after 12 passes and 12 after all 20 (621,553 um, 706,460
vias). The five slew pins of run r19 were still over the limit, worst
369.1 ps on net21287. That net is driven by a BUFx16f repeater (wire21307)
with four loads, so upsizing cannot mend it, and repair_design, which
estimates the net from its Steiner tree, does not read it as a violation.

Round 2
=======

Round 2 read the same figures before its repair, found 161 endpoints
under the 10 ps hold margin and inserted 100 more hold buffers, and 16
slew violations with 10 buffers. It routed 766 nets again, 13 of them
named in round 1's violations.

Its detailed route counted 3,944 violations after the first pass and 135
after the eighth (3,944, 548, 394, 301, 202, 164, 149, 135). It was
stopped there, 75 minutes into the stage, because it was not converging
faster than round 1's and the session had to end between runs.

Conclusion
==========

By the flow's own extraction the wider hold margin moved the worst hold
slack from +0.4 ps (run r19) to +0.6 ps, at the cost of five times the
hold buffers and a route that no longer ends clean in 20 passes, so it
is not taken. The remaining hold miss
wants a margin on the few endpoints under 5 ps at sign-off, not on every
endpoint. The slew net wants a repeater split by its extracted load (or
a shorter maximum wire length in repair_design), since its Steiner
estimate hides it. No final database, sign-off run or own check was made
from run r20.
