..
   ---------------------------------------------------------------------------
   R23_engine_eco.rst  Engine threshold-voltage ECO on the routed database
   ---------------------------------------------------------------------------

R23 Engine threshold-voltage ECO
================================

The engine of R21 missed setup by 59.3 ps, hold by 3.8 ps and the slew limit
at 50 pins. ``make engine-eco`` (commit ceb2522, ``flow/scripts/engine_eco.tcl``)
reads the finished database with the flow's SPEF at both corners and changes
only the threshold-voltage flavor of logic cells, so that every wire stays as
routed. The result is finished as the flow variant ``eco`` with its GDS, and
the engine's views, its sign-off and the top's GDS merge read it.

.. code-block:: text

   ECO start   worst slack max -58.20   worst slack min -3.75
   ECO hold: 16 cells to the slow flavor
   ECO slew: 11 drivers over 310.0 ps, 11 to the fast flavor
   ECO setup: 185 cells to the fast flavor
   finish report_worst_slack   worst slack max -19.80   (R21: -45.70)
   finish report_tns           tns max -158.74          (R21: -1281.27)

The stage took about 10 minutes on 6 threads with the final report and the
GDS.

A buffering ECO was tried first on the same database: slew and timing repair
with buffers (41 cells), a buffer at the middle of the loads of each of the
nine clock leaf nets of R21 (with 111 hold buffers after it), legalisation of
the new cells only, and incremental global routing. The detailed router then
routed every net again, because the global router had guided all of them
(304,787 guides); with guides kept for the 287 changed nets only (4,760
guides) its first round still took 40 minutes on 6 threads and left 2,385
violations, and the second round had reached 40% after 15 minutes. It was
stopped, and the flavor-only ECO replaced it.

Sign-off
--------

``signoff run signoff/cls_engine.toml -j 6 --record`` on the ECO's layout:

.. code-block:: text

   fail setup/func/SS: -0.033455 ns (at least 0), key_lane to key[30]$_DFF_P_/D; 48 of 11921 endpoints miss
   fail slew/func/SS: 38 pins over; worst _23093_/A1 0.3449 ns (at most 0.32)
   fail slew/func/TT: 45 pins over; worst _23093_/A1 0.3485 ns (at most 0.32)
   fail slew/func/FF: 61 pins over; worst _23093_/A1 0.3645 ns (at most 0.32)

Hold now passes in both modes. The setup miss and most slew misses sit on
the key_lane net, whose one BUFx10 drives 129 loads; a faster flavor does not
cure a net whose far loads are bound by its wire. The clock pins' slew and the
port skew are unchanged, because the flavor ECO leaves the clock tree as it
is. These need buffering, and with it a detailed route that this block does
not finish in an ECO's time (engine_route_runtime).
