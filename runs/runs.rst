..
   ---------------------------------------------------------------------------
   runs.rst  Table of the runs that decided something
   ---------------------------------------------------------------------------

Runs
====

Each run that decided something is listed in the following table, with a
record of its own. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV and 25 ps of setup uncertainty. The SRAMs have a typical view only, so
every slack that crosses an SRAM is an estimate. Hold is at the fast corner,
before any hold repair for the placed runs and after the repair of the stage
for the later ones. Overflow is that of the last global-routing round.

=====  ===========  ========  ===================  ========  ==========  ==========  ========  =======  ===========
Run    Commit       Level     Stage reached        WNS (ps)  TNS (ps)    Hold (ps)   Overflow  DRC      Cell area
=====  ===========  ========  ===================  ========  ==========  ==========  ========  =======  ===========
R01    92cfc44      engine    detailed placement   6.2       0.0         -16.1       --        --       3,398 um2
R02    7fee703      engine    detailed placement   -2.2      -2.6        -13.0       --        --       3,386 um2
R03    dde448b      top       RTL bench            --        --          --          --        --       --
R04    dde448b      top       RTL mutants          --        --          --          --        --       --
R05    645ba94      top       detailed placement   -33.4     -6,836.4    1.5         --        --       1,217 um2
R06    69eabc2      top       RTL mutants          --        --          --          --        --       --
R07    ff60475      top       RTL mutants          --        --          --          --        --       --
R08    4375144      engine    detailed placement   -11.8     -22.5       -14.3       --        --       3,385 um2
R09    4375144      top       detailed placement   -373.6    -159,892.6  2.7         --        --       1,211 um2
R10    92aed31+     engine    global route         -27.7     --          10.0        18,812    --       --
R11    526e1f5      engine    clock tree           5.2       --          10.0        --        --       3,962 um2
R12    526e1f5      engine    global route         -32.9     -48.9       -177.7      0         --       4,192 um2
R13    526e1f5      top       clock tree           -318.7    -13,224.9   -49.6       --        --       2,172 um2
R14    e8661e3      engine    detailed route       -169.0    -8,887.7    --          0         23,218   4,192 um2
R15    4de0fe0      engine    clock tree           5.4       --          -57.7       --        --       --
R16    e7d7942      engine    detailed route       -5.3      -5.3        met         0         3,241    4,072 um2
R17    72a2a0c+     top       detailed route       -460.1    -97,951.9   -124.1      0         --       --
R18    cfb2311+     top       global route         -317.6    --          -192.9      0         --       --
R19    ba6513e      top       global route         -112.0    -5,302.0    10.0        0         --       --
R20    e7d7942      engine    detailed route       --        --          --          --        0        --
R21    e7d7942      engine    sign-off             -59.3     -2,219.0    -3.8        --        pass     3,949 um2
R22    0f57f7c+     top       global route         -101.0    -1,794.3    4.5         0         --       --
R23    ceb2522      engine    sign-off (ECO)       -33.5     -659.9      3.0         --        pass     3,949 um2
R24    a156fd6      top       sign-off             -73.3     -904.2      -4.2        0         pass     --
R25    756158b      top       grid analysis        --        --          --          --        --       --
R26    d028272      top       global route         -33.1     -260.8      -2.2        0         --       --
R27    2cdd38e+     engine    global route         5.1       --          10.0        >1,000    --       3,840 um2
R28    87f3a3d      engine    policy ECO sign-off  -24.8     -65.8       -23.2       --        12       --
R29    f6157d2      engine    detailed route       -15.9     -15.9       3.3         0         6        3,829 um2
R30    2cdd38e+     engine    global route         5.1       --          10.0        2,464     --       3,709 um2
R31    2cdd38e+     engine    global route         5.1       --          10.0        0         --       --
R32    9ad3999      engine    sign-off             -24.8     -115.2      -23.2       0         0        3,843 um2
R33    ab6ca9c      top       global route         -38.8     -1,691.4    7.1         0         --       1,371 um2
R34    9ad3999+     engine    global route         -28.4     -718.0      -26.5       0         --       --
R35    ef45762      top       sign-off             -75.6     -1,677.0    -5.8        0         0        1,961 um2
R36    9237e46      engine    sign-off             -24.8     -115.2      -23.2       0         0        3,843 um2
R36    9237e46      engine    policy sign-off      -24.8     -115.4      -23.2       0         4        3,845 um2
R36    9237e46      top       sign-off             -75.6     -1,677.0    -5.8        0         0        1,961 um2
R36    9237e46      top       policy sign-off      -76.0     -1,711.0    -5.8        0         8        1,961 um2
R37    9237e46+     engine    sign-off trial       -26.5     -128.3      5.8         0         0        3,844 um2
R38    1d8127e+     top       timing trial (ECO)   -17.4     --          2.7         0         --       --
R39    5bd0a0e      engine    sign-off             -24.8     -115.2      -23.2       0         0        3,843 um2
R39    5bd0a0e      engine    policy sign-off      -24.8     -115.4      -23.2       0         4        3,845 um2
R39    5bd0a0e      top       sign-off (ECO)       -17.4     -112.2      2.7         0         0        1,961 um2
R39    5bd0a0e      top       policy sign-off      -26.6     -172.7      2.7         0         8        1,961 um2
R40    cf1d0cd      engine    sign-off (clock)     1.5       0.0         1.9         0         0        3,843 um2
R40    cf1d0cd      engine    policy sign-off      1.5       0.0         1.9         0         4        3,845 um2
R41    cf1d0cd+     top       timing trial (clock) -3.5      --          6.1         0         --       --
R42    7bed150      engine    sign-off (clock)     1.5       0.0         1.9         0         0        3,843 um2
R42    7bed150      engine    policy sign-off      1.5       0.0         1.9         0         4        3,845 um2
R42    7bed150      top       sign-off (clock)     -9.9      -291.4      1.0         0         0        1,990 um2
R42    7bed150      top       policy sign-off      -28.6     -390.1      1.0         0         8        1,990 um2
R43    77fd799+     engine    policy route trial   --        --          --          --        1        --
R44    77fd799      engine    policy sign-off      1.5       0.0         1.9         0         0        3,845 um2
R45    4673118      top       ECO trial (budgets)  -3.8      -9.7        1.0         --        --       --
R46    a0725a8+     top       global route         -64.3     -1,318.2    20.6        0         --       --
R47    05cf4fe      engine    policy sign-off      1.5       0.0         1.9         0         0        3,845 um2
R48    a0725a8      top       global route         -83.6     -545.4      23.4        0         --       --
R48    05cf4fe      top       sign-off (trial)     2.0       0.0         0.1         0         0        1,970 um2
R48    05cf4fe      top       policy sign-off      1.6       0.0         0.1         0         0        1,970 um2
R49    7a82b84      engine    sign-off (clock)     1.5       0.0         1.9         0         0        3,843 um2
R49    7a82b84      engine    policy sign-off      1.5       0.0         1.9         0         0        3,845 um2
R49    7a82b84      top       global route         -79.7     -3,773.4    10.0        0         --       --
R49    7a82b84      top       closure ECO          1.6       0.0         3.1         0         --       --
R49    7a82b84      top       sign-off (clock)     1.6       0.0         3.1         0         0         1,963 um2
R49    7a82b84      top       policy sign-off      1.6       0.0         3.1         0         0        1,963 um2
R50    4b1ee78+     top       flavor ECO, views    -42.4     --          3.3         --        --       --
R50    4b1ee78+     top       timing ECO, placed   -1.7      --          met         --        --       --
R51    eeb77ce+     top       timing ECO, routed   -23.0     -163.8      4.8         --        0        1,975 um2
R51    eeb77ce+     top       flat timing          -21.4     -152.5      -0.2        --        --       --
R51    eeb77ce+     top       policy sign-off      -17.3     -47.3       4.8         --        0        1,975 um2
=====  ===========  ========  ===================  ========  ==========  ==========  ========  =======  ===========

