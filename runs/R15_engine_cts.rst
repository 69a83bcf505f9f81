..
   ---------------------------------------------------------------------------
   R15_engine_cts.rst  Engine with M5 straps at the core and a new clock setup
   ---------------------------------------------------------------------------

R15 Engine with the fixes of R12 to R14
=======================================

Commit 4de0fe0 was built from synthesis on 6 threads in a build folder of its
own: M5 straps ending at the core, SRAM clock pins only on leaves that clock
registers, clock gates without insertion-delay padding
(``-no_insertion_delay``), and the repair after global routing restored.

.. code-block:: text

   Engine cells 3257 um2, macros 14747 um2, utilization outside the macros 32.5%, height for 52% 228.61 um
   3_3_place_gp  slow setup WNS -40.9 ps  TNS -495.3 ps  fast hold WNS -15.9 ps
   3_5_place_dp  slow setup WNS -39.0 ps  TNS -527.0 ps  fast hold WNS -15.3 ps
   3_5_place_dp  19045 cells  3384 um2  SLVT 0.0% of cells
   PASS  utilization outside the macros  33.8% ...   check_floorplan: all rules passed

The tree was worse for hold than the stock one of R11:

.. code-block:: text

   u_final0.u_macro/clk on clknet_4_9_0_core_clk, driver 91.7 um away
   [INFO RSZ-0046] Found 1071 endpoints with hold violations.
        0 | ... | -123.808 | -36976.148 | u_final_stage.result_lane$_DFF_P_/SI
    final | ... |  -57.705 |  -7833.292 | u_final_stage.tag_held[1]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 231 hold buffers.
   worst slack max 5.44     worst slack min -57.70

Without the padding the gated branches spread further apart, not closer, and
the ungated register tree has few leaves, so three SRAMs hang 62 to 92 um from
theirs. ``-no_insertion_delay`` was taken out again. The engine's clock tree
needs a structure of its own: the gated branches balanced by depth and load,
and SRAM leaves placed beside the SRAMs.
