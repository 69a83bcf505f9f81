..
   ---------------------------------------------------------------------------
   R45_R48_closure_trials.rst  Trials on R42's databases after release 1.0
   ---------------------------------------------------------------------------

R45 to R48 Trials on R42's databases after release 1.0
======================================================

Four trials on copies of the release run R42's build folder, each aimed at
one class of the misses that R42 left: R45 at the top's setup, R46 and R48 at
the top's clock-pin slew, port skew and data slew, R47 at the policy engine's
route. Each ran the stages that it changed by hand, with the flow's own
commands (the ORFS targets and ``RUN_SCRIPT`` steps that ``flow/flow.mk``
gives them), on R42's engine and R42's top synthesis and floorplan; none is a
run of ``make signoff`` from a clean checkout. Threads: 8 for R46 and R48,
6 for R47's policy stage, 4 for R45.

1 R45: port budgets after the clock-tree flavor step
----------------------------------------------------

Cause. The SDC counts each port's budget from the register nearest the mean
clock arrival (``at_mean_arrival``), found when the SDC is read. R42's
clock-tree flavor step read it once, before its 41 swaps, and ended at
+0.2 ps with the key inputs counted from ``u_table_sequencer.state[4]`` at
749.2 ps; sign-off, reading the finished top, counted them from
``u_key_deal.key_lane0_east[110]`` at 759.3 ps, and found -9.9 ps at 58
endpoints. Every key input path carries up to 12 hold buffers from the tree
step.

Fix (commit 4673118). ``clock_flavor.tcl`` reads the SDC and the parasitics
again after each step (``CLK_SDC_REFRESH=1``, the top only), and the logic
ECO runs a second time on the flavor step's database (``ECO_DB``) with the
clock tree kept (``ECO_KEEP_CLOCK=1``).

Run. The top's ECO recipe on a copy of R42's routed top (``base/6_final.*``),
then ``signoff run --only slack,clocks,electrical``:

.. code-block:: text

   CLK start: setup -4.9/-109.8/64 hold -11.6/-11.6/3
   CLK budgets read again (after the port step): setup -6.6/-188.5/73 hold -11.6/-11.6/1
   CLK budgets read again (after the setup step): setup -1.9/-16.5/59 hold -11.6/-11.6/1
   CLK end: setup -1.9/-16.5/59 hold 1.0/0.0/1, 43 swaps
   ECO start: setup 15 endpoints under 0 ps, hold 0       (second logic pass)
   ECO setup 1: 77 cells to the fast flavor
   worst slack max 0.41

   OPEN  slack   fail setup/func/SS: -0.003833 ns, key0_data[1] to
                 u_key_input.g_group[0].lane0_q[1]$_DFF_P_/D; 14 of 6325 endpoints miss, by 0.009711 ns in all
   OPEN  clocks  port skew 88.3 ps at SS (2 of 362), clock-pin slew 161.38 ps at TT (32 pins), as R42

==========================  ===============  ===============
Sign-off of the top         R42              R45
==========================  ===============  ===============
Setup at SS                 -9.9 ps, 58 ep   -3.8 ps, 14 ep
TNS at SS                   -291.4 ps        -9.7 ps
Port skew at SS             88.4 ps, 2 regs  88.3 ps, 2 regs
Hold at FF                  +1.0 ps          +1.0 ps
==========================  ===============  ===============

The remaining 3.8 ps: the key inputs' hold buffers are all of the fast flavor
after the second pass, and the flow, with both corners loaded, still counts
them from a register about 4 ps earlier than sign-off does with one corner.

A first form of the second pass could swap clock cells too; its slew step
took the result output's lane 1 gate to the fast flavor, which clocked that
gate's 50 registers about 50 ps early: setup -1.5 ps at 1 endpoint, but port
skew 51.8 ps at 47 registers. Hence ``ECO_KEEP_CLOCK``.

The ECO's log reads a worst setup slack of -1351.46 ps after its setup step
while ``find_timing_paths`` lists no path under 0 ps at either corner, and
the written database read again has none; it is the session's own figure,
and the steps count paths (noted in ``flow/scripts/flavor_eco.tcl``).

