..
   ---------------------------------------------------------------------------
   R29_engine_floorplan_f2.rst  Engine at its 52% outline, free area centred
   ---------------------------------------------------------------------------

R29 Engine at its 52% outline, free area centred
================================================

R27 (F1) kept the free area of R23 in the north-east corner. Its cells
reached 84.6% in a 10 um window there, and global routing did not converge,
with the overflow along the south end of that corner. F2 keeps F1's outline,
channels, tiers, halos and tree settings, and moves ``port_pair`` into the
north half of the tier-3 slot of column 3. The free area is then the tier-2
slot of column 3 and the south half of the tier-3 slot, 126 um tall, in the
middle of the east side. It lies between the key register at the south edge
and the final index and result logic in tier 3, so that the flop tables,
which read key fields and whose labels meet the pair labels at edge 13, sit
beside their readers rather than in a corner.

Placement and tree
------------------

Placement by ``make engine-place`` on 6 threads, from F1's synthesis:

.. code-block:: text

   3_3_place_gp  slow setup WNS -7.3 ps  TNS -11.4 ps  fast hold WNS -15.5 ps
   FAIL  local cell density  worst 71.4% in the 10 um window at (68.0, 155.1) um, limit 60%

In 6 um bins the flop tables spread over the free area at 55 to 75%, where
F1 packed them at 75 to 86% into the corner. The tree (``make engine-cts``):

.. code-block:: text

   Port registers: round 4, u_final_stage.result_clk 27.3 ps early, 4.9 ps late, buffered
   [INFO RSZ-0032] Inserted 1785 hold buffers.
   worst slack max 5.49
   worst slack min 10.01
   MEASURE port skew slow 72.9 ps (key[5] at 423.8), 56 of 278 over 40
   MEASURE port skew fast 41.2 ps, 9 of 278 over 40

Each SRAM was clocked 72 to 90 ps ahead of the earliest register that
launches into it at the fast corner, and the tree needed 1,785 hold buffers
(F1 2,631). The balance script delays early port-register branches only,
so the key registers, which the tree clocks late, stay 73 ps after the mean
at the slow corner.

Global routing
--------------

.. code-block:: text

   congestion after 5, 10, 15, 20 and 25 extra rounds: 23,580, 88, 65, 56 and 55
   second series of 30 rounds (non-default rule off): 985, 474, 55 ...

The overflow converged to about 55 tracks, all vertical, in the free area
and channel 2 at y = 126 to 144 um, where the flop tables are densest, and
stayed there.

Without the clock tree's non-default rule
-----------------------------------------

Global routing of R31, on R23's floorplan with the same tree settings, kept
671 tracks of overflow, 600 of them in one 6 um bin above ``port_pair``,
where the congestion report charged a single gated clock net of the flop
tables with 200 tracks in a gcell of capacity 1:

.. code-block:: text

   capacity:1 usage:200 overflow:199 80.94 128.82 - net:clknet_1_0_0_u_flop_tables.u_misc.word\[11\].u_word_gate.gated_clk

The congestion reports of R27 and R30 hold such entries too (42 in one of
R27's, 94 in one of R30's, on the flop tables' gated clock nets and the
clock root), and global routing turned the rule off on some of those nets
between its series of rounds. The tree builder sets a double-spacing rule on
the clock nets by default. F2's tree was built again with ``-apply_ndr
none`` (commit f6157d2), placement unchanged, in 6 threads. Setup and hold
after the tree were the same (+5.49 and +10.01 ps, 1,785 hold buffers).
Global routing then converged in 4 minutes 45 seconds:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2              210408         81753           38.85%             0 /  0 /  0
   M3              289577        231834           80.06%             0 /  0 /  0
   M4              229460         63733           27.78%             0 /  0 /  0
   M5              416174        196299           47.17%             0 /  0 /  0
   M6              414722        112922           27.23%             0 /  0 /  0
   Total          1560341        686541           44.00%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 457452 um
   [INFO FLW-0009] Clock core_clk slack -15.880
   globalroute__timing__hold__ws 3.33539

The repair at global routing left one setup endpoint at -15.9 ps
(``u_pair_stage.error_held``) and hold met by 3.3 ps against its 10 ps
margin (137 endpoints inside the margin).

Detailed routing
----------------

Detailed routing ran from this database on 8 threads, beside other runs
(load average 12 to 22 on 15 cores):

.. code-block:: text

   round   violations   minutes   CPU time
   0       18,065       16.2      1:30:12
   1        5,212       12.3      1:29:44
   2        5,279       10.7      1:13:35
   3          546        4.9      0:30:06
   4           87        1.8      0:07:05
   5           20        2.0      0:02:28
   6 to 7      19        2.7
   8 to 63      6       about 28

R20 took 29.9, 42.0 and 31.2 minutes for its first three rounds on 12
threads, and a copy of R16's placement with this tree but with the
non-default rule (not committed) took 43.7 minutes of 4:50:12 CPU time for
round 0. Of the 19 violations left after round 7, six are one kind, M4
spacing at the tier seams:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_sa_hi.u_macro net:sp_trie_data\[0\]
     bbox = (16.6960, 85.1040) - (16.7200, 85.1520) on Layer M4

The lowest signal pin of each upper-tier macro (``rd_out[0]``, 0.048 um above
its bottom edge) faces the channel 0.048 um from the blockage of the macro
below, which abuts it, and no access to it meets the spacing rule. The other
13 lie in the free area and channel 2 (x = 70 to 80 um, y = 100 to
146 um). A gap of 0.192 um between the tiers fits in the core's 0.45 um of
spare height and should clear the first kind. It has not been run. The
router's stubborn rounds cleared the others and ended after round 63 with
the six, and the stage with filling took 82 minutes.

Result
------

With the rule in place, F2 kept about 55 tracks of vertical overflow over the
middle of the flop tables, and the third attempt (R30) spread them further.
Without it, F2 routes globally with no overflow and near timing closure, and
it is the engine's floorplan from commit f6157d2 on.

=====================  ===============  ===============  ===============
Figure                 R23 (finished)   R27 (F1)         R29 (F2)
=====================  ===============  ===============  ===============
Setup at placement     --               -27.8 ps         -7.3 ps (GP)
Worst local density    64.6% (R16 pl.)  84.6%            71.4%
Setup after the tree   --               +5.05 ps         +5.49 ps
Hold after the tree    --               +10.00 ps        +10.01 ps
Hold buffers           1,359 (R16)      2,631            1,785
Port skew SS / FF      69.9 / --        86.8 / 50.8 ps   72.9 / 41.2 ps
Global-route overflow  0 (R16)          not converged    about 55, and 0
                                                         without the rule
=====================  ===============  ===============  ===============

Finishing, the views and sign-off were not run on F2.
