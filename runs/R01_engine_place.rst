..
   ---------------------------------------------------------------------------
   R01_engine_place.rst  First placement of the engine
   ---------------------------------------------------------------------------

R01 Engine through placement, first RTL
=======================================

The engine RTL of commit 92cfc44 was synthesized and placed at the slow
corner (SS, 0.63 V, 100 C) by ``make engine-place`` on 6 threads, with scan
flops, clock gates, 5% OCV, 10% derate on the typical-only SRAM views and
25 ps of setup uncertainty in the timing. Figures that rest on the SRAM
views are estimates.

The timing report after global and detailed placement reads:

.. code-block:: text

   3_3_place_gp  slow setup WNS -3.7 ps  TNS -3.7 ps  fast hold WNS -16.5 ps
   3_3_place_gp  19139 cells  3398 um2  SLVT 0.0% of cells
   3_5_place_dp  slow setup WNS 6.2 ps  TNS 0.0 ps  fast hold WNS -16.1 ps

   Startpoint: u_final_stage.parity_index[3]$_DFF_P_
   Endpoint:   u_final_stage.result_data[7]$_DFF_P_
     94.0  parity_index[3]/QN
    480.5  OR4x1 (end of the 256:1 select of the stored parity bits)
    607.0  XNOR2x2 (stored bit against the word parity)
    732.5  result_data[7]/D          slack 6.2 ps

Timing met, but the worst path was the action output path (edge 15 to 16),
where the plan keeps 100 ps of setup slack for the fail-closed change. Half of
the path was the 256:1 select of the stored action parity bit, taken from the
full rule index registered at edge 15.

Fix: the row of sixteen parity bits is now selected at edge 15 with the upper
four index bits, so only a 16:1 select on a registered column stays on the
action output path (commit 7fee703, run R02).

Not checked in this run: hold (the fast-corner figure is before any hold
repair), routing, and the top level.
