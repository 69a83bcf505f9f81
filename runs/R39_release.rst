..
   ---------------------------------------------------------------------------
   R39_release.rst  Release run with the top's closure ECO
   ---------------------------------------------------------------------------

R39 Release run with the top's closure ECO
==========================================

R39 is the release run of commit 5bd0a0e, the first whole run with the top's
closure ECO as the stage ``eco``: ``make -k -j3 FLOW_CORES=8 JOBS=4 signoff
handoff`` in a fresh clone, with ``build/`` a link to an empty folder, on a
machine of 15 cores and 47 GB. It ran from 17:01 to 20:43. It builds both
levels and both revisions from the committed files, reads each with a whole
``signoff`` run (``--record``), and runs the project's own checks and the
hand-off. It is the source of every figure of the README's targets table.
Commit cf1d0cd, which adds the clock-tree flavor step behind two flags that
are 0 by default, leaves every stage key of this run unchanged (its keys were
compared with R39's), so the figures stand for it too.

1 Flow
------

The stage times, each on 8 threads with up to three stages and sign-off runs
side by side, were the following (``build/<level>/stage_times.log``).

==============  =========  ==========================================
Level           Stage      Seconds
==============  =========  ==========================================
cls_engine      synth, policy synthesis, floorplan, place, checks
                           58, 48, 86, 273, 36
cls_engine      cts, route, final, closure ECO, views
                           202, 1,950, 129, 181, 80
cls_engine      policy ECO, policy views
                           924, 83
cls_top         synth, floorplan, place, checks, cts
                           25, 55, 728, 277, 82
cls_top         route, final, closure ECO, views, policy top, policy views
                           3,627, 498, 485, 61, 447, 58
==============  =========  ==========================================

Every engine figure equals R36's (sections 2 and 3): the flow is deterministic
at a fixed thread count. The top's layout to ``final`` equals R36's; its
closure ECO printed the lines of the trial R38 on R36's top:

.. code-block:: text

   ECO start: setup 102 endpoints under 0 ps, hold 1
   worst slack max -75.62
   worst slack min -5.79
   ECO slew: 5 drivers over 310.0 ps, 4 to the fast flavor
   ECO setup 1: 312 cells to the fast flavor
   ECO hold 1: 5 cells to a slower flavor
   ECO round 1: setup 6 endpoints under 0 ps, hold 1
   worst slack max -17.39
   worst slack min -2.96
   ECO setup 2: 0 cells to the fast flavor
   ECO hold 2: 0 cells to a slower flavor

2 Engine, base revision
-----------------------

``signoff run signoff/cls_engine.toml -j 4 --record`` on the closure ECO's
variant:

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.024798 ns, u_da_lo.u_macro/rd_out[0] to
                      u_pair_stage.error_held$_DFF_P_/D; 11 of 11921 endpoints miss
                      hold/func/FF: -0.023174 ns (TT -0.016216, SS -0.010192),
                      u_flop_tables.u_protocol.word[4].entry[26].label[0]$_DFF_P_/QN to
                      u_flop_tables.u_protocol.word[6].entry[23].label[1]$_DFF_P_/SI
   OPEN  clocks       port_skew/func/SS/core_clk: 0.062107 ns,
                      u_flop_tables.u_flags.word[1].entry[30].label[0]$_DFF_P_/CLK at 0.507,
                      mean 0.4449; 8 of 278 port registers over
                      slew/func/TT: 60.636 ps, u_sp_walker.label_held[0]$_SDFF_PP0_/CLK; 2 of 5189 pins
   PASS  ir           drop/VDD 0.78714 %, drop/VSS 0.69429 % (at most 1)
   PASS  lock, placement, grid, size, structure, design, lvs, equiv, macros, routing,
         crossings, rtl, parasitics, electrical, corners, coverage, power, bench,
         exceptions, constrained, sdc, gatesim, drc, mutants, goals
   SIGNOFF OPEN cls_engine (not signed off): 26 passed; open: slack, clocks

3 Engine, policy revision
-------------------------

The policy ECO added 19 cells, 2 of them flops, resized 1, moved none and
rerouted 43 nets; its route kept 1 violation after its third round
(``FLW-0961``). ``signoff run signoff/cls_engine_eco.toml -j 4 --record``:

.. code-block:: text

   PASS  frozen       10 of 10 items passed (ports, pins, outline, clock tree, M5, V5, M6)
   PASS  equiv        5191 of 5191 registers' next states proved equal
   OPEN  routing      13 corner-spacing violations: 4 on M2, 8 on M3, 1 on M4
   OPEN  drc          M2.S.6 and M3.S.6, 2 markers each
   OPEN  slack        the base's: setup -24.8 ps at SS, hold -23.2 ps at FF
   OPEN  clocks       the base's: port skew 62.1 ps at SS (8 of 280), slew 60.6 ps at TT
   SIGNOFF OPEN cls_engine_eco (not signed off): 26 passed; open: routing, drc, slack, clocks

4 Top, base revision
--------------------

``signoff run signoff/cls_top.toml -j 4 --record`` on the top's variant
``eco``:

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.017391 ns, u_engine0/result_valid to
                      u_gather_west.g_group[4].u_gate_lane1.u_icg/ENA; 17 of 6325 endpoints miss
   OPEN  electrical   slew/func/SS: 2 pins over; worst u_key_input.g_group[1].lane0_q[15]$_DFF_P_/SI
                      0.4399 ns, _5777_/B 0.322 ns (1 pin at TT and FF)
   OPEN  clocks       port_skew/func/SS/core_clk: 0.085342 ns (TT 0.067012, FF 0.055458),
                      u_result_output.result0_data[25]$_DFF_P_/CLK at 0.6141, mean 0.6995;
                      96 of 362 port registers over; slew/func/TT: 180 ps, 21 of 1875 pins
   OPEN  levels       cls_engine: build/signoff/cls_engine/report.json says OPEN
   PASS  ir           drop/VDD 1.1026 %, drop/VSS 1.212 % (at most 2)
   PASS  drc, lvs, routing, equiv, bench, gatesim, mutants, coverage, power,
         crossings, goals and 14 more
   figures: synth_cells=5409 die_area_um2=2.6093e+05 cell_area_um2=1960.6
            wire_length_um=5.4497e+05 power_mw=583.60 setup_slack_ns=-0.017391
            hold_slack_ns=0.002745
   SIGNOFF OPEN cls_top (not signed off): 25 passed; open: slack, clocks, electrical, levels

Hold passes at every corner (+2.7 ps). The figures are R38's on R36's top.

5 Top, policy revision
----------------------

The policy top is the base top's database after its closure ECO, finished
again with the policy engine's views and GDS. ``signoff run
signoff/cls_top_eco.toml -j 4 --record``:

.. code-block:: text

   OPEN  frozen       run: frozen.start is the final layout itself
   OPEN  drc          M2.S.6: 3 markers, M3.S.6: 5 markers, at (638.87, 198.62) and
                      (639.93, 230.72) among others
   OPEN  slack        setup/func/SS: -0.026601 ns, u_engine0/result_data[31] to
                      u_gather_west.g_group[3].lane0_q[1]$_DFF_P_/D; 20 of 6325 endpoints miss
   OPEN  electrical   the base's 2 slew pins at SS
   OPEN  clocks       the base's port-register skew (85.3 ps) and clock-pin slew (180 ps)
   OPEN  levels       cls_engine: build/signoff/cls_engine_eco/report.json says OPEN
   PASS  lvs, ir, equiv, bench, gatesim, mutants, coverage and 17 more
   SIGNOFF OPEN cls_top_eco (not signed off): 24 passed; open: frozen, drc, slack,
     clocks, electrical, levels

On the policy engine's views the top misses setup by 9.2 ps more than the
base top: its closure ECO chose its swaps on the base engine's views, and the
policy engine's result outputs pass the policy logic after the result
register (Design Specification, section 3.6), so a lane register path from
``u_engine0/result_data[31]`` misses here. The
configuration's pending rows, added after R36, keep every item open rather
than failed.

6 Own checks
------------

``make -k own-checks`` inside ``make signoff``:

.. code-block:: text

   RESET PASS, 1294 core and 414 fabric cycles, 9 read data phases
   SCAN PASS, 4 chains, 1499 shift cycles                       (make scan-engine)
   SCAN FAIL: cls_top: no model for ICGx1_ASAP7_75t_SL          (make scan-top)
   SCAN PASS, 4 chains, 1500 shift cycles                       (make scan-engine-policy)
   check_floorplan: all rules passed (engine, 50.6% outside the macros)
   ERROR scan flops  .../cls_top/eco/1_2_yosys.v not found      (floorplan-final, top)
   PASS  cls_engine SLVT cells  850 of 23817, 3.6% (at most 32%)
   PASS  cls_top SLVT cells  1194 of 14801, 8.1%; design 7994 of 205337, 3.9%
   PASS  gated flops: engine 99.3%, top 94.8%, design 99.1% (at least 90%)
   FAIL  cls_engine idle power  1.119 of 4.574 mW, 24.5% (at most 15%)
   FAIL  cls_top idle power  3.975 of 23.66 mW, 16.8%
   FAIL  design idle power (8 engines)  12.93 of 60.25 mW, 21.5%
   ECO CHANGES PASS: 19 added, 0 removed, 1 resized, 0 moved     (make policy-changes)
   FAIL func slow: setup WNS -49.3 ps; hold WNS -10.2 ps          (make flat-timing)
   FAIL func fast: hold WNS -23.3 ps
   FAIL slow: top has a boundary register 114.1 ps from their mean, over 30.0 ps
   FAIL slow: 364 register pairs at u_engine0 skewed over 30.0 ps, worst -69.6 ps
   FAIL slow: 259 register pairs at u_engine1 skewed over 30.0 ps, worst -154.4 ps
                                                                   (scripts/clock_skew.py)
   signoff step own_checks: 2

Two of the own checks broke on the top's new variant, not on the design:

* ``scripts/scan_shift.py`` had a model for the clock gate's RVT flavor alone
  (``tb/models/ICGx1_ASAP7_75t_R.v``), and the top's closure ECO swaps clock
  gates to SLVT. The script now writes the model's LVT and SLVT twins into its
  work folder (commit 863d4a3). Run by hand with it on R39's
  netlists, with the arguments of ``make scan-top``, it passed: ``SCAN PASS, 34 chains, 1782 shift
  cycles``, in 571 s.
* ``make floorplan-final`` looked for the top's synthesis netlist beside the
  ECO's database; it now reads it from the base variant, as the engine's
  line does. Run by hand on R39's top: ``check_floorplan: all rules passed``
  (13 rules, the 1,867 scan flops on their two chains).

Flat timing improved with the top's ECO (setup -84.5 to -49.3 ps at SS, 379
endpoints; the worst boundary paths -39.9 ps, from ``u_engine0/key_valid[16]``
to the west gather's clock-gate enables) and boundary skew got worse (74.4 to 114.1 ps from the
boundary registers' mean, single pairs to -154.4 ps), as the ECO's slew step
made the result output's registers earlier (section 4).

``make signoff`` ended with exit status 2, listing the steps: cls_engine 0,
cls_engine_eco 0, bumps 0, cls_top 0, cls_top_eco 0, own_checks 2. A
sign-off step's status is that of the ``signoff`` command, which is 0 for an
OPEN verdict.

7 Hand-off
----------

``make handoff`` wrote both revisions of both levels to
``build/handoff/<revision>/<level>/`` (529 MB), the top's base from variant
``eco``, and its pin check passed:

.. code-block:: text

   pin_compare: PASS, cls_engine has the same 408 pins, size 88.506 x 254.61 um and
     obstructions in base and policy
   pin_compare: PASS, cls_top has the same 525 pins, size 823.708 x 316.77 um and
     obstructions in base and policy

The engine's port registers lie 417.33 ps (base) and 417.42 ps (policy)
behind ``core_clk`` on average at the slow corner, the latest at 454.16 and
454.25 ps (``cls_engine_clock.txt``), as in R36.

8 Release attempts
------------------

``signoff run CONFIG -j 3 --release --out <folder of its own>``:

=================  =========================================================
Configuration      Result
=================  =========================================================
cls_engine         SIGNOFF FAIL, 27 passed; failed: slack, clocks
cls_engine_eco     SIGNOFF FAIL, 27 passed; failed: routing, drc, slack, clocks
cls_top            SIGNOFF FAIL, 26 passed; failed: slack, clocks, electrical, levels
cls_top_eco        SIGNOFF FAIL, 25 passed; failed: frozen, drc, slack, clocks,
                   electrical, levels
=================  =========================================================

Each attempt failed the items that the recorded run of its configuration
left open; no item open under a pending row passes in a
release run. The attempts ran after the recorded runs, beside the runs R40
and R41, from 21:10 to 23:02 (the tops' DRC checks took 5,606 and 5,568 s).

9 Result
--------

=========================  ===============  ===============  ===============
Figure                     Engine           Top              Design
=========================  ===============  ===============  ===============
Die area                   22,535 um2       260,926 um2      --
Setup at SS (sign-off)     -24.8 ps, 11     -17.4 ps, 17     -49.3 ps flat
Hold (sign-off)            -23.2 ps at FF   +2.7 ps          -23.3 ps flat
Port-register skew, SS     62.1 ps          85.3 ps          --
Clock-pin slew, TT         60.6 ps, 2       180.0 ps, 21     --
Slew over 320 ps, SS       none             2 pins           --
Static drop VDD / VSS      0.79% / 0.69%    1.10% / 1.21%    --
Idle power share           24.5%            16.8%            21.5%
SLVT share                 3.6%             8.1%             3.9%
Gated flops                99.3%            94.8%            99.1%
=========================  ===============  ===============  ===============

Against R36, the top's closure ECO took setup from -75.6 to -17.4 ps, hold
from -5.8 to +2.7 ps and the slew misses from 6 pins to 2, and made port
skew worse (61.7 to 85.3 ps). The policy revision adds 13 router violations
and 4 DRC markers in the engine (8 in the top's GDS) and 9.2 ps of setup at
the top. Neither level of either revision is signed off in the default
build; R40 signs off the engine with the clock-tree flavor step.
