..
   ---------------------------------------------------------------------------
   R27_engine_floorplan_f1.rst  Engine at its 52% outline, first floorplan
   ---------------------------------------------------------------------------

R27 Engine at its 52% outline, first floorplan
==============================================

The outline goal of 22,540 um2 leaves 7,569 um2 of core outside the macros,
52% at the finished engine's 3,949 um2 of cells. Three tiers of 84 um macros
need 252 um, so the core is 88.506 x 252.45 um (die 88.506 x 254.61 um,
22,534 um2), which leaves two channels of 10.81 um and no register bands.

The plan (F1) kept the pairs and the tiers of R23, abutted the tiers and the
backs of the two pairs, and moved ``port_pair`` to tier 3 so that the free
area became the tier-2 slot of column 3, between the registers of edges 7 to
13. It also carried the clock and fanout rework that had been tried on R16's
placement (buffer list BUFx4f, BUFx6f and BUFx8, sink clusters of 16 within
20 um, no dummy loads, delay-chain stages resized, far leaves split, early
port branches delayed; ``set_max_fanout 32`` in the flow SDC).

Review of the plan
------------------

The plan was reviewed against the requirements before the run, with
measurements on R16's and R23's databases. The findings that changed it:

* With 1 um halos the rows outside the macros hold 6,631 um2, so the
  finished cells would fill 61.4% of them. The halo became 0.5 um (7,098
  um2 of rows).
* The flop tables (1,428 um2 with their clock buffers in R23) and the
  ``addr_pair`` logic would fill 74% of the tier-2 free slot, and a 90%
  partial blockage over it caps nothing. The blockage was dropped.
* Moving ``port_pair`` to tier 3 puts about 285 macro pins beside a 10.8 um
  stretch of channel 2 that also holds the action output path. It stayed in
  tier 2, so F1 as run has the free area of R23, the north half of the tier-2
  slot of column 3 and the tier-3 slot above it.
* At a die height of 254.61 um the last M6 strap pair fell inside the 0.3 um
  strip that the abstract opens over the north pins. The M6 offset became
  1.2 um, which ends the last pair 4.3 um below the edge.

Run
---

Synthesis, floorplan and placement by ``make engine-place`` on 8 threads in a
scratch checkout. The first placement, with 1 um halos and a density of
0.60, stopped in global placement (``GPL-0305 RePlAce diverged``, overflow
held at 0.11). The second, with 0.5 um halos and 0.62:

.. code-block:: text

   3_5_place_dp  slow setup WNS -27.8 ps  TNS -183.1 ps  fast hold WNS -13.3 ps
   3_5_place_dp  19752 cells  3449 um2
   FAIL  local cell density  worst 84.6% in the 10 um window at (76.0, 227.1) um, limit 60%

The first tree ran out of hold buffers (``RSZ-0060 Max buffer count reached``
after 5,003). Each SRAM had been hung on the nearest ungated net of the
register tree, which lies behind the 177 ps delay chain that balances the
ungated registers against the gated branches, so the SRAMs were clocked up to
73 ps after their write-data registers at the fast corner, against the
macros' 50 ps of hold. ``cts_finish.tcl`` now hangs each SRAM on the latest
ungated net within 50 um that clocks it 70 ps (the tap buffer and 25 ps)
ahead of the earliest register that launches into its inputs. The tree then
closed with 2,631 hold buffers:

.. code-block:: text

   worst slack max 5.05
   worst slack min 10.00
   MEASURE port skew slow 86.8 ps (u_command.command_parity at 484.9), 103 of 278 over 40
   MEASURE port skew fast 50.8 ps, 2 of 278 over 40

Global routing at the flow's layer adjustment of 0.15 did not converge. It
ran 30 extra rounds, disabled the clock nets' non-default rule and ran 30
more, with 1,000 to 10,000 tracks of overflow in the congestion reports. A
copy at 0.25 held 11,190 after 25 rounds. Both were stopped. The overflow
lies at the south end of the north-east free area (y = 114 to 126 um), where
the flop tables meet the rest of the engine, east-west across the whole
width, and in channel 2 beside ``addr_pair``.

Result
------

F1 fails at global routing. The cells crowd the north-east free area (84.6%
in a 10 um window) and the wires between it and the west cross one narrow
band. The next floorplan (R29) moves the free area to the middle of the east
side. Part of F1's overflow came from the clock tree's non-default rule,
found in R29 and R31, and F1 was not run again without it.

=====================  ===============  ===============
Figure                 R23 (finished)   R27 (F1)
=====================  ===============  ===============
Die                    91.908 x 271.62  88.506 x 254.61
Die area               24,964 um2       22,534 um2
Channels               12 um            10.81 um
Setup after the tree   --               +5.05 ps
Hold after the tree    --               +10.00 ps
Hold buffers           1,359 (R16)      2,631
Worst local density    64.6% (R16 pl.)  84.6%
Global-route overflow  0 (R16)          not converged
=====================  ===============  ===============

Detailed routing, finishing and sign-off were not run.
