..
   ---------------------------------------------------------------------------
   R31_engine_clock_rework.rst  Tree, fanout and SRAM taps on R23's floorplan
   ---------------------------------------------------------------------------

R31 Tree, fanout and SRAM taps on R23's floorplan
=================================================

R23 missed setup at the loads of ``key_lane`` (one BUFx10 for 129 loads),
slew at 38 pins, clock-pin slew (237.8 ps at TT) and port-register skew
(69.9 ps), and its 69 ungated BUFx24 drew most of its idle power. R31 puts
the changes for those on R23's own floorplan, to judge them apart from the
outline work of R27 to R30:

* ``set_max_fanout 32`` and ``set_max_transition 250`` (ps) in the flow SDC.
* Tree buffers BUFx4f, BUFx6f and BUFx8, sink clusters of 16 within 20 um, no
  dummy loads (``CTS_ARGS``), and ``engine_clock_balance.tcl``: delay-chain
  stages with near loads resized to BUFx2, far leaves split, early
  port-register branches delayed.
* Each SRAM hung on the latest ungated net within 50 um that clocks it 70 ps
  ahead of the earliest register launching into it at FF (``cts_finish.tcl``).

.. code-block:: text

   3_5_place_dp  slow setup WNS -43.7 ps  TNS -873.2 ps  fast hold WNS -14.2 ps
   PASS  local cell density  worst 64.4% in the 10 um window at (66.0, 245.1) um
   Delay chains: 16 of 45 stages resized to BUFx2_ASAP7_75t_L
   Clock leaves: 184 buffers beside clock pins over 35 um from their driver
   [INFO RSZ-0032] Inserted 2300 hold buffers.
   worst slack max 5.06
   worst slack min 10.02

The ``key_lane`` net became a tree of four buffers of at most 32 loads, with
its loads' slew at 117 ps at SS on placement parasitics. With the SRAMs
clocked 45 ps ahead instead of 70, the tree needed 2,838 hold buffers.

Global routing kept 671 tracks of overflow, 600 of them in one bin above
``port_pair``, where the congestion report charged one gated clock net of
the flop tables with 200 tracks in a gcell of capacity 1 (the tree
builder's default double-spacing rule). Built again with ``-apply_ndr none``,
the tree gave the same slack, and global routing converged with no overflow
(504,500 um of wire). The rule is off in the engine's flow from commit
f6157d2 on.

================================  ==============  ==============
Figure                            R16             R31
================================  ==============  ==============
Setup after the tree              +6.85 ps        +5.06 ps
Hold after the tree               +10.00 ps       +10.02 ps
Hold buffers at the tree          1,359           2,300
Overflow at global routing        0               671, and 0 without the rule
================================  ==============  ==============

The flow SDC of commit f6157d2 keeps the fanout limit only. The slew limit
was tried here and not carried to F2 (R29), whose run was already under way.
Detailed routing, finishing and sign-off were not run on this floorplan.