2 R46 and R48: clock gates, leaves and buffer removal at the top
----------------------------------------------------------------

Causes, read on R42's databases with the flow's timing:

- The result output's two lane gates stood 243 um west of their registers'
  median (global placement put them by their enables), with four of their
  100 registers; the gate of lane 1 drove its root buffer 126 um away
  (357.6 ps of slew at sign-off), its leaf buffers stood 55 um from their
  registers (19 registers over 60 ps of clock slew at TT), and the lone
  registers hung on a repair buffer's long leaf, 88 ps after the port
  registers' mean (``cls_top:clocks``).
- The table sequencer's done and start flags, one pair an engine along the
  780 um north strip, shared leaves up to 150 um long: 161.4 ps at
  ``done_flag[5]``.
- The repair after global routing removed 41 buffers for setup, among them a
  chain on the scan path from ``u_table_sequencer.cfg_start[6]`` in the north
  strip to ``u_key_input.g_group[1].lane0_q[15]`` in the south-west corner;
  its scan input read 62.8 ps of slew on placement parasitics after the tree,
  712.6 ps after that step and 498.2 ps at sign-off.

Fixes (commit a0725a8): ``top_gate_place.tcl`` after global placement,
``top_clock_leaves.tcl`` after the tree, ``SKIP_BUFFER_REMOVAL`` in the
global-routing step. R46 moved the result output's gates alone; R48 moved
the table sequencer's eight capture gates too (17 to 138 um from their
registers in R42). Both ran placement, the tree and global routing on R42's
floorplan; R46 was stopped in detailed routing once R48's global route was
read.

Figures at global routing, the flow's timing on global-route parasitics at
the slow corner (``estimate_parasitics -global_routing``, R42's read the same
way on its ``5_1_grt.odb``):

==================================  ===========  ===========  ===========
At global routing                   R42          R46          R48
==================================  ===========  ===========  ===========
Setup WNS (flow SDC, scan enable    -86.6 ps     -64.3 ps     -83.6 ps
free)
Worst functional endpoint           --           gather gate  gather gate
                                                 -64.3 ps     -47.3 ps
Setup TNS                           -6,533 ps    -1,318 ps    -545 ps
Hold                                +11.7 ps     +20.6 ps     +23.4 ps
Register clock-pin slew, worst      210.9 ps     40.7 ps      38.5 ps
Register clock pins over 60 ps      67           0            0
Data pins over 320 ps               11           4            0
Port registers over 40 ps of mean   --           102          0
==================================  ===========  ===========  ===========

The flow's SDC leaves the scan enable free, so its worst endpoint in R42 and
R48 is the scan input above, which sign-off's functional mode does not time.
R46's four data pins were the capture gates' root-buffer inputs (350 to
502 ps), which R48's gate moves cured. The tree step split three leaf nets
and added two buffers in both. R48 goes on below.

3 R47: the policy engine's route
--------------------------------

Cause (R43, R44). The policy route's checked rounds left one short at pin C
of ``_24143_``, an AO221 in the read-back of CONTROL bit 13, whose other four
inputs are nets with frozen wires.

