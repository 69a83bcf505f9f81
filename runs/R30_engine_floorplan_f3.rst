..
   ---------------------------------------------------------------------------
   R30_engine_floorplan_f3.rst  Engine at its 52% outline, cells spread
   ---------------------------------------------------------------------------

R30 Engine at its 52% outline, cells spread
===========================================

R29 (F2) left about 55 tracks of vertical overflow over the middle of the
flop tables, where the cells covered 71.4% of a 10 um window. F3 keeps F2's
floorplan and lowers the global placer's target density from 0.62 to 0.56,
so that the tables spread into the emptier stretches of channel 2 and the
tier-3 half slot.

.. code-block:: text

   3_3_place_gp  slow setup WNS -43.8 ps  TNS -347.9 ps  fast hold WNS -14.3 ps
   FAIL  local cell density  worst 67.2% in the 10 um window at (78.0, 91.1) um, limit 60%
   [INFO RSZ-0032] Inserted 1952 hold buffers.
   worst slack max 5.13
   worst slack min 10.01
   MEASURE port skew slow 56.3 ps, 2 of 278 over 40
   MEASURE port skew fast 30.8 ps, 0 of 278 over 40
   congestion after 5, 10 and 15 extra rounds: 20,423, 2,586 and 2,464

The densest window fell from 71.4 to 67.2%, and the port registers came
closer together, but global placement lost 36 ps, and global routing
converged far worse than F2's. After 15 rounds 1,659 tracks of the overflow
lay in one 6 um bin at x = 54 to 60 um, y = 120 to 132 um, the east edge of
``addr_pair`` at the height of its address pins, and the rest along the
south end of the free area. The congestion report charges that bin's
overflow mainly to the clock root net, ``clknet_0_core_clk``, with its
non-default rule. The run was stopped there.

Result
------

F3 fails at global routing, worse than F2. Its worst bin was the clock
tree's non-default rule at work (94 entries of 100 tracks and more on single
clock nets in one report), which R29 found and removed. F2 without the rule
routed globally without overflow, so F3 was not run again.

=====================  ===============  ===============  ===============
Figure                 R27 (F1)         R29 (F2)         R30 (F3)
=====================  ===============  ===============  ===============
Placement density      0.62             0.62             0.56
Worst local density    84.6%            71.4%            67.2%
Setup at global place  -31.9 ps         -7.3 ps          -43.8 ps
Setup after the tree   +5.05 ps         +5.49 ps         +5.13 ps
Hold buffers           2,631            1,785            1,952
Port skew SS / FF      86.8 / 50.8 ps   72.9 / 41.2 ps   56.3 / 30.8 ps
Global-route overflow  not converged    about 55         2,464 at round 15
=====================  ===============  ===============  ===============

Detailed routing, finishing and sign-off were not run.