The global-placement figures of R01, R02, R05 and R08 are -3.7, -21.1, -34.7
and -37.2 ps of WNS. The top's cell area excludes the eight engines. R10 ran
on the uncommitted flow changes of commit 526e1f5 with 9 um channels, and its
slack is that after the tree. The cell areas of R11 to R14 are the design
area less the macros. The DRC count of R14 is the router's, after its first
round. R14's slack is on global-route parasitics before any repair. R16's and R17's
slack is on global-route parasitics after the repair of that step; R16's DRC
count is the router's at 70% of its fourth round, when the record was
written. R17 ran on commit 72a2a0c with the repair settings of
``flow/scripts/top_route.tcl`` and on the engine's clock-tree views.
R18 and R19 ran on the engine's clock-tree views too; R18 with a buffer
distance of 60 um in the tree as an uncommitted setting, and its slack is
that after the repair at global routing. R20's DRC count is the router's
at the end of its fourteenth round. R21's and R23's figures are those of
``signoff`` (slack at SS and FF with its own extraction; DRC is its check).
R22 ran on the finished engine's views before its ECO, with the tree's repair
settings of commit ceb2522. R24's figures are those of ``signoff`` on the
engine of R23, and its overflow that of its global route. R25 ran no flow
stage. It analysed the static drop of R24's database with the top grid built
again by the grid script of commit 756158b.