Fix (commit 05cf4fe). ``policy_patch.py`` keeps the pins listed in
``flow/cls_engine/policy_avoid_pins.txt`` (that pin) and offers a changed
register's own data pin as a candidate. Run on R42's inputs without the list,
the patch is R42's byte for byte; with it, ``u_command.u_read_tier3.word[13]``
takes its OR at its D pin (16 gates, a tight net's penalty among them).

Run. ``make FLOW_CORES=6 POLICY_ROUTE_CHECK=1 engine-policy`` and
``engine-policy-views`` in a clone whose ``build/`` held a copy of R42's
engine folder (only the policy stages ran), then the routed patch's flavor
ECO by hand (the step that commit 05cf4fe adds to the recipe), the views
again, and ``signoff run -j 6 signoff/cls_engine_eco.toml``.

.. code-block:: text

   Policy check: round 1, 13 markers that the base has not
   Policy check: round 2, 8 markers that the base has not
   Policy check: round 3, 4 markers that the base has not
   Policy check: round 4, 1 markers that the base has not
   Policy check: round 5, 0 markers that the base has not

Its first sign-off, before the flavor ECO: routing, drc and lvs clean (both
fail only on their stale pending rows), but

.. code-block:: text

   FAIL  slack   fail setup/func/SS: -0.052951 ns, u_flop_tables.misc_word[14]$_DFF_P_/QN to
                 u_command.u_read_tier3.word[13]$_DFF_P_/D

since the OR at that D pin (``policy_gate_17``, 45.7 ps) lies on the
engine's critical path, which meets setup by 1.5 ps without it. The flavor
ECO (``flavor_eco.tcl``, clock tree kept, 3 ps of margin, no hold step) took
five cells of that path to the fast flavor, -52.8 to +3.7 ps in the flow:

.. code-block:: text

   ECO start: setup 1 endpoints under 0 ps, hold 0
   ECO setup 1: 5 cells to the fast flavor
   ECO CHANGES PASS: 19 added, 0 removed, 5 resized, 0 moved      (make policy-changes)

Second sign-off: 29 checks pass, frozen (clock tree, M5, V5, M6, 0 changes),
equivalence, lvs, slack (setup +1.5 ps, hold +0.9 ps at SS, +3.7 ps at TT,
+1.9 ps at FF), clocks (port skew 35.9 ps, clock-pin slew 58.2 ps) and
electrical among them; routing and drc fail only on the pending rows
``cls_engine_eco:routing`` and ``cls_engine_eco:drc``, which had nothing left
under them and are removed in commit 05cf4fe. Run whole again in a clone of
05cf4fe, with R42's engine of variant ``eco`` as the frozen start:

.. code-block:: text

   SIGNOFF PASS cls_engine_eco: 31 passed; not applicable: antenna, rebuilt, levels

4 R48 to sign-off
-----------------

R48's routed top (detailed route 58 minutes on 8 threads, 6,564 violations
after the first pass and none after the seventh; R42: 6,875 and 60 minutes)
went through the top's ECO recipe of commit 4673118 (flavor ECO, clock-tree
flavor step with the budgets read again, second logic pass with the clock
kept, report and GDS), then the policy top's recipe on R47's policy engine,
and each through a whole ``signoff run`` (8 and 6 threads) in a clone of
05cf4fe whose ``build/`` held R48, R47 and a copy of R42's engine with its
sign-off folder (for the levels check). The flow's own figures at the end of
the ECO:

.. code-block:: text

   CLK port registers 362, mean and spread 713.7791652265192 34.008413226519224
   CLK end: setup 2.0/0.0/4 hold 0.1/0.0/3, 7 swaps
   CLK port registers, mean and spread 715.2848633950273 24.835461395027323
   ECO start: setup 0 endpoints under 0 ps, hold 0      (second logic pass: nothing to do)

``signoff run -j 8 signoff/cls_top.toml``:

