..
   ---------------------------------------------------------------------------
   R38_top_eco_trial.rst  Threshold-voltage ECO tried on the routed top of R36
   ---------------------------------------------------------------------------

R38 Threshold-voltage ECO tried on the routed top of R36
========================================================

R38 reads the finished top of the release run (R36) with a closure ECO of
flavor swaps alone, ``flow/scripts/top_eco.tcl``, and times the result with
sign-off's timing checks. It is a trial on R36's placement; the top that the
flow now builds, with the ECO as a stage of its own, is R39.

Case
----

R36's top missed setup at SS by 75.6 ps at 96 endpoints, the paths from the
engines' ``result_valid`` into the gathers' lane registers. The worst path
(``u_engine5/result_valid`` to ``u_gather_east.g_group[4].lane1_q[9]``)
holds eight hold buffers, about 180 ps of its 497 ps inside the top. A
diagnostic timing session on R36's sign-off database and parasitics read the
hold slack at the fast corner on all 200 lane registers of both gathers: 64.6
ps at the least, 79.2 ps at the median and 101.6 ps at the most.

The buffers come from the tree step. Its hold repair runs on placement
parasitics with the engines' port registers aimed 69 ps ahead of the top's
boundary registers (``top_clock_balance.tcl``: in R35 the balance left them
65.0 ps ahead), because the top's routed tree runs faster than its estimate
there. The engines' results then need hold delay for that skew, and the
routed tree takes most of it back, so the buffers remain as setup loss.

Step
----

``top_eco.tcl`` reads the routed top, its extracted parasitics at both
corners and the flow's constraints, and swaps flavors, so that no wire moves:

1. the driver of each net with a pin over 310 ps of slew takes SLVT;
2. each LVT logic cell on a path that misses 5 ps of setup margin at the
   slow corner takes SLVT, from the endpoint back, while the cell's hold
   slack stays at 3 ps or more; a clock gate at the endpoint takes SLVT
   first;
3. each logic cell on a path under 3 ps of hold slack takes the next slower
   flavor, while its setup slack stays at 5 ps or more;

then setup and hold once more. A first trial in the engine's order (hold,
slew, then setup, ``engine_eco.tcl``) ended at -38.4 ps of setup and
-13.9 ps of hold at the slow corner: its slew step swapped the clock gate of
``u_table_sequencer.g_capture[1]`` after the hold step had run, and two
capture registers behind their gates then missed hold.

Run
---

The ECO ran on a copy of R36's finished database on 4 threads in about three
minutes; the flow's finishing steps (``do-6_report do-gds``) wrote its final
database and GDS.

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

SLVT cells of the top went from 878 to 1,194 of 14,801.

``signoff run signoff/cls_top.toml -j 4 --only timing`` on it:

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.017391 ns, u_engine0/result_valid to
                      u_gather_west.g_group[4].u_gate_lane1.u_icg/ENA; 17 of 6325 endpoints miss
   OPEN  electrical   slew/func/SS: 2 pins over; worst u_key_input.g_group[1].lane0_q[15]$_DFF_P_/SI
                      0.4399 ns, _5777_/B 0.322 ns
   OPEN  clocks       port_skew/func/SS/core_clk: 0.085342 ns, u_result_output.result0_data[25]$_DFF_P_/CLK
                      at 0.6141, mean 0.6995; 96 of 362 port registers over
                      slew/func/TT: 180 ps, u_result_output.result0_data[24]$_DFF_P_/CLK; 21 of 1875 pins
   PASS  parasitics, corners, exceptions, constrained, sdc
   figures: setup_slack_ns=-0.017391 hold_slack_ns=0.002745

=============================  ==============  ==============
Figure (sign-off timing)       R36             R38
=============================  ==============  ==============
Setup at SS                    -75.6 ps, 96    -17.4 ps, 17
Hold at FF                     -5.8 ps, 1      +2.7 ps
Slew over 320 ps at SS         6 pins          2 pins
Port-register skew at SS       61.7 ps         85.3 ps
Clock-pin slew at TT           180.0 ps, 21    180.0 ps, 21
=============================  ==============  ==============

The lane registers' paths meet setup. What misses now is the west gather's
clock gates' enable check from ``u_engine0/result_valid``, whose cells are
all SLVT after the ECO: the gate is clocked at 563 ps at SS, where R36's worst
path clocked a lane register of the east gather at 678 ps, which is finding 7 of the closure review, not a
matter of flavors. Port-register skew got worse: the slew step swapped the
result output's two ICGx1 to SLVT for the 414 ps at the root buffer of their
gated trees, which made those 100 registers earlier still. The result
output's clock-pin slew and its skew come from the gates' place, 117 to
157 um west of their registers (``clkbuf_0_u_result_output.lane0_clk`` at
x 724.9 um, ``u_gate_lane0`` at 582.8 um), and from six of the registers
placed with the gates, which stretched two leaves to 174 and 190 um.

A placement of the result output's 100 data registers in a block beside the
engines' east end, with their gates among them, was tried on a rebuild of
the top (``top_result_place``, not committed): global routing failed with 311
overflows, with the valid registers fixed at the east edge, which stretched
the scan hop from ``result1_valid`` to the key input's first lane register
across the die, and with 155 overflows on M2 with the valid registers left to
the placer. R36's placement, which routed without overflow, stays; the flow
takes the ECO as a stage of its own on it (R39).