* R01_engine_place.rst: first placement, action output path at 6 ps.
* R02_engine_place.rst: stored parity row selected at edge 15.
* R03_top_bench.rst: the testbench on the RTL, all runs passing.
* R04_top_mutants.rst: first mutant draw, 22 of 30 caught.
* R05_top_place.rst: first placement of the top on the engine's abstract.
* R06_top_mutants.rst: second mutant draw with the dense case, 27 of 30 caught.
* R07_top_mutants.rst: third mutant draw, all caught, in the CI run on a fresh clone.
* R08_engine_place.rst: misc select in two steps, engine placed in the CI run.
* R09_top_place.rst: top placed again; the scan_en tree of the flow SDC dominates.
* R10_engine_route.rst: global routing with 9 um channels stopped on overflow.
* R11_engine_cts.rst: clock tree with 12 um channels, scan chains by clock branch.
* R12_engine_grt.rst: global routing converged, hold repair stopped on clock skew.
* R13_top_cts.rst: top through the clock tree, stopped at pin access.
* R14_engine_route.rst: engine routed without the repair after global routing.
* R15_engine_cts.rst: M5 straps at the core; clock gates without padding made hold worse.
* R16_engine_route.rst: SRAM clock taps from the nearest ungated tree net; detailed routing slow.
* R17_top_route.rst: engines on an H-tree trunk; the top's wire-bound tree and key gate enable.
* R18_top_clock.rst: one key gate per group; the top's tree crossing the engine row at mid-row.
* R19_top_route.rst: key input at the west edge and north and south clock roots.
* R20_engine_route.rst: engine routed in detail from R16's global route; the flop tables' corner.
* R21_engine_signoff.rst: engine finished with its GDS and views; first whole sign-off.
* R22_top_route.rst: top on the finished engine's views; core reset copy for the key input.
* R23_engine_eco.rst: threshold-voltage ECO on the routed engine; a buffering ECO did not route in time.
* R24_top_route.rst: top balanced against its boundary registers; LVS shorts along the engines' edge strips.
* R25_top_ir.rst: VSS offset from bump sites beside the M8 crossings; bump sites over the crossings and a top grid for 2%.
* R26_top_grt.rst: gather gates in groups, flow SDC limits and register group roots, judged at global routing, on the views of R23's engine.
* R27_engine_floorplan_f1.rst: engine at its outline goal with the free area in the north-east corner; global route did not converge.
* R28_engine_policy_eco.rst: the parity policy as a functional ECO on R32's routed engine; 19 cells added, 0 moved, 12 router violations beside held nets at sign-off.
* R29_engine_floorplan_f2.rst: engine at its outline goal with the free area in the middle of the east side; global route without overflow once the clock nets lost their non-default rule.
* R30_engine_floorplan_f3.rst: as R29 with a lower placement density; worse overflow.
* R31_engine_clock_rework.rst: tree, fanout and SRAM taps on R23's floorplan; the clock nets' non-default rule as the cause of single-bin overflow.
* R32_engine_outline_route.rst: engine at its outline from a clean folder to sign-off; tiers 0.192 um apart, routed in 25 minutes with no violation.
* R33_top_outline_grt.rst: top at the engine's outline to global routing on the placed engine's views; grid to the die's edge and new bump sites.
* R35_top_outline_signoff.rst: top at the engine's outline finished on R32's views and signed off; LVS and static drop pass, setup -75.6 ps.
* R34_engine_route_fixes.rst: hold and port-skew fixes after global routing on R32's tree; stopped by EST-0104 and by a whole incremental route for each buffer.
* R36_release.rst: release run of both revisions of both levels from a clean clone; every figure as R32, R28 and R35, the policy top fails on rows it lacked.
* R37_engine_hold_buffers.rst: routed hold buffers on R36's engine after the release; hold met at every corner, off by default.
* R38_top_eco_trial.rst: flavor-swap ECO on R36's routed top; setup -75.6 to -17.4 ps, hold met, port skew worse; now the top's stage ``eco``.
* R39_release.rst: release run with the top's stage ``eco``; the engine as R36, the top as R38, two own checks broken by the new variant and fixed after it.
* R40_engine_clock_flavor.rst: clock-tree flavor swaps after the engine's closure ECO; setup, hold, port skew and clock-pin slew met, SIGNOFF PASS without the default build's rows.
* R41_top_clock_flavor_trial.rst: the same step tried on R39's top in three forms; setup -17.4 to -3.5 ps and port skew 85.3 to 56.5 ps, neither closed.
* R42_release.rst: release run with the clock-tree flavor step at both levels; the engine signs off (PASS, and ``--release``), the top misses setup by 9.9 ps.
* R43_R44_policy_route.rst: policy route checked on the spliced database, as a trial (R43) and whole on R42's engine (R44); 13 corner-spacing violations to one short, off by default.
* R45_R48_closure_trials.rst: trials on R42's databases: port budgets after the flavor step (R45), clock gates, leaves and buffer removal at the top (R46, R48), the policy route with the boxed-in pin avoided (R47); the policy engine and both tops pass every sign-off item.
* R49_release.rst: release run of the present files (the slave's ``busy``, the policy engine's load-order bench), in parts; all four levels sign off (recorded runs and ``--release``); flat timing, boundary skew and idle power miss.
* R50_view_ocv.rst: the engine's views against flat timing: derates, input and clock edges left out of their checks; views corrected, on which the top reads -42.4 ps; a routed timing ECO of the top, not finished.
* R51_top_closure_route.rst: the top's timing ECO routed anew from its guides, clean; flat setup -21.4 ps and hold -0.2 ps, the top's sign-off on the corrected views -23.0 ps, lost in the new route's key-lane wires.