.. code-block:: text

   FAIL  electrical   fail pending/*: nothing fails under the pending row cls_top:electrical: remove the row
   FAIL  slack        fail pending/*: nothing fails under the pending row cls_top:slack: remove the row
   FAIL  clocks       fail pending/*: nothing fails under the pending row cls_top:clocks: remove the row
   PASS  drc          3 of 3 items passed, 2446 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL cls_top (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The finished top's clock tree is in ``runs/cls_top_r48_clocks.png`` (the
flow's ``final_clocks`` image of variant ``eco``, scaled to 720 px with
ImageMagick's ``convert``): the result output's tree now stands at the east
end of the north strip beside its registers. Every item of the three failing
checks passes; each fails on its pending
row alone; the commit that adds this record removes those rows.

=================================  ====================  ====================
Top, base revision                 R42 (release 1.0)     R48
=================================  ====================  ====================
Setup at SS (func)                 -9.9 ps, 58 ep        +2.0 ps (a gather
                                                         gate's enable)
Hold at SS / TT / FF               -- / -- / +1.0 ps     +11.1 / +6.1 /
                                                         +0.07 ps
Port skew at SS / TT / FF          88.4 / 58.8 / 45.1    27.6 / 28.2 / 27.2
Clock-pin slew at TT               161.4 ps, 32 pins     31.8 ps, none over
Data slew over 320 ps at SS        3 pins (498.2 ps)     none (300.0 ps worst)
IR drop VDD / VSS                  1.10% / 1.23%         1.10% / 1.17%
DRC, LVS                           pass                  pass
Finished top cells                 15,200                14,914
Cell area                          1,990 um2             1,970 um2
=================================  ====================  ====================

Hold at the fast corner is met by 0.07 ps, from ``done_flag[6]`` of the
table sequencer to the west gather's valid register's scan input; the flow
read +0.07 ps too, and the flavor step's hold step ended there. It is met,
with no margin.

The own checks on R48 and R47 in that clone: scan shift through the top's 34
chains (1,782 shift cycles, no error) and the policy engine's 4 chains,
floorplan rules of both finished levels, SLVT share (design 3.9%) and gated
share (99.1%), and the policy ECO's cell count (19 added, 5 resized, none
moved) pass.

``signoff run -j 6 signoff/cls_top_eco.toml`` on the policy top (R48's top
with a flavor ECO of six logic cells on R47's policy engine views, which took
the flow's -19.8 ps to 0 endpoints under 0 ps):

.. code-block:: text

   PASS  frozen       16 of 16 items passed
   FAIL  drc          fail pending/*: nothing fails under the pending row cls_top_eco:drc: remove the row
   FAIL  levels       fail pending/*: nothing fails under the pending row cls_top_eco:levels: remove the row
   FAIL  record       fail setup_slack_ns: 0.001564, recorded as -0.02859 (within 0.016)
   SIGNOFF FAIL cls_top_eco (not signed off): 25 passed; failed: drc, slack, clocks, electrical, levels, record

slack, clocks and electrical fail on their pending rows alone, as at the base
top. Setup is +1.6 ps at SS, hold +0.07 ps at FF, with the base's port skew
and clock slew. The frozen check now runs, since the policy top's database
is no longer the base's byte for byte (its ``tool:`` row goes), and finds no
change to ports, pins, placement, clock tree or wires. ``record`` compares
with R42's recorded figure (-28.6 ps); it follows the next recorded run.

Flat timing and boundary skew (``make flat-checks``) and idle power
(``make idle-power``) on R48 with R42's engine:

.. code-block:: text

   func   slow        -23.6       -222.9     34        0.9          0.0      0
   func   fast        147.8          0.0      0        0.1          0.0      0
   FAIL func slow: setup WNS -23.6 ps       (u_engine0/key_valid[16] into the west gather's gate enables)
   FAIL slow: top has a boundary register 93.7 ps from their mean, over 30.0 ps
   FAIL  cls_engine idle power  1.134 of 4.589 mW, 24.7% (at most 15%)
   FAIL  cls_top idle power  3.528 of 23.07 mW, 15.3% (at most 15%)
   FAIL  design idle power (8 engines)  12.6 of 59.78 mW, 21.1% (at most 15%)

Against R42: flat setup -26.0 to -23.6 ps (92 to 34 endpoints), boundary
spread 145.9 to 93.7 ps, the top's idle share 16.7 to 15.3%; all three still
fail and stay in ``signoff/pending``.

5 What follows
--------------

The three commits reach, on R42's engine, a base top and a policy revision
of both levels with no open sign-off item. None of this is a release run: a
``make signoff`` from a clean checkout of the commit that adds this record
rebuilds both levels and is the next release run. R48 ran the committed top
stages at 8 threads. ``make FLOW_CORES=8 engine-policy-views`` in a clone of
0c33ee7 on a copy of R42's engine folder ran the engine's closure ECO again
(its key changed with ``clock_flavor.tcl``), whose ``6_final.odb`` came out
byte for byte R42's (SHA-256 c24fa9a5...), and then the policy stage at
8 threads (1,357 s), with the same markers by round (13, 8, 4, 1, 0), five
flavor swaps, and a ``policy/6_final.odb`` byte for byte R47's (e5a4b5f8...).
The top's hold at the fast corner has no margin (+0.07 ps).
