..
   ---------------------------------------------------------------------------
   R26_top_grt.rst  Top timing trials at global routing
   ---------------------------------------------------------------------------

R26 Top timing at global routing
================================

R24's sign-off left four timing faults on the top with the engine views of
R23: the east gather's clock-gate enable (setup -73.3 ps), the skew of the
port registers (84.8 ps against 40), the slew at SS (183 pins over 320 ps)
and a hold miss at FF that global routing had not shown. These were taken up
on the top alone, and each trial was judged at placement, after the clock
tree and at global routing. No trial was routed in detail, so every figure
below is a global-route figure and none is a sign-off figure.

1 Method
--------

The engine's finished build of R23 was copied unchanged, and no engine stage
ran. Each trial then built the top with the repository's make targets and
ran the flow's global-route step alone (``do-5_1_grt``). The trials that
started from an earlier placement ran the tree and global routing in a work
folder of their own. The threads were 2 to 4 per trial, beside other work in
a budget of 4.

The figures were read in one OpenSTA session per corner, as sign-off reads
them: the functional SDC, the database of the step, and global-route
parasitics (placement parasitics for the tree step). A port register is one
that a timing path joins to a port (362 on ``core_clk``, as sign-off counts
them), and its skew is its clock arrival, midway between early and late,
against the mean of all 1,583 ``core_clk`` registers, which the SDC's
``at_mean_arrival`` uses. Clock-pin slew is the largest at a register's clock
pin at TT, and the slew count is that of ``report_check_types -max_slew``
against the Liberty limit of 320 ps.

The trials are listed in the following table. T2 holds what was kept.

=====  =================================================================  ==================================================
Trial  Change                                                             Stages
=====  =================================================================  ==================================================
T0     none: commit 2cdd38e, with the M6 closure of commit 626f6cf        floorplan to global routing
T0R    T0's placement, key and result roots on the clock net              tree; global routing stopped in its repair
T0R2   T0's placement, key and result roots below the strip roots         tree; global routing stopped by congestion
T1     result gather in groups (d7d5cc2), flow SDC limits (1b60f37)       synthesis to placement
T1b    T1's placement, key and result roots below the strip roots         tree and global routing
T2     T1's placement, five group roots (d028272)                         tree and global routing
T3     T2, the gather's gates enabled by any result valid of the half     synthesis to global routing, with overflow
T4     T3 with 70 ps more setup uncertainty at the gather's gates         synthesis to global routing, stopped by overflow
T5     T4 with the channels between engines closed to cells               floorplan to detailed placement, failed
=====  =================================================================  ==================================================

2 Gather gate enable
--------------------

In R24 each gather half had one clock gate per lane for its 50 registers.
The tree builder put the gate at the root of a 50-register branch, so that
the gate's clock arrived 170 ps before its registers' at sign-off (471.6
against 641 ps at SS). The enable came from the engines' ``result_valid``
through the lane select, an AND gate that also masks the 50 data bits (29 and
45 loads at global routing), and an OR of four. In T0 the worst gate enable
had -44.8 ps at global routing, and R24 lost 73.9 ps on this check between
its global routing (+0.6 ps) and sign-off (-73.3 ps), for the reason given in
section 5.

Commit d7d5cc2 gives each lane and half five gates of 10 registers, each
placed with its registers, as the key input has had since commit cfb2311. The
worst enable then had +7.4 ps in T1b, and +6.7 ps in T2, where each gather
half also hangs on a root of its own (section 3). The gates moved later
against the engines' clock pins (282 against 186 ps apart at SS), but the
enable path still took 402 ps from the engine pin, through the lane select
(14 loads), a buffer (13 loads) and the OR. ``make function-top`` passed on
this RTL (bench 16 of 16, mutants 30 of 30 and 20 of 20, 99.8% of lines and
99.3% of branches), and the gated-flop share stayed at 94.8% in the top and
99.1% in the design (``scripts/cell_share.py`` on the global-route
databases).

Two further steps were tried and not kept:

* T3 enabled all gates of a half on any ``result_valid`` of that half, which
  leaves the lane selects out of the enable path. A lane's data registers are
  read only behind its own valid, so the extra loads are not seen at any
  port, and ``make function-top`` passed with the same figures. The worst
  enable had +25.9 ps, through an OR4x1 with 10 loads (145 ps) that no repair
  touched, since the check was met.
* T4 added 70 ps of setup uncertainty at the gather's gates in the flow SDC,
  so that repair would make room for the loss at sign-off. It was never
  judged at global routing (section 4).

3 Port registers
----------------

In T0 the key input's and the result output's valid registers hung on the
strips' ungated register trees, which the tree builder delays to the latest
gated branch of the strip, and whose leaves spanned the strip: the south one
ran from the key valids at the west edge to the key deal at mid-row. The
key valids were 76 ps and the result valids 62 to 73 ps after the mean at
global routing, and the clock-pin slew reached 371.5 ps at TT on the key
deal's take registers.

