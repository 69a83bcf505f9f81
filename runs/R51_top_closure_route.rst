..
   ---------------------------------------------------------------------------
   R51_top_closure_route.rst  The top's timing ECO routed anew, and its timing
   ---------------------------------------------------------------------------

R51 The top's timing ECO routed anew
====================================

R50 left the top's timing ECO (``flow/scripts/top_timing_eco.tcl``, flow
variant ``closure``) with a detailed route that did not converge: the
resizer had sized up 16 scan flops, their clock nets lost their wires and
were routed again among the untouched wires with their non-default spacing,
and 1,711 of the 2,161 violations left after 64 iterations involved those
clock nets (``runs/R50_view_ocv.rst``, section 3). R51 routes the whole top
anew after the ECO's edits, from the global route's guides, as the base
flow routes it, and times the result flat and in sign-off. Every run below
was made in the checkout with the changes of the commit that adds this
record, on R49's build folder with the engine stages of R49 and the corrected
views of R50.

1 Changes
---------

* ``top_timing_eco.tcl``: after the incremental global route every signal
  and clock wire is removed and the detailed router routes the whole top
  from the guides; the neighbour rerouting of R50 is gone. A DRT-1231 stop
  still routes the pin's net anew and runs the route again (not needed in
  R51). The script fails if a net is left unrouted.
* A hold step (``repair_timing -hold``, ``TOP_ECO_HOLD_MARGIN`` = 4 ps)
  gives the top's own paths margin for the new route.
* ``TOP_ECO_SETUP_MARGIN`` is 10 ps (5 in R50), as margin for the new route.
* The resizer's buffer move was tried in the setup repair and stopped on the
  incremental global route (RSZ-0074, "Failed to build tree from global
  routes" on ``u_key_deal.key_lane0_east[117]``'s output); the repair keeps
  the sizeup move alone.
* ``scripts/flat_timing.py`` times the typical corner (TT) as well, and
  ``make flat-timing`` runs both revisions (``build/flat`` and
  ``build/flat_policy``).

2 Runs
------

* ``make top-eco FLOW_CORES=12``. The engine's stage ``view_ocv`` and the
  top's stage ``eco`` ran again first, since their stage keys had changed
  with the committed scripts of R50; both printed R50's figures (the view
  changes of R50's table, the flavor ECO at -42.38 ps with 35 endpoints
  after the clock-tree flavor step). Stage ``closure``: 6,779 s on 12
  threads, of which the detailed route took 94.5 minutes.
* ``make top-policy FLOW_CORES=6`` (the policy top's flavor ECO on the new
  base top).
* ``signoff run signoff/cls_top.toml -j 6 --record`` and
  ``signoff run signoff/cls_top_eco.toml -j 5 --record``, side by side.
* ``scripts/flat_timing.py`` on each revision's sign-off outputs, with the
  arguments of ``make flat-timing``, then ``make clock-skew`` (section 4).

3 Timing ECO
------------

The ECO's own timing, on the corrected views with the routed base's
parasitics:

=======================  =============================================================
Step                     Result
=======================  =============================================================
start                    35 endpoints under 0 ps at SS, worst -42.4 ps
setup (sizeup)           371 instances resized (353 up, 18 to another flavor); one
                         endpoint left under 0 ps, ``u_engine7/scan_in[2]`` at -1.7 ps
port hold                ``u_engine2/scan_in[0]``, ``[1]``, ``[3]`` and
                         ``u_engine3/scan_in[3]`` met hold at FF by 11.3, 3.7, 4.0
                         and 11.6 ps; a BUFx2 beside each engine pin
hold (4 ps margin)       4 buffers; the worst hold endpoint from +3.3 to +4.5 ps
slew                     ``u_engine7/cfg_table[3]``'s driver to the fast flavor
placement                8 new cells, 190 resized at the end, 7 flavor swaps, 85 moved
route                    wires of 15,400 nets removed; violations 6,662, 1,015, 752,
                         13, 4, 4 and 0 after the seven iterations
=======================  =============================================================

The flow's final report of the routed result (flow SDC, slow corner) reads
-23.02 ps of setup (TNS -163.8 ps).

4 Timing of the routed top
--------------------------