R27, R30 and R31 ran on uncommitted changes to commit 2cdd38e, and their
slack is that after the tree on placement parasitics. R27's overflow did not
converge in 60 rounds, and R30's is that after 15 rounds, both with the
tree's non-default rule; R31's overflow is that without the rule (671 with
it). R29's slack and overflow are those of the global route without the
rule, after the repair of that step, its DRC count the router's after 64
rounds, and its cell area includes the taps.
R26's figures are those of its trial T2 at global routing on the views of
R23's engine, read one corner a session with the functional SDC.
R32's figures are those of sign-off on the ECO variant (setup at SS, hold at
FF in both modes, TNS as sign-off sums it). R33's slack is read on the
placed engine's views, which have ideal clocks, and is an estimate.
R34's figures are R32's global route, which both of its trials started from.
R28 ran after R32, on its routed engine; its TNS is the flow's final report
and its DRC count the sign-off routing check's.
R35's figures are those of its sign-off run, TNS as sign-off sums it.
R36's figures are those of its four sign-off runs, TNS as sign-off sums it
and DRC the markers of sign-off's DRC check.
R37 ran on R36's routed engine with the hold-buffer step of commit 3a7c3c5
sourced unconditionally, before that commit made it optional; its figures
are those of a sign-off run without ``--record``.
R38 ran on R36's finished top with ``flow/scripts/top_eco.tcl`` as commit
7bb3f79 holds it (uncommitted at the run); its figures are those of
``signoff run --only timing``, which reports no TNS, and no DRC was run on it.
R39's figures are those of its four sign-off runs, TNS as sign-off sums it
and DRC the markers of sign-off's DRC check. R40 ran with
``ENGINE_CLOCK_FLAVOR=1`` on a copy of R39's engine folder; its figures are
those of its two recorded sign-off runs. R41's figures are those of its
trial T1 (the step as commit cf1d0cd holds it, run by hand on R39's top),
read by ``signoff run --only timing``, which reports no TNS.
R42's figures are those of its four sign-off runs, TNS as sign-off sums it
and DRC the markers of sign-off's DRC check; the policy top's recorded run
was killed for memory and its figures are those of the same command run
again by hand. R43 ran round by round on R40's placed policy ECO; its DRC
column is the markers that the spliced engine shows and the base does not,
after its last round. R44 ran the policy stage of 77fd799 on a copy of R42's
engine folder; its DRC column is sign-off's DRC markers (none), and its
route has one short, which fails LVS.
R45 to R48 ran by hand on copies of R42's build folder, with the flow's own
commands (``runs/R45_R48_closure_trials.rst``). R45's figures are those of
``signoff run --only slack,clocks,electrical`` on R42's top after the ECO of
commit 4673118. R46's (result output's gates alone, a variant of a0725a8)
and R48's first row are the flow's timing on global-route parasitics at the
slow corner with the flow's SDC, whose worst endpoint is a scan input that
sign-off's functional mode does not time. R47's and R48's sign-off rows are
whole sign-off runs in a clone of 05cf4fe on those databases; every item
passes, and the runs fail only on pending rows that had nothing left under
them and on the policy top's record of R42's figure, both gone with the
commit that adds the record. The hold column of R48's sign-off is +0.07 ps at
FF.
R49's engine rows and its sign-off rows of the top are its recorded sign-off
runs, the engine laid out at 8 threads and the top at 12. The top's global-route row
is the flow's timing after the repair of that step, with the flow's SDC, and
its closure-ECO row is ``signoff run --only slack,clocks,electrical`` on the
finished top, which reports no TNS.
R50 ran on R49's databases with the uncommitted changes of the commit that
adds its record. Its first row is ``signoff run --only slack,electrical`` on
the top after the flavor ECO on the engine's corrected views; its second is
the timing ECO's own timing on the corrected views after sizing and before
routing, with the routed base's parasitics, whose route did not converge.
R51 ran on R49's and R50's databases with the uncommitted changes of the
commit that adds its record. Its first row is the base top's recorded
sign-off run on the corrected views, its second
``make flat-timing`` of the base revision, whose hold column is at FF, and
its third the policy top's recorded sign-off run.
