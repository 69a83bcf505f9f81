..
   ---------------------------------------------------------------------------
   R16_engine_route.rst  Engine with SRAM clock taps, routed to GDS
   ---------------------------------------------------------------------------

R16 Engine with SRAM clock taps
===============================

The engine of commit e7d7942 was built from synthesis on 8 threads. Its
placement equals that of R15:

.. code-block:: text

   3_5_place_dp  slow setup WNS -39.0 ps  TNS -527.0 ps  fast hold WNS -15.3 ps
   3_5_place_dp  19045 cells  3384 um2  SLVT 0.0% of cells

Clock tree
----------

Three ways of clocking the SRAMs were tried on that placement, each with the
stock tree for the registers and clock gates:

.. code-block:: text

   SRAM clock pins on the nearest leaf of the ungated register tree
     u_action.u_macro/clk on clknet_2_2__leaf_core_clk_regs, driver 117.3 um away
     hold before repair -258.7 ps at u_action.u_macro/addr_in[2]; RSZ-0060 after 4,700 buffers
   SRAM clock pins on a trunk of their own, balanced by the mean slow arrival
     Clock balance: macro registers -45.1 ps after the flops (11 macros, 5189 flops)
     Clock balance: 2 delay buffers ahead of the macro side, -0.9 ps
     fast corner: u_sa_lo_walker.level[0] clocked at 279.7 ps, u_sa_lo.u_macro/clk at 518.3 ps
     hold before repair -222.3 ps at u_sa_lo.u_macro/addr_in[6]
   Each SRAM on a buffer of its own, from the nearest ungated net of the tree
     u_sa_lo.u_macro/clk tapped from clknet_leaf_0_core_clk, nearest sink 6.0 um away
     (the eleven taps lie 3.0 to 19.1 um from the nearest register or gate clock pin)
     setup before repair -51.4 ps (26 endpoints), hold -69.0 ps (666 endpoints, scan inputs)
     [INFO RSZ-0032] Inserted 1359 hold buffers.
     worst slack max 6.85     worst slack min 10.00

The trunk of its own is wire-bound: three repeaters of about 65 ps each
reach the far SRAMs, and wire delay does not shrink at the fast corner as the
register tree's cell delay does. Balanced by its mean at the slow corner, it
clocked the SRAMs about 240 ps after their address registers at the fast
corner. A tap from the nearest ungated net of the tree follows the registers
that talk to the SRAM at every corner, and is now the committed structure.
The engines at the top keep a trunk of their own, since their own latency is
cell-bound as well (``cts_prepare.tcl``, ``cts_finish.tcl``).

Global routing
--------------

.. code-block:: text

   M2  31.20%   M3  60.20%   M4  22.16%   M5  32.85%   M6  19.75%   Total 33.18%   overflow 0
   [INFO GRT-0018] Total wirelength: 421404 um
   repair on global-route parasitics: setup +7.5 ps, hold from -55.0 ps (451 endpoints)

Detailed routing
----------------

Detailed routing started from that database on 8 threads and was still
running when this record was written:

.. code-block:: text

   round 0   [INFO DRT-0199]   Number of violations = 19576.   (about 35 minutes)
   round 1   [INFO DRT-0199]   Number of violations = 5458.    (47 min 50 s)
   round 2   [INFO DRT-0199]   Number of violations = 5075.    (49 min 57 s)
   round 3   Completing 70% with 3241 violations.
   after round 2:  Metal Spacing M3 882, eolKeepOut M2 1005 M3 589 M4 313,
                   Short M2 255 M3 439, EOL M2 206 M3 190, CutSpcTbl V3 156 V4 112

Most violations are M2 and M3 spacing and end-of-line rules. A second copy of
the clock-tree database was routed globally with 0.30 of M2's and 0.40 of
M3's tracks held back (0.15 above), so that their demand would move to M4 to
M6 (22 to 33% used): global routing still had overflow after 30 extra rounds
and a second series was started with the non-default rule of a flop-table
clock net dropped (GRT-0273). The copy was stopped, and the adjustment of 0.15
on every layer stays.

The first route was then stopped, since its rounds would not end within the
session. A third copy was placed again with a placement density of 0.50
(0.60 in the committed flow) and one site of padding on each side of every
cell at detailed placement, so that the flop tables would spread (trial
settings on the command line, not committed):

.. code-block:: text

   3_5_place_dp  slow setup WNS -77.5 ps  TNS -1069.8 ps  fast hold WNS -16.7 ps
   3_5_place_dp  19411 cells  3423 um2  SLVT 0.0% of cells
   after the tree: worst slack max -19.28, worst slack min 10.01, 1121 hold buffers
   global routing: still in its extra rounds (18 of 30) where the committed
   placement had converged after 8

Spreading cost 38 ps of setup at placement and made global routing harder,
not easier: the crowding is in the channels between the SRAM tiers, which a
lower density fills further. A next run should route the engine's detailed
rounds on all cores, with nothing else running.

``runs/cls_engine_cts.png`` is the engine after its clock tree, drawn by
``scripts/layout_picture.py`` from a DEF written from ``4_cts.odb``: the three
SRAM tiers, the cells in the 12 um channels between facing SRAMs, and the flop
tables in the north-east slot. Where the router's violations lie was not
examined.