``signoff run signoff/cls_top.toml -j 6 --record`` (the top's sign-off, on
the engine's corrected views): slack FAIL, setup -23.0 ps at SS
(``u_key_deal.key_lane1_east[3]`` to ``u_engine7/key_lane1[3]``, 23 of 6,325
endpoints, 163.8 ps in all); hold +24.9 ps at SS, +12.1 ps at TT, +4.8 ps
at FF. Electrical FAIL: 16 engine input pins at SS (19 at TT, 20 at FF)
have edges slower than the corrected views' limits, the worst
``u_engine6/key_lane1[3]`` at 244.8 ps against 152 ps and
``u_engine5/key_lane1[61]`` at 239.8 ps against 191 ps. The run's other
lines are in section 5.

``make flat-timing``, base revision (both final netlists, each copy's
sign-off parasitics):

.. code-block:: text

   mode   corner  setup WNS          TNS   fail   hold WNS          TNS   fail
   func   slow        -21.4       -152.5     20        0.9          0.0      0
   func   typ         113.3          0.0      0        3.7          0.0      0
   func   fast        164.8          0.0      0       -0.2         -0.2      1
   shift  slow        608.9          0.0      0        0.9          0.0      0
   shift  typ         669.6          0.0      0        3.7          0.0      0
   shift  fast        702.3          0.0      0       -0.2         -0.2      1
         -21.4  u_key_deal.key_lane1_east[114]$_DFF_P_/QN -> u_engine7/key[114]$_DFF_P_/D
          -0.2  scan_in[32] -> u_table_sequencer.g_capture[0].rdata[31]$_DFF_P_/SI

* Setup: -21.4 ps at SS over 20 endpoints, against -43.4 ps (89 endpoints)
  on R49's layout and release 1.0's -26.0 ps. Still a miss, no longer a
  regression.
* Hold: every boundary path meets hold (the worst, ``scan_in[11]`` into
  ``u_engine2``, +5.1 ps at FF, -5.5 ps in R49). One path of the top's own
  scan chain misses by 0.2 ps at FF in both modes: ``scan_in[32]`` into a
  capture register of the table sequencer, which sign-off reads at no less
  than +4.8 ps. It is the port budgets' reference of R50 (section 1, item 4):
  flat, the mean clock arrival includes the engines' registers and comes
  earlier at FF, and the ECO's port-hold step looked only at paths into
  engine pins.
* TT, timed flat for the first time, meets setup and hold in both modes.

``make flat-timing``, policy revision (``build/flat_policy``: the policy top
and the policy engine from their sign-off runs):

.. code-block:: text

   mode   corner  setup WNS          TNS   fail   hold WNS          TNS   fail
   func   slow        -17.4        -38.6      9        0.9          0.0      0
   func   typ         114.2          0.0      0        3.7          0.0      0
   func   fast        165.3          0.0      0       -0.6         -0.6      1
   shift  slow        608.9          0.0      0        0.9          0.0      0
   shift  typ         669.6          0.0      0        3.7          0.0      0
   shift  fast        702.3          0.0      0       -0.6         -0.6      1

The policy top's flavor ECO (``make top-policy``) took 40 cells to the fast
flavor on the policy engine's corrected views (25 endpoints under 0 ps to 7),
which brought the key lanes to -17.4 ps; its hold miss is the same path,
``scan_in[32]`` into ``u_table_sequencer.g_capture[0].rdata[31]``. Between its
two rounds the flavor ECO printed a worst setup slack of -1,014.75 ps, which
its final report (-17.29 ps, flow SDC) and sign-off do not show; it was not
traced. The path of the hold miss runs from the port through five buffers of
the slow flavor already (``hold16781`` to ``hold16783``), so a flavor swap
cannot take it; it needs one more hold buffer.

Boundary skew (``make clock-skew`` on the base revision's flat timing): the
top's boundary registers spread 68.3 ps from their mean at SS, 53.9 ps at TT
and 47.1 ps at FF (R49: 69.6 ps at SS), and single pairs lie up to 82.8 ps
apart at FF: missed, as in R49.

Why the route lost 20 ps
~~~~~~~~~~~~~~~~~~~~~~~~

On the flavor ECO's database with the base's parasitics the path into
``u_engine7/key_lane1[3]`` read +32.0 ps, and the ECO's worst after sizing
was -1.7 ps; on the routed result it reads -23.0 ps, with the same cells in
the same places (an OpenROAD session on each database, the corrected views
and the flow SDC, ``report_checks -to u_engine7/key_lane1[3]``). The key
lane's middle net ``net13511`` runs 102 um on M2 from ``place13514`` to the
pins of ``u_engine5`` and ``u_engine6`` and to ``place13513``, which drives
``u_engine7``. Its length and layers are those of the base route within
0.1 um a layer, but its extracted wire capacitance rose from 17.1 to
29.5 fF (the flow's SPEF of variant ``base`` against that of ``closure``),
the load of ``place13514`` from 22.2 to 34.7 fF, and the delay of the
``place13513`` stage, which includes this wire, from 79.8 to 131.7 ps. The
same net brings ``u_engine6/key_lane1[3]`` the 244.8 ps edge above. With
equal length and layers the rise lies in the wires that the new route put
beside it; the coupling itself was not traced further. The ECO sized its
cells against the base's parasitics, and a whole new route does not keep
them. Two ways were not tried: a route of the ECO that keeps the unchanged
nets' wires without rerouting clock nets, or key lanes held off M2 in the
base flow.

5 Sign-off runs
---------------

``signoff run signoff/cls_top.toml -j 6 --record`` (6,413 s beside the
policy top's run), the check lines of its log with figures of its
``report.json``:

.. code-block:: text

   FAIL  slack        29 of 30 items passed: setup/func/SS -0.023023 ns,
                      u_key_deal.key_lane1_east[3] to u_engine7/key_lane1[3],
                      23 of 6325 endpoints; hold 0.0249 ns at SS, 0.0121 at
                      TT, 0.004822 at FF
   FAIL  electrical   7 of 13 items passed: 16 pins over at SS, 19 at TT,
                      20 at FF, all engine inputs over the corrected views'
                      max_transition
   PASS  clocks       port skew 19.9 ps at SS, 17.9 at TT, 18.6 at FF
                      (core_clk, 362 port registers); clock-pin slew 30.8 ps
   PASS  ir           drop 1.10 % (VDD) and 1.17 % (VSS) at the bump sites
   PASS  routing      0 violations, 0 shorts, 0 of 15852 nets open
   PASS  drc          0 violations in 532 of 2656 windows
   PASS  lvs          0 shorts, 0 of 15854 nets open
   PASS  lock, size, structure, design, parasitics, corners, placement,
         equiv, grid, constrained, exceptions, sdc, crossings, rtl, macros,
         power, bench, coverage, gatesim, mutants, levels, goals
   SIGNOFF FAIL cls_top (not signed off): 27 passed; failed: slack,
     electrical

Cell area 1,975.2 um2 (R49: 1,962.8 um2), wire length 547,832 um.

``signoff run signoff/cls_top_eco.toml -j 5 --record`` on the policy top
fails slack (setup -17.3 ps at SS, ``u_key_deal.key_lane1_east[124]`` to
``u_engine7/key_lane1[124]``, 7 endpoints, 47.3 ps in all; hold +24.9, +12.1
and +4.8 ps) and electrical (15 engine input pins over the views' limits at
SS, 19 at TT, 20 at FF); every other check passes, DRC (0 violations in 532
windows, 7,689 s), LVS, routing, frozen (the policy top's cells and wires
against the base's), IR (1.10 % and 1.17 %), clocks (port skew 19.9 ps at
SS) and levels among them: SIGNOFF FAIL cls_top_eco (not signed off): 28
passed; failed: slack, electrical.

6 Trial: flavor swaps after the routed ECO
------------------------------------------

``flow/scripts/flavor_eco.tcl`` on the routed top of variant ``closure``
(corrected views, ``ECO_KEEP_CLOCK=1``, the settings of the policy top's
stage, 2 threads, in a work folder outside ``build/``): 37 cells to the fast
flavor, 23 endpoints under 0 ps to 7, and an OpenROAD session on its database
with the closure's parasitics reads -17.29 ps on
``u_key_deal.key_lane1_east[124]`` into ``u_engine7`` (then -8.56 and
-5.12 ps). The step needs no routing; it is not part of the flow, and the
layout of this record is without it.

7 Not done
----------

* The top is not signed off on the corrected views: setup -23.0 ps and the
  edges of 16 engine pins over the views' limits at SS. Since those edges are
  slower than the views were timed at, the views are easy on those pins;
  flat timing (-21.4 ps) is the design's timing.
* Flat hold misses by 0.2 ps at FF on ``scan_in[32]``; no ECO was made for
  it (a flavor swap or a port-hold buffer on paths from every input port,
  not only those into engines, would take it).
* ``make handoff`` did not run on this layout.