Commit d028272 hangs the key input, the result output, the reset pipeline and
each gather half from a root of its own below the north or south root
(``flow/scripts/top_clock_prepare.tcl``), and delays each root after the tree
until its registers' mean arrival lies within half a stage of the mean of all
registers at SS (``flow/scripts/top_clock_balance.tcl``). Roots taken
straight from the clock net (T0R) spread the clock net's own tree over the
die: one wire of it took 324.5 ps at SS at global routing, and the repair
there started at -378.9 ps with 933 failing endpoints, so it was stopped.
On T0's placement the roots below the strips (T0R2) left the south-west
corner too dense for the last incremental global route (GRT-0232), where T0's
key input and its hold buffers lie.

The port-register skew is given in the following table as the largest
distance from the mean, with the number of registers beyond 40 ps.

=====  ============  ==================  ==================  ==================
Trial  Step          SS (ps)             TT (ps)             FF (ps)
=====  ============  ==================  ==================  ==================
T0     clock tree    +68.4, 54 over      +65.0, 4 over       +64.0, 4 over
T0     global route  +76.3, 99 over      +75.9, 4 over       +76.9, 4 over
T1b    global route  +43.2, 1 over       +47.1, 1 over       +50.1, 1 over
T2     clock tree    +15.8, 0 over       +27.1, 0 over       +33.0, 0 over
T2     global route  -25.8, 0 over       -25.4, 0 over       -25.9, 0 over
T3     global route  +76.7, 5 over       +56.4, 4 over       +46.6, 4 over
=====  ============  ==================  ==================  ==================

In T1b the reset pipeline's port register stayed on the north register tree,
50 ps late at FF, which the reset root of T2 brought in. In T3 the tree was
built by the same scripts, but the placer spread the result output's lane-1
data registers (185 um of wire on average from their gated net, against
41 um in T2), and one of them lay 45.6 ps after the mean at the tree step.

4 Slew, fanout and the channels
-------------------------------

At global routing T0 had 130 pins over 320 ps at SS. Nearly all were BUFx2
buffers from placement that carry one key bit to three engines over about
260 um. Read again on R24's global-route database, the repair at global
routing found them under the Liberty limit and inserted no buffer on them
(107 pins, 14 cells resized). With a limit of 250 ps and a fanout of 16 it
inserted 1,988 buffers and left 35 pins over 250 ps, and with 92 fF of
capacitance as well it gave the same result, in 16 minutes on one thread.
Commit 1b60f37 sets these limits in the flow SDC only, so that the repairs at
placement and global routing work to them while sign-off reads its own SDC.
The pins over 320 ps at global routing went from 130, 13 and 15 (SS, TT, FF)
in T0 to 2, 0 and 0 in T2, and the placement's setup at SS from -63.5 to
+31.5 ps (T1).

The nets from the key deal to the end engines carried -116.8 ps at global
routing in T0 (``key_take`` into ``u_engine7``), with the deal's control
registers 52.6 ps after the mean at SS on the south register tree. In T2
these registers sit 11.5 ps after the mean, the nets are buffered, and the
path has -22.0 ps.

In T3 and T4 the first global route kept 161 overflows on M2 (GRT-0116) on
a single net: the scan connection from ``u_table_sequencer.g_capture[7]`` in
the north strip to the key deal in the south strip, whose repair buffers
stood in the channels on both sides of ``u_engine4``. No layer of the top
crosses an engine from west to east (M7 runs north to south), and global
routing found no way round through a strip. T0 to T2 had 0 overflow with 12
to 18 buffers in the channels. T3's figures below come from a global route
with ``-allow_congestion``. Closing the channels to cells in the floorplan
(T5) left three repair buffers in a channel's middle, which detailed placement
could not move out (DPL-0036). The hazard stands (top_channel_crossing).

The clock-pin slew was not brought under 60 ps. In T2 the north strip's
ungated register tree, which now holds mainly the table sequencer's control
registers, hangs them on leaves of about 126 um of wire each without a
clustering buffer, and gave 130.4 ps at 30 pins at TT at global routing
(137.2 ps at 4 pins after the tree). A trial with a sink cluster size of 8
and a diameter of 40 um built the same tree and was stopped.

5 Hold between global and detailed routing
------------------------------------------

The change was traced on R24's own databases, at FF, on the global-route
estimate and on the flow's extraction of the finished top, with the
functional SDC. Two effects add up.

