..
   ---------------------------------------------------------------------------
   R18_top_clock.rst  Top clock tree across the engine row
   ---------------------------------------------------------------------------

R18 Top clock tree across the engine row
========================================

The top of commit cfb2311 (one key clock gate per 16-bit group and lane) was
built on 3 threads on the engine's clock-tree views of R16
(``ENGINE_VIEW_SOURCE=4_cts``, as in R17), with ``CTS_BUF_DISTANCE = 60`` as an
uncommitted trial setting, while the engine was routed on 12 threads. Trials
on copies of its databases followed; each is named below with the commit that
holds its change. Figures come from ``report_checks`` and
``report_clock_skew`` on the named database, at the slow corner for setup and
the fast corner for hold.

Placement and clock tree
------------------------

.. code-block:: text

   3_5_place_dp  slow setup WNS -34.5 ps  TNS -1559.8 ps  fast hold WNS 2.2 ps
   3_5_place_dp  8046 cells  1260 um2  SLVT 0.0% of cells
   Clock balance: engine registers 168.4 ps after the flops (8 engines, view latency 385.1 ps, 1582 flops)
   Clock balance: 9 delay buffers ahead of the register side, engine registers 4.0 ps after the flops
   [INFO RSZ-0032] Inserted 2730 hold buffers.
   worst slack max -76.19     worst slack min 10.03

After the tree (placement parasitics) the sixteen key clock gates were the
worst endpoints, from -85.9 to -97.0 ps:

.. code-block:: text

   key1_valid (in)                         380.0 input delay at the mean register clock
   wire2533, place9446, place9445, place9443  4 buffers, 245 ps
   u_key_input.g_group[5].u_gate_lane1.u_icg/ENA   -96.96 ps

The key input registers and gates stood at x = 287 to 334 um in the south
strip, about 300 um east of their pins, pulled by the key deal's fanout to the
engines. Splitting the gate (cfb2311) had left the miss as it was (R17: -93.4
ps with one gate per lane).

Global routing
--------------

The flow's global-routing step ran with its repair (1,811 s). Its repair log
started at -334.6 ps (``u_engine0/cfg_word[2]``) and its hold repair at
-304.8 ps (``u_table_sequencer.pending[2]``). After it:

.. code-block:: text

   setup  u_result_output.u_gate_lane0.u_icg/ENA                   -317.55 ps
   hold   u_reset_pipeline.port_rst_n/D                            -192.89 ps
   source latency 1079.08 ps at u_table_sequencer.cfg_word[1]/CLK
   delaybuf_20_core_clk/Y  70.9 fF  ->  clkbuf_regs_0_core_clk/Y   337.1 ps

The tree builder takes the 40 clock gates for macro sinks and the 78 ungated
registers for a tree of their own (``CTS-0011``), and clustered the gates in
fours across up to 547.2 um (``CTS-0029``). The registers' tree hung on one
wire of 70.9 fF.

Trials on the placed database
-----------------------------

Each trial built the tree again on R18's placement and then ran global
routing without repair (``global_route -allow_congestion``, then
``estimate_parasitics -global_routing``):

.. code-block:: text

   gates clustered within 60 um (f0a61fc)    after the tree -82.31 / +10.00, 1,415 hold buffers
                                             global route: setup -781.2 (u_engine7/key_lane0[1]), hold -511.3
                                             flops clocked up to 1,473.8 ps
   the same, routed up to M8 (not allowed)   setup -144.8, hold -32.7, flops up to 693.9 ps
   north and south roots (ba6513e)           after the tree -81.30 / +10.02, 2,049 hold buffers
                                             global route: setup -147.4 (key gate), -135.9 (gather gate), hold -21.0
                                             flops clocked up to 824.0 ps

With the gates clustered closely, the worst clock wires still took 277.8,
341.8 and 298.5 ps (72.4, 73.0 and 78.5 fF). They joined buffers in
neighbouring channels at mid-row, for example ``delaybuf_27_core_clk`` at
(522.0, 162.8) um to ``delaybuf_28_core_clk`` at (426.2, 162.8) um across
``u_engine4``: the tree builder spreads one H-tree over the flops of both
strips with its branch points in the middle of the engine row, and the top
crosses the row on M7 only, which runs north to south, so such a branch goes
round the engine through a strip. Routing up to M8 removed the detours but
the requirements limit the top to M1 to M7. Splitting the flops and gates at
mid-row between a root in each strip (``top_clock_prepare.tcl``) keeps every
branch within its strip and the channels it reaches.

Key input placement
-------------------

With the key input's 258 registers and 16 gates fixed beside the key pins
during global placement and freed for legalisation
(``flow/scripts/top_key_place.tcl``), a copy of R18's placement had them at
x = 2 to 18 um, y = 2 to 27 um, and the gates left the worst endpoints before
the tree. The top's core scan chain, which ends at these registers, then had
-196.0 ps to ``scan_out[32]`` at the middle of the north edge; that pin now
stands at the west end of the north edge (``top_pins.tcl``). A first attempt
that moved the cells after global placement left their port buffers and
reset gate behind (-281.5 ps from ``key1_valid``), and a placement region was
ignored by the global placer.
