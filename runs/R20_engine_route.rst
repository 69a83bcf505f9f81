..
   ---------------------------------------------------------------------------
   R20_engine_route.rst  Engine detailed routing from R16's global route
   ---------------------------------------------------------------------------

R20 Engine detailed routing
===========================

The engine's detailed routing was started again from R16's global route
(commit e7d7942; the engine's stage keys of the committed flow are unchanged
since), on 12 threads, with the flow's default router settings. The top's
R18 and R19 ran beside it on 3 to 10 threads. Router violations at the end of
each round (``DRT-0199``) and its elapsed time:

.. code-block:: text

   round   violations   minutes
   0       19,576       29.9
   1        5,458       42.0
   2        5,075       31.2
   3          980       28.6
   4          480       23.0
   5          266       19.8
   6          211       17.7
   7          159       19.8
   8           91       21.7
   9           54       37.4
   10          14       18.2
   11           7       12.3
   12           7        6.3
   13           0       about 25

Rounds 0 to 2 repeated R16's counts exactly. The fourteenth round, on the
router's stubborn tiles, ended with no violation and no antenna violation
(``DRT-0198 Complete detail routing``, ``ANT-0002 Found 0 net violations``);
the stage took 20,453 s on 12 threads.

R16's global route was made from the clock-tree database of ``cts_finish.tcl``
before its top-only part moved into ``top_clock_balance.tcl`` (commit
72a2a0c). The tree built again with the committed script gave the same
figures (+6.85 ps setup, +10.00 ps hold, 1,359 hold buffers), but the route
stage's key had not been renewed with it, so the finishing step that was
started after the router rebuilt the global route and was stopped within
seconds, before it wrote a database. The route stage's done marker was then
set by hand for this routed database, so that the engine's finishing starts
from it. Finishing, GDS and views were not run in this session. From round 5 on, the router
used about one core: in the report written after round 5
(``5_route_drc.rpt-5``) every one of the 266 violations lies within
x = 70 to 92 um, y = 160 to 192 um, 173 of them below x = 80 um. There the
cells cover 64.5% of the area on R16's global-route database, against 9.8 and
10.9% in boxes of the same size one tier lower and at the west edge; 599 of the 2,264
cells belong to the flop tables, whose slot is the empty north-east corner
of the macro stack (x = 64 to 92 um, y = 135 to 265 um), and they stand at its
south end, at the register band between the second and third tiers.

A trial on a copy of the placement (not committed) put a partial placement
blockage at 45% over that corner before global placement. The global placer
honoured it: the crowded box fell from 53.5% to 29.7% of its area at global
placement, and the corner as a whole from about 50% to 30%, so that some of
its cells moved out of it. Its detailed placement ran for 25 minutes on one
core without finishing (R16's took 2.5 minutes) and was stopped; its timing
and routing were not measured.
