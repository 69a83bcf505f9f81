..
   ---------------------------------------------------------------------------
   R22_top_route.rst  Top on the finished engine's views
   ---------------------------------------------------------------------------

R22 Top on the finished engine's views
======================================

The top of commit 0f57f7c was synthesized and placed by ``make top-place``
on 8 threads on the views of the finished engine of R21, before its ECO.
Its clock tree, routing and finishing ran on a copy of that build folder on
6 and 8 threads, with the tree's repair settings of commit ceb2522, which the
first attempt needed (ODB-0372 in the repair after the tree). The engine's
ECO (R23) then changed its views, so ``make`` would build this top again;
the top's sign-off reads the views and GDS of the engine after the ECO.

Placement
---------

.. code-block:: text

   Key input: 258 registers and 16 gates beside the key pins
   Core reset copy: 2 key input gates on u_reset_pipeline.top_rst_n_key$_DFF_P_
   3_5_place_dp  slow setup WNS -62.7 ps  TNS -1231.6 ps  fast hold WNS 0.2 ps
   3_5_place_dp  8386 cells  1257 um2  SLVT 0.0% of cells

The worst placed path runs from the table sequencer's read select through
the engines' read data to ``read_parity_error``.

Clock tree and global routing
-----------------------------

.. code-block:: text

   Clock split: 78 sinks on the north root at 417.3 um
   Clock split: 42 sinks on the south root at 217.1 um
   Clock balance: engine registers -73.5 ps after the flops (8 engines, view latency 384.5 ps, 1583 flops)
   Clock balance: 4 delay buffers ahead of the macro side, engine registers -0.8 ps after the flops
   [INFO RSZ-0032] Inserted 2747 hold buffers.
   worst slack max -3.16     worst slack min 6.54
   Total  12336569  970120  7.86%  0 / 0 / 0
   [INFO RSZ-0032] Inserted 68 hold buffers.
   global route report_worst_slack   worst slack max -101.03   tns max -1794.34

The tree took 2,747 hold buffers, against 5,166 in R19. The copy of the core
reset's third stage reaches the key valid registers with 505.7 ps to spare on
global-route parasitics, where R19 missed by 112.0 ps. The worst endpoints at
global routing are now the key deal's lane and take registers behind
``key0_valid`` and ``key1_valid`` (-101.0 ps to ``u_key_deal.key_take[1]``
through a half adder, whose output nets the flow keeps from the resizer), the
key lane select into ``u_engine7`` (-99.8 ps) and the key data registers
behind their hold buffers (-54.5 ps). Hold is met with 4.5 ps to spare.

Detailed routing and finishing
------------------------------

.. code-block:: text

   violations after each round: 6,424  1,156
