..
   ---------------------------------------------------------------------------
   R10_engine_route.rst  First engine global route, stopped on overflow
   ---------------------------------------------------------------------------

R10 Engine global route with 9 um channels
==========================================

The engine was taken from synthesis through the clock tree on 8 threads, on
the uncommitted flow changes that commit 526e1f5 later carried, with
the flow SDC that leaves ``scan_en`` untimed, the SRAM clock pins joined to
the register tree after it was built, and one timing repair after the tree
against the port budgets of the built tree.

.. code-block:: text

   3_5_place_dp  slow setup WNS -32.5 ps  TNS -458.7 ps  fast hold WNS -13.7 ps
   4_1_cts       worst slack max -27.65  worst slack min 10.00

Global routing with the platform's layer adjustment of 0.25 did not converge.
Its overflow fell from 98,183 to about 18,000 tracks by the tenth of thirty
extra rounds and then stayed there (18,812 at round 25), where the run was
stopped:

.. code-block:: text

   [INFO GRT-0053] Routing resources analysis:
   M2  Horizontal  295441  212193  28.18%     M5  Vertical  536069  379070  29.29%
   M3  Vertical    398464  296224  25.66%     M6  Horizontal 553982 375778  32.17%
   congestion-25.rpt  6,920 boxes, overflow 18,812 (4,684 vertical, 2,236 horizontal)
     x 50 to 60 um: 2,308 boxes    y 160 to 220 um: 6,081 boxes

The boxes lie over the west column of pair B and in the channel beside the
flop tables, from the top of tier 2 to the middle of tier 3. Global placement
had reported 63% of the free area filled (4,020 of 6,382 um2 between the
halos) and 11.5% of its tiles overflowed. The same clock-tree database routed
with an adjustment of 0.10 had 1,062 tracks of overflow after five rounds, in
a scratch run that was stopped there.

Two changes followed. The channels of both pairs grow from 9 to 12 um, so
that the engine is 91.91 um wide and the placed cells fill less of it, and
global routing takes 0.15 of each layer instead of 0.25
(``flow/scripts/route_layers.tcl``). The top outline follows the engine's LEF.
