..
   ---------------------------------------------------------------------------
   R13_top_cts.rst  Top through the clock tree, stopped at pin access
   ---------------------------------------------------------------------------

R13 Top through the clock tree
==============================

The top of commit 526e1f5 (key registers in a west and an east copy, 12 um
engine channels, flow SDC without a delay on ``scan_en``) was placed on the
engine's views from its clock-tree database of R11, so that it could start
while the engine was routed. Its tree was then built on the engine's views
from the global-route database of R12. Both deviations from the committed
flow, which builds the top on the finished engine's views only, were made for
time and are not repeated by ``make``.

.. code-block:: text

   die 850.924 x 333.780 um, engines at x = 21.168 + k x 101.952 um, y = 25.920 um
   3_5_place_dp  slow setup WNS -157.1 ps  TNS -1739.6 ps  fast hold WNS 2.0 ps
   3_5_place_dp  8041 cells  1258 um2  SLVT 0.0% of cells
     scan_in[32] to u_table_sequencer.g_capture[0].rdata[30]/SI   -157.1 ps
     engine cfg_rdata to u_table_sequencer.g_read_word[*].data[24]  -35.5 ps

The key highway has left the list (R09: -27.1 ps to ``u_engine7``). The worst
path starts at a scan input, which the flow SDC gives the functional 380 ps
budget while both sign-off modes hold ``scan_en`` (the shift mode gives it 5
ns). Ordering the chains by clock branch (R11) put the first flop of chain 32
about 500 um from its pin.

The tree builder treated the engines and clock gates as macro sinks, with the
engines' insertion delay of 287 to 315 ps from their slow view, and padded the
register tree with chains of up to about 40 delay buffers:

.. code-block:: text

   worst slack max -318.69     worst slack min -49.62
   [INFO RSZ-0032] Inserted 1746 hold buffers.
   core_rst_n to u_reset_pipeline.port_rst_n   -1222.8 ps (capture clock 1.2 ns late)
   u_result_output.result1_valid to result1_valid   -1278.0 ps

Global routing then stopped before routing, in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_engine0/cfg_word[1] (cls_engine).

The pin is an M5 rectangle of 0.024 x 0.084 um on the engine's north edge,
on an M5 track of the top, with no top shape within 1 um but an M7 strap. The
engine's M5 straps were extended to the die edge, where they ended in 0.12 x
0.024 um supply rectangles, and 23 of the 406 M5 signal pins lay within 0.024
um of one (``cfg_word[1]`` touched the VDD rectangle at 16.632 um). The
straps now end at the core. Probes then placed the top's IO pins on its
floorplan and ran pin access alone:

.. code-block:: text

   engine of R15 (M5 straps at the core)         No access point for u_engine0/cfg_word[1]
   M5 blockage notched over each edge pin         No access point for u_engine0/cfg_word[1]
   M5 and M6 blockages 0.3 um short of the edges  no engine pin reported
   M1 to M6 blockages 0.3 um short of the edges   no engine pin reported

(The only other message, for a full adder of the top, comes from the
unlegalized cells of that step.) The abstract's blockage over the whole
engine, pins included, is the cause. ``flow/scripts/engine_abstract.py`` now
ends the M5 and M6 blockages 0.3 um short of the north and south edges of the
engine's views. Whether the engine's own M5 and M6 wires in those strips meet
the top's wires is for the top's DRC to show. The top's clock trunk (the
plan's own trunk in the north strip, balanced to the engines' latency,
instead of the stock macro tree) and the scan-input budget of the flow SDC
are open.
