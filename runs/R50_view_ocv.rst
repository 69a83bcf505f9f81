..
   ---------------------------------------------------------------------------
   R50_view_ocv.rst  Engine views against flat timing, and the top closed on corrected views
   ---------------------------------------------------------------------------

R50 Engine views against flat timing
====================================

Release 1.1 (R49) signed off the top on the engine's Liberty views, which
read the worst boundary path, from ``u_key_deal.key_lane0_east[125]`` into
``u_engine7``'s key port, at +1.6 ps at SS. Flat timing of the same two
netlists (``make flat-timing``) read the path into ``u_engine7/key[125]`` at
-43.4 ps (89 endpoints, TNS -1,067.9 ps), and missed hold at FF by 5.5 ps
from ``scan_in[9]`` and ``scan_in[11]`` into ``u_engine2``'s scan flops,
which the views read as met. R50 traces the difference on R49's databases,
mends it in the views, and starts the top's closure on the mended views with
a routed ECO, whose route did not end in the session. Every run below was
made in the checkout with the changes of the commit that this record comes
with, on R49's build folder, whose engine stage keys and the top's keys up
to its routed layout stayed unchanged.

1 Cause
-------

The path was compared piece by piece: flat timing (``sta`` on both
netlists with each copy's sign-off parasitics), the top's sign-off timing
on the views, and the engine alone in an OpenROAD session on the same
database, parasitics and constraints as ``write_timing_model`` (the
commands of ``flow/scripts/engine_view_ocv.tcl`` with a probe). Three
causes add up; a fourth concerns hold.

1. **Derates.** ``write_timing_model`` leaves the SDC's derates (0.95 early,
   1.05 late, 0.90 and 1.10 on the SRAMs) out of the checks that it writes.
   The slow view's setup check of ``key_lane0[125]`` (falling data) reads
   -185.43 ps. The engine alone without derates gives a worst setup slack
   of 960.43 ps at that input with an input delay of 0: 800 - 25 - 960.43 =
   -185.43 ps, the view's value to the digit; the hold check (229.25 ps)
   matches the same way. With the derates the slack is 931.42 ps, 29.0 ps
   less, and hold 29.5 ps less. The top's own derates reach the views' delay
   arcs, never their checks. This alone made every input check of the views
   25 to 31 ps easy at SS.
2. **Input edges.** The model drives each input with the SDC's BUFx4, a
   19 ps edge at ``key_lane0[125]``. In the routed top the engine inputs
   saw, at SS in flat timing, a median of 114 ps, 178 ps at the 90th
   percentile and 308 ps at the worst of 2,528 pins; ``u_engine7/key_lane0[125]``
   152.5 ps. The engine's first hold buffer on the key lane then takes
   about 47 ps in place of 24. Timed at a 150 ps edge the input's setup
   slack falls by another 20.3 ps.
3. **Clock edges.** The model's clock edge at ``core_clk`` is ideal. The
   top's trunk drives ``u_engine4`` to ``u_engine7`` through trim buffers
   (59 ps at SS), ``u_engine0`` and ``u_engine1`` from ``clk_trunk_1`` over
   long wires (94 and 83 ps) and ``u_engine2`` and ``u_engine3`` from
   ``clk_trunk_2`` (160 and 124 ps). A slower edge delays the engine's tree:
   it helps an input's setup, costs its hold and delays every output.
4. **Port budgets.** ``at_mean_arrival`` counts the top's port budgets from
   the mean clock arrival at the registers that the timing sees. On the
   views these are the top's registers alone; flat timing also sees the
   engines' registers. At FF the reference of ``scan_in[9]`` is
   ``u_key_input.g_group[6].lane0_q[0]`` at 418.4 ps on the views and
   ``u_engine2/u_command.u_read_tier3.word[126]`` at 408.4 ps flat: the
   input arrives 10 ps earlier flat, which is the rest of the hold gap at
   ``u_engine2``'s scan inputs once the views are corrected (+4.9 ps on the
   views, -5.5 ps flat).

With the views corrected for the first three (section 2), the top's timing
of R49's finished layout reads the key lane into ``u_engine7`` at -42.4 ps
at SS, against -43.4 ps flat, and the flow's timing read the same path at
-42.4 ps after the top's flavor ECO. The views as written had read +1.6 ps.
The top's R49 sign-off therefore rested on views that were 44 ps easy on
this path: **flat timing is the design's timing**. The top's sign-off on
the corrected views reads the same path as flat timing to within 1 ps
(section 4).

2 Mend
------

* ``flow/scripts/top_engine_slews.tcl`` (stage ``engine_slews`` of the top)
  times the routed top of the base flow on the views as written, corner by
  corner, and writes for each engine input the slowest and fastest edge
  over the eight copies.
* ``flow/scripts/engine_view_ocv.tcl`` (stages ``view_ocv`` and
  ``policy_view_ocv`` of the engine) times each revision of the engine as
  the model did, then with the derates and the top's edges: setup at each
  input's slowest edge times 1.10 (``VIEW_SLEW_MARGIN``) with the clock's
  fastest edge, hold at the BUFx4 edge with the clock's slowest edge, and
  the outputs' clock-to-output delays at the clock's slowest edge. It
  writes each check's change, each delay's change and each input's slew
  limit; ``flow/scripts/engine_view_ocv.py`` applies them to the view and
  gives each input the slew limit as its ``max_transition``, so that the
  top's timing fails wherever its edge at an engine pin outgrows what the
  view assumes. ``scripts/view_ocv_test.py`` (``make view-ocv-test``, in
  ``make test``) runs the script on a small view and sees it fail on eight
  bad inputs.
