..
   ---------------------------------------------------------------------------
   R09_top_place.rst  Top placement after the scan_en budget change
   ---------------------------------------------------------------------------

R09 Top through placement at commit 4375144
===========================================

The top was placed again by ``make top-place`` on 6 threads, on the engine
views of the same commit.

.. code-block:: text

   3_3_place_gp  slow setup WNS -384.7 ps  TNS -165035.1 ps  fast hold WNS 2.7 ps
   3_5_place_dp  slow setup WNS -373.6 ps  TNS -159892.6 ps  fast hold WNS 2.7 ps
   3_5_place_dp  7669 cells  1211 um2  SLVT 0.0% of cells

   u_key_deal.key_lane0[70]/SE     required 705.0  arrival 1078.6  slack -373.6
   u_key_input.lane0_data[28]/SE   required 705.0  arrival 1078.5  slack -373.5

The flow SDC now gives ``scan_en`` a single cycle with no multicycle path
(commit f790a12). The key-lane scan flops stand about 350 um south of the
north-edge pin, so the scan-enable tree misses by 374 ps, and timing-driven
placement works on that tree instead of the functional paths. No sign-off mode
times ``scan_en``, since both hold it by case analysis. Without the
``scan_en`` endpoints the worst path is the key lane to the east engine
(``u_engine7/key_lane1[18]``): -24.9 ps after global placement and -27.1 ps
after detailed placement.

The change of f790a12 made the flow worse. The next run must hold
``scan_en`` by case analysis in the flow SDCs as well, or otherwise keep it
out of the functional timing, before the top is judged again. It stands in
signoff/pending.
