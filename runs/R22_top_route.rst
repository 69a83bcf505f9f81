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

Detailed routing ran on 8 threads in 5,738 s, beside the engine's ECO trials:

.. code-block:: text

   violations after each round: 6,424  1,156  1,063  31  3  3  0
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 553673 um.   Total number of vias = 146074.
   [INFO ANT-0002] Found 0 net violations.
   finish report_worst_slack   worst slack max -89.06   tns max -6742.55

The finishing report ran with the engine's views after its ECO (R23), and
the GDS holds the engine's GDS after the ECO. The picture
``runs/cls_top_route.png`` is the flow's final image of this run, scaled to
800 pixels.

Sign-off
--------

``make bumps`` gave the same 119 bump sites as R19. ``signoff run
signoff/cls_top.toml -j 8 --record`` then ran on this top with the engine of
R23:

.. code-block:: text

   fail setup/func/SS: -0.089057 ns (at least 0), u_engine0/result_valid to u_gather_west.u_gate_lane0.u_icg/ENA; 201 of 6309 endpoints miss
   fail hold/func/FF: -0.046575 ns (at least 0), scan_in[10] to u_engine2/scan_in[2]; 251 of 6163 endpoints miss
   fail port_skew/func/SS/core_clk: 0.08388 ns (at most 0.04), u_result_output.result1_valid$_SDFF_PN0_/CLK at 0.7157, mean 0.6318
   fail slew/func/TT: 162.85 ps (at most 60), u_key_deal.key_take[4]$_SDFF_PN0_/CLK; 30 of 1875 pins over
   fail slew/func/SS: 133 pins over; worst place9638/Y 0.5074 ns (at most 0.32)
   fail drop/VDD: 6.0101 % (at most 2), 42.1 mV at place9575 (338.796, 24.57)
   fail drop/VSS: 14.468 % (at most 2), 101 mV at place10139 (463.59, 24.84)

The run took 5,150 s, most of it in DRC. DRC (on 585 of the die's 2,924
windows, as the command draws them), LVS, equivalence, crossings, routing,
the grid, power, the bench, gate-level simulation, coverage and mutants
passed. Levels failed because the engine's own run fails. The hold misses run from the scan
inputs straight into the engines' scan_in pins, whose fast views ask 181.8 to
195.7 ps of hold, the same before and after the engine's ECO; the flow found
hold met at global routing, so its two-corner session and sign-off's
one-corner sessions disagree on these paths.
The IR drop lies in the south strip and its cause is not found yet. R19 gave
-215.3 ps of setup, -23.5 ps of hold, 129.9 ps of port skew and 267.3 ps of
clock slew on the engine's clock-tree views.

The hand-off views of this top were written by ``make handoff`` with the
finished stages of both levels named up to date (``-o``), since the engine's
ECO changed the views that the top's stage keys hold. The own checks on these
layouts are listed in ``runs/own_checks.rst``.
