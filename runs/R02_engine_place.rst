..
   ---------------------------------------------------------------------------
   R02_engine_place.rst  Engine placement after the parity select change
   ---------------------------------------------------------------------------

R02 Engine through placement, parity row selected at edge 15
============================================================

The engine of commit 7fee703 was run again through placement by
``make engine-place`` on 6 threads, with the settings of R01.

.. code-block:: text

   3_3_place_gp  slow setup WNS -21.1 ps  TNS -144.0 ps  fast hold WNS -13.1 ps
   3_3_place_gp  18975 cells  3385 um2  SLVT 0.0% of cells
   3_5_place_dp  slow setup WNS -2.2 ps  TNS -2.6 ps  fast hold WNS -13.0 ps
   3_5_place_dp  18980 cells  3386 um2  SLVT 0.0% of cells

   Startpoint: u_final0.u_macro (fakeram_256x128, clock to rd_out 239.8 ps)
   Endpoint:   u_final_stage.parity_row_bits[15]
    355.2  AO222x2 (bank and entry select of the final word)
    419.7  OR5x1
    661.6  BUFx3 (row select on rule[9:6])
    746.2  parity_row_bits[15]/D     slack -2.2 ps

The stored parity select has left the action output path. The worst path is
now the final SRAM read, through the entry select, into the row select of the
parity bits, 2.2 ps short after detailed placement and 21.1 ps short after
global placement, within the 40 ps allowed at this stage. Timing repair after
the clock tree is expected to close it.

The floorplan check of the same run (``scripts/check_floorplan.py``) passed
every rule. Utilization outside the macros is 40.3% in the 85.91 x 269.46 um
core, whose height is set by the three 84 um macro tiers, so 52% is out of
reach at this stage. Clock tree, hold and repair buffers will raise it. The
figure is a miss against the specification's 52% at RTL freeze and stands in
signoff/pending.

Cell counts: 17,864 cells at synthesis (11 macros and 88 clock gates
included), 18,980 after placement.
