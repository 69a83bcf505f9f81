..
   ---------------------------------------------------------------------------
   R05_top_place.rst  First placement of the top level
   ---------------------------------------------------------------------------

R05 Top through placement on the engine's abstract
==================================================

The top of commit 645ba94 (RTL unchanged since 7fee703) was synthesized and placed by ``make top-place``
on 6 threads. The eight engines are hard macros on the LEF and the slow and
fast Liberty views written from the placed engine of R02, so every boundary
slack rests on that engine's timing model (an estimate: it holds the
typical-only SRAM views and no clock tree). Synthesis took 57 s, the
floorplan 121 s and placement 1,507 s.

.. code-block:: text

   3_3_place_gp  slow setup WNS -34.7 ps  TNS -7544.6 ps  fast hold WNS 1.6 ps
   3_5_place_dp  slow setup WNS -33.4 ps  TNS -6836.4 ps  fast hold WNS 1.5 ps
   3_5_place_dp  7699 cells  1217 um2  SLVT 0.0% of cells

   group path delay (crossings)
   u_ahb_slave.rdata[39]/SE   scan_en at 380 ps, six buffers     slack -33.4 ps

   group core_clk (engine boundary)
   Startpoint: u_key_deal.key_lane1[10]   (mid-row highway register)
   Endpoint:   u_engine7/key_lane1[10]    (engine input, 197.8 ps setup in its view)
     85.9  key_lane1[10]/QN
    566.9  seven BUFx6f_ASAP7_75t_L over about 350 um
    598.9  u_engine7/key_lane1[10]   required 577.2   slack -21.7 ps

Both levels are within the 40 ps allowed at this stage.

The worst path is not functional. The flow SDC times ``scan_en`` as a
core_clk input with the key budget, so its buffer tree to the fabric-domain
flops fell under the 800 ps bound of the crossings. Both sign-off modes hold
``scan_en`` by case analysis. The flow SDCs of both levels now give
``scan_en`` the whole period and no longer carry the multicycle path from it,
which had no proof. The next top run shows the effect.

The engine boundary is the real limit. The key highway registers at mid-row
drive 256 bits to all eight engines, and the farthest engine (u_engine7)
is reached through seven buffers. Splitting the highway stage into a west and
an east copy would halve that distance. It is listed as the first change of
the next pass.

The top has 4,867 standard cells at synthesis and 7,699 after placement,
against the plan's estimate of 12,000. The outline is 802.97 x 333.78 um
(2.4:1).