* The input budgets count from the mean arrival of the top's registers. On
  the extracted top that mean was 45.0 ps earlier than on global-route
  parasitics (468.3 against 513.3 ps), while the engines' clock pins moved by
  2.8 ps. From ``scan_in`` into ``u_engine2/scan_in[2]`` the slack fell from
  +61.8 to +22.7 ps with the data path unchanged (20.9 and 21.0 ps). The
  clock nets at the root of the top's tree came out 35 to 50% lighter than
  the global-route estimate (15.2 against 22.2 fF on ``core_clk``, 18.2
  against 28.2 fF behind the first repeater), and the path from the port
  through the tree's first buffer was 21.1 ps faster. R22 went from +4.5 ps
  of hold at global routing to -49.3 ps on the scan inputs in the flow's
  finishing report, a loss of the same size. Its global-route database is
  gone, so that was not traced.
* Inside the top, from ``key1_valid`` to ``u_key_input.lane1_valid``, the
  register and the budget's reference moved together (137.5 and 137.4 ps
  apart), but the path's 11 hold buffers, input buffer and reset gate were
  14.7 ps faster on the extraction, their nets 20 to 45% lighter than
  estimated. Repaired to the hold margin of 10 ps at global routing
  (+10.6 ps), the path ended at -4.2 ps.

The flow therefore meets hold at global routing with less margin than the
extraction takes away. The margin was not changed here.

The key inputs keep their hold buffers with the key input on its own root.
In T2 one key input carried 11 of them at global routing (about 270 ps at SS),
and the key data missed setup there by up to 33.1 ps. Their hold check
launches at the budget's reference register at its early arrival and
captures at the key register at its late arrival: at the tree step these lay
80 ps apart at FF in the flow's own session, of which about 45 ps are the 5%
derates on both clock paths.

6 Results
---------

The figures at global routing are given in the following table, setup at SS
and hold at FF unless noted. T3's global route kept its 161 overflows. The
flow's own report after global routing, with both corners in one session and
its own SDC, gave -116.84, -151.11, -35.04 and -30.49 ps of setup in T0, T1b,
T2 and T3.

=================================  ==============  ==============  ==============  ==============
Figure                             T0              T1b             T2              T3
=================================  ==============  ==============  ==============  ==============
Setup WNS, SS                      -116.8 ps       -153.3 ps       -33.1 ps        -30.5 ps
Setup TNS, SS                      -3,061.7 ps     -1,193.7 ps     -260.8 ps       -106.0 ps
Setup endpoints, SS                216             76              23              10
Hold WNS, SS                       +22.8 ps        -15.7 ps        +10.1 ps        +15.1 ps
Hold WNS and TNS, FF               -15.5, -21.7    -11.0, -41.5    -2.2, -2.2      +6.5, 0
Setup WNS, FF                      +78.0 ps        +79.1 ps        +167.7 ps       +181.5 ps
Worst gather gate enable, SS       -44.8 ps        +7.4 ps         +6.7 ps         +25.9 ps
Overflow                           0               0               0               161
Pins over 320 ps, SS, TT, FF       130, 13, 15     2, 0, 0         2, 0, 0         5, 1, 1
Port-register skew, SS             +76.3 ps        +43.2 ps        -25.8 ps        +76.7 ps
Clock-pin slew, TT, pins over      371.5 ps, 27    221.0 ps, 49    130.4 ps, 30    208.7 ps, 41
Hold buffers, tree and route       2,950 and 45    2,537 and 6     2,871 and 13    2,791 and 353
Gated flops, top and design        94.8%, 99.1%    94.8%, 99.1%    94.8%, 99.1%    94.8%, 99.1%
Cells of the top                   12,220          13,231          13,557          13,497
=================================  ==============  ==============  ==============  ==============

T1b's worst setup path ran from the reset pipeline's second stage into
``u_engine0/core_rst_n``, from the north register tree, 90 ps after the mean
at TT, which the reset root of T2 removed. In T2 the worst setup paths are the
key data inputs (-33.1 ps) and ``key_take`` into ``u_engine7`` (-22.0 ps), and
the only hold miss is from ``u_engine2/result_data[48]`` into the west
gather (-2.2 ps at FF).

7 Not checked
-------------

No trial was routed in detail or run through ``signoff``, so the slack,
clocks and electrical checks of sign-off, LVS with the M6 closure of commit
626f6cf, IR drop, scan shift, flat timing and the boundary skew of
``scripts/clock_skew.py`` were not run on them. Section 5 shows that the
top's tree runs about 45 ps (FF) to 75 ps (SS) faster on extracted parasitics
than on the global-route estimate while the engines' trunk keeps its own, so
the gather's enable, with +6.7 ps in T2, and the other paths from the engines
into the top can lose that much at sign-off. Only the bench, mutants,
coverage and design checks (``make function-top``) ran on the new RTL, and
the flow's constraint and floorplan checks (``make top-place``) did not run
on T2's placement. They were later run on the placement of the top at the
engine's 52% outline, not on T2's, and passed there (record Top at the
Engine's 52% Outline, section 3). The repair's hold margin was left at 10 ps.
