..
   ---------------------------------------------------------------------------
   R19_top_route.rst  Top with the key input at the west edge and split roots
   ---------------------------------------------------------------------------

R19 Top with the key input at the west edge and split roots
===========================================================

The top of commit ba6513e was built on 3 threads through global routing on
the engine's clock-tree views of R16 (``ENGINE_VIEW_SOURCE=4_cts``), beside
the engine's detailed routing, and routed in detail on 10 threads. As in R13
and R17 this deviates from the committed flow, which builds the top on the
finished engine's views, and was done for time; the GDS holds the finished
engine's GDS (R20).

Placement and clock tree
------------------------

.. code-block:: text

   Key input: 258 registers and 16 gates beside the key pins
   Scan chain scan_in[32] to scan_out[32] on core_clk: 1580 flops, 7077 um between flops
   3_5_place_dp  slow setup WNS -66.5 ps  TNS -1748.6 ps  fast hold WNS -0.0 ps
   3_5_place_dp  8524 cells  1284 um2  SLVT 0.0% of cells
   Clock split: 78 sinks on the north root at 414.1 um
   Clock split: 41 sinks on the south root at 224.8 um
   Clock balance: engine registers -101.4 ps after the flops (8 engines, view latency 385.1 ps, 1582 flops)
   Clock balance: 6 delay buffers ahead of the macro side, engine registers 6.2 ps after the flops
   [INFO RSZ-0032] Inserted 5166 hold buffers.
   worst slack max 1.73     worst slack min 10.02

Of the 5,166 hold buffers, 1,028 stand before the key input registers and
1,799 before the key pins' input buffers (7 a bit), and 539 before
``u_engine3``'s inputs. At the fast corner the key registers were clocked
122 ps after the register that sets the port budgets (719.8 against 597.4 ps
for ``key0_data[5]``): the leaf of the south tree that feeds the key gates
drove 139.8 ps of wire to the west strip.

Global routing
--------------

.. code-block:: text

   Total  12336580  973630  7.89%  0 / 0 / 0
   [INFO RSZ-0032] Inserted 70 hold buffers.
   wns max -111.99     tns max -5301.97
   u_reset_pipeline.top_rst_n to u_key_input.lane0_valid              -111.99 ps (setup, slow)

Setup was -109.0 ps at the end of the repair and hold met, against -460.1 and
-124.1 ps in R17. The worst path runs from the core reset's third stage in
the north strip to the key valid registers in the south-west corner. The
reset pipeline's RTL leaves copies of that stage to the flow, because
synthesis merges equal registers; no copy is made yet (top_reset_copy).

Detailed routing and finishing
------------------------------

Detailed routing ran on 10 threads in 5,485 s beside the engine's (R20):

.. code-block:: text

   violations after each round: 6,627  1,343  860  34  2  2  0
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 555178 um.   Total number of vias = 161098.
   [INFO ANT-0002] Found 0 net violations.

The finishing steps ran in 1,000 s on 4 threads (``do-finish``); the GDS
merge was not run, because the top's GDS holds the engine's, which R20 has not
written. The flow's final report gives -100.6 ps of setup at the slow corner.
The picture ``runs/cls_top_route.png`` is the flow's final image of this run,
scaled to 800 pixels.

First whole sign-off run
------------------------

``signoff run signoff/cls_top.toml -j 6 --record`` took 1,412 s and wrote
``runs/signoff.csv``. Bump sites came from the finished database
(``make bumps``: 119 bumps, 180 VDD and 177 VSS points).

.. code-block:: text

   SIGNOFF FAIL cls_top (not signed off): 10 passed; failed: gatesim, equiv, rtl, placement, macros,
   grid, routing, antenna, corners, parasitics, record; open: structure, crossings, power, ir, drc, lvs,
   slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults
   fail setup/func/SS: -0.21532 ns (at least 0), scan_in[32] to u_table_sequencer.g_capture[0].rdata[30]$_DFF_P_/SI; 187 of 6307 endpoints miss
   fail hold/func/FF: -0.023492 ns (at least 0), u_table_sequencer.cfg_table[1]$_DFF_P_/QN to u_engine4/cfg_table[1]; 104 of 6161 endpoints miss
   fail port_skew/func/SS/core_clk: 0.12987 ns (at most 0.04), u_result_output.result1_valid$_SDFF_PN0_/CLK at 0.8272, mean 0.6974
   fail slew/func/TT: 267.27 ps (at most 60), u_key_deal.key_lane[7]$_DFF_P_/CLK; 24 of 1874 pins over
   fail slew/func/SS: 209 pins over; worst place9792/Y 0.4742 ns (at most 0.32)
   fail unlisted/func: 280 crossings with no [[crossing]] entry
   fail unread_input: ahb_htrans[0]
   error run: macro cls_engine: there is no file build/cls_engine/results/asap7/cls_engine/base/6_final.gds

The eleven failed checks passed their items and failed only because the open
items list still named them; those rows are gone. Bench, coverage, mutants,
size, design, sdc, constrained, exceptions and goals passed. DRC, LVS, power,
IR drop and levels need the engine's GDS. After the run, the crossings were
listed by the specification's schemes and ``ahb_htrans[0]`` as an unread
input with its reason; ``--only crossings`` and ``--only structure`` then
passed on the same layout (commits 4fd9340 and the one after it). The setup
miss at ``scan_in[32]`` shows that the functional mode times the scan inputs
against the key budget, which the flow's SDC leaves at the whole period; the
core chain's input pin now stands beside the chain's start (4fd9340).
