..
   ---------------------------------------------------------------------------
   R08_engine_place.rst  Engine placement with the two-step misc select
   ---------------------------------------------------------------------------

R08 Engine through placement in the CI run
==========================================

The CI run of commit ff60475 on a fresh clone placed the engine again, on 8
threads and with the flow SDCs that give ``scan_en`` the whole period. It
missed by 65 ps after detailed placement, on a path that R02 had not shown:

.. code-block:: text

   3_5_place_dp  slow setup WNS -65.1 ps  TNS -241.4 ps  fast hold WNS -13.1 ps
   Startpoint: u_flop_tables.protocol_dscp_select[18]
   Endpoint:   u_flop_tables.misc_label[0]         slack -65.1 ps
     eleven AND4, AND5 and OR3 levels and eight buffers across the flop-table area

The 512-entry misc select spans the whole flop-table area and depends on
where the placer puts the table. The select now takes two cycles (eight
partial labels at edge 8, the misc label at edge 9, within the schedule), and
CI runs the flow on 6 threads, as the recorded runs, so that its placement
repeats them. The CI run of commit 4375144 on a fresh clone gave:

.. code-block:: text

   3_3_place_gp  slow setup WNS -37.2 ps  TNS -905.4 ps  fast hold WNS -14.8 ps
   3_3_place_gp  18966 cells  3385 um2  SLVT 0.0% of cells
   3_5_place_dp  slow setup WNS -11.8 ps  TNS -22.5 ps  fast hold WNS -14.3 ps
   3_5_place_dp  18967 cells  3385 um2  SLVT 0.0% of cells

   u_final_stage.parity_row_bits[7]   -11.76  (final SRAM, entry select, parity row select)
   u_final_stage.parity_row_bits[0]    -3.23
   u_final_stage.result_data[16]       -2.71  (action output path)

The misc path has left the list. The worst path is again the final SRAM read
into the parity row select, as in R02. The action output path is 2.7 ps
short, so the 100 ps that the plan keeps there for the fail-closed change is
not met at placement. It stands in signoff/pending. Utilization outside the
macros is 40.8%.
