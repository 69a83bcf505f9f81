..
   ---------------------------------------------------------------------------
   R17_top_route.rst  Top with the engines' H-tree trunk, routed to GDS
   ---------------------------------------------------------------------------

R17 Top with the engines' trunk
===============================

The top of commit 72a2a0c (core clock port at mid-row, flow SDC with the
whole period on the scan inputs) was built on 6 threads on the engine's views
from its clock-tree database of R16, so that it could be placed and routed
while the engine was routed (``ENGINE_VIEW_SOURCE=4_cts``). This deviates from
the committed flow, which builds the top on the finished engine's views, and
was done for time, as in R13. The top's GDS holds the finished engine's GDS.

.. code-block:: text

   3_5_place_dp  slow setup WNS -33.8 ps  TNS -999.2 ps  fast hold WNS 1.9 ps
   3_5_place_dp  7999 cells  1253 um2  SLVT 0.0% of cells
     u_table_sequencer.read_engine[0] to u_table_sequencer.g_read_word[0].data[20]   -33.8 ps

The scan-input path of R13 (-157.1 ps) has left the list with the flow SDC's
whole-period budget on the scan inputs.

Clock tree
----------

Two trunks for the engines were tried before the committed one, each with the
engines' clock pins off the clock net while the flops' tree was built:

.. code-block:: text

   engines behind one buffer, the tree builder's balance
     [INFO CTS-0037] Total number of delay buffers: 207
     Clock balance: engine registers -195.0 ps after the flops
     hold from -222.2 ps at u_engine0/scan_in[2]; RSZ-0060 after 6,238 buffers,
     u_reset_pipeline.port_rst_n stuck at -214.8 ps
   one net with repeaters (repair_clock_nets)
     u_engine7/core_clk at 54.2 ps ... u_engine0/core_clk at 621.2 ps
     worst slack max -227.35     worst slack min -7.97
   H-tree in the north strip from the port at mid-row (committed)
     Clock balance: engine registers 9.2 ps after the flops (8 engines, view latency 385.1 ps, 1582 flops)
     Clock balance: 0 delay buffers ahead of the register side
     u_engine0..3/core_clk at 320.1 to 321.5 ps, u_engine4..7/core_clk at 295.6 to 297.0 ps
     setup before repair -213.5 ps (271 endpoints), after -119.3 ps (5 endpoints)
     [INFO RSZ-0032] Inserted 2030 hold buffers.
     worst slack max -119.27     worst slack min 10.00

The engines' registers are balanced against the flops by the middle of the
views' clock-tree latency (274.6 to 495.5 ps at the slow corner). The
remaining setup misses end at the key input's clock gates
(``u_key_input.u_gate_lane0/1.u_icg/ENA``): a gate is clocked ahead of its
branch of 129 key registers, so its enable, launched by a register of the
tree, has less than a period.

Global routing
--------------

Global routing passed pin access on the engine's views with the free edge
strips (R13 stopped there on ``u_engine0/cfg_word[1]``), and used 7.7% of the
top's tracks with no overflow. The first repair after it changed pins on a
gate behind a half adder, whose output net the clock-tree step keeps from the
resizer, and stopped after 22 minutes:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm _5379_/A2 of dont_touch net _2011_

In the committed flow the repair of that step skips pin swaps and gate
cloning and ends after the worst tenth of the endpoints
(``flow/scripts/top_route.tcl``). On global-route parasitics:

.. code-block:: text

   M2 15.62%  M3 2.67%  M4 14.88%  M5 2.13%  M6 9.77%  M7 0.01%  Total 7.74%  overflow 0
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 546 hold buffers.
   wns max -460.13   tns max -97951.88
   key0_valid to u_key_input.u_gate_lane0.u_icg/ENA                   -460.13 ps (setup, slow)
   u_engine3 to u_table_sequencer.done_flag[3]                          -123.44 ps (hold, fast)
   report_clock_skew: source latency 1087.45 ps at u_table_sequencer.cfg_start[0]/CLK

The top's tree is wire-bound. At global routing a flop is clocked up to
1,087 ps after the port at the slow corner, against about 700 ps estimated
after the tree, and at the fast corner the leaf wire to
``u_table_sequencer.done_flag[3]`` has a slew of 235 ps and 78 ps of wire
delay, behind a wire of 178 ps. The engines' trunk is balanced against the
flops at the slow corner; at the fast corner the flops are the later side,
which is the hold miss above. The key input's clock gates take their enable
straight from the key valid ports (``rtl/cls_key_input.v``), so the port's
380 ps budget and the gate's early clock leave the enable less than a period:
-93.4 ps after the tree, -460.1 ps here. Detailed routing was in its first
round when this record was written.

On a copy of R17's placement, the tree was built again twice with the flops'
tree buffered at least every 60 um (``CTS_BUF_DISTANCE``, a trial setting
that is not committed), first with the delay chain at the port and then beside
the flops' tree root (commit 08359ff):

.. code-block:: text

   chain at the port:        engine registers 17.9 ps after the flops, 1 stage, -51.0 ps after it
                             worst slack max -105.60     worst slack min 10.01
   chain beside the root:    engine registers 17.9 ps after the flops, 1 stage, -6.6 ps after it
                             worst slack max -103.69     worst slack min 10.00

Neither was routed.

The top's first detailed-routing round, on 6 threads beside the engine's,
took 38 min 48 s and left 5,571 violations, more than its 7.7% track use
suggests: 1,128 end-of-line keep-outs and 565 shorts on M2, 675 rechecks on
M2, and 211 shorts on M6. Where they lie (engine edges, supply straps or the
north and south strips) was not examined; the session ended in the second
round.