* The corrected views (``results/asap7/cls_engine/ocv`` and ``policy_ocv``)
  serve the top's closure ECOs, its final report, its views, both tops'
  sign-off and the hand-off. The top's stages up to its routed layout read
  the views as written, on which the edges are measured.
* ``flow/scripts/top_view_ocv.tcl`` applies the same derate correction to
  the top's own hand-off views (its edges at the chip are not known, so no
  slew or clock edge enters them).

Changes of the checks at the three corners (``cls_engine_CORNER.changes.tsv``):

=======  ================  ================  ===================  ===================
Corner   Setup (ps)        Hold (ps)         Clock-to-output (ps) Slew limits (ps)
=======  ================  ================  ===================  ===================
slow     +8.7 to +216.8    +47.6 to +58.8    +22.3 to +29.5       53 to 342
fast     +7.9 to +126.6    +24.6 to +32.1    +10.2 to +15.3       see the table
typ      +8.6 to +156.5    +33.4 to +42.6    +14.9 to +21.2       see the table
=======  ================  ================  ===================  ===================

The largest setup changes are those of ``scan_en``, whose tree spans the
engine and which only mode ``shift`` times, at 10 ns. One view serves all
eight copies, so each copy is timed at the slowest edges of any: the
outputs of the engines with sharp clock edges read up to 10.7 ps later than
flat timing gives them (the west gather's lane registers from
``u_engine0``: -25.5 ps on the corrected views against -14.8 ps flat, on
R49's layout).

3 Closure on the corrected views
--------------------------------

``make top-eco`` (12 threads for the routed step) with the corrected views,
on R49's routed top:

* Flavor ECO (``flow/scripts/flavor_eco.tcl``, variant ``eco``): 150
  setup endpoints under 0 ps at the start, 311 cells to the fast flavor,
  17 to a slower one for hold, 44 endpoints left; the worst path into
  ``u_engine7`` stays at -42.4 ps, since its buffers are of the fast
  flavor already. The clock-tree flavor step swapped 22 clock cells for
  useful skew at the gathers (TNS -608.7 to -536.2 ps and on, 35 endpoints
  left), none on the key lanes.
* Timing ECO (``flow/scripts/top_timing_eco.tcl``, variant ``closure``):
  the resizer's sizeup move resized 205 instances (198 up, 7 to another
  flavor; 82 cells differ from the flavor ECO's at the end), which left one
  endpoint at -1.7 ps on the corrected views before routing; four scan
  inputs met hold at an engine by under 15 ps at FF and got a BUFx2 beside
  the engine pin (``u_engine2/scan_in[0]`` 11.3 ps, ``[1]`` 3.7 ps, ``[3]``
  4.0 ps, ``u_engine3/scan_in[3]`` 11.6 ps); one driver of an engine input
  over its slew limit took the fast flavor. 36 cells moved in legalization,
  185 nets lost their wires.
* The detailed route of the whole top then ran on 12 threads. Its first
  attempt reached 3,111 violations after the first iteration and 611 after
  the second, and stopped in the third with DRT-1231 on
  ``u_key_input.g_group[7].lane1_q[11]/SI``, an untouched flop beside a
  changed cell. The script destroys that net's wire and routes again, which
  starts the whole route anew: the second attempt (3,718 and 1,217
  violations) stopped in its third iteration on
  ``u_key_deal.key_lane1_east[115]/D``. Each attempt took about 55 minutes
  to that point. The script now also routes again the signal nets of every
  cell within 2 um of a changed one (1,480 cells, 2,123 nets in all). Its
  route stopped twice more on DRT-1231 (``u_result_output.result1_data[8]``'s
  scan enable among them); the fourth attempt ran all 64 iterations and
  ended with 2,161 violations (``timing_eco_drc.rpt``), after the commit of
  this record had been written. 1,711 of them involve clock nets on M1 and
  M2, 1,362 of these against the rails: the resizer had sized up 16 scan flops (SDFHx1 to
  SDFHx2 and SDFHx4), whose clock nets then lost their wires and were routed
  again beside the untouched wires around them with their non-default
  spacing; each failed attempt added 184 such markers on M1 that no later
  iteration removed. The committed flow therefore did not build a closed
  top; R51 routes the ECO's top anew from its guides.

4 Sign-off on the corrected views
---------------------------------

``signoff run`` on a copy of ``signoff/cls_top.toml`` pointing at the flavor
ECO's layout (variant ``eco``), ``--only slack,electrical -j 3``: SIGNOFF
FAIL. Setup -42.4 ps at SS (``u_key_deal.key_lane0_east[125]`` to
``u_engine7/key_lane0[125]``, 34 of 6,325 endpoints, 457.6 ps in all), hold
+24.9 ps at SS, +13.0 ps at TT, +3.3 ps at FF. Slew: ``u_engine2/scan_in[3]``
90 ps against its limit of 83 ps and ``scan_in[1]`` 73.2 ps against 68 ps
at SS (and at TT), the flavor ECO's hold swaps having slowed their drivers:
the views' slew limits catch an edge that they no longer hold for.

5 Not done
----------

* The timing ECO's route did not converge (section 3); no sign-off run, flat
  timing or boundary skew was made on a layout closed on the corrected
  views, and the policy top was not built on it.
* ``make handoff`` did not run; the top's view correction ran on R49's top
  at the slow corner only (input checks moved by 9.8 to 48.1 ps, the scan
  enable's setup by up to 188.5 ps).
* The port budgets' reference (section 1, item 4) is not mended: the views
  cannot show the engines' registers to ``at_mean_arrival``, and the timing
  ECO holds 15 ps of hold margin at engine pins fed from input ports for it.
