..
   ---------------------------------------------------------------------------
   R41_top_clock_flavor_trial.rst  Clock-tree flavor swaps tried on the top
   ---------------------------------------------------------------------------

R41 Clock-tree flavor swaps tried on the top of R39
===================================================

R41 runs the clock-tree flavor step of R40 (``flow/scripts/clock_flavor.tcl``)
on the top of the release run R39, after the top's closure ECO, and times the
result with sign-off's timing checks alone. It is a trial: ``TOP_CLOCK_FLAVOR``
is 0 by default, and no whole run of the top with the step has been made.

Case
----

After its closure ECO, R39's top misses setup by 17.4 ps at SS at the west
gather's clock-gate enables from ``u_engine0/result_valid`` (the gate clocked
at 563 ps, its lane registers at 678 ps), and its port registers spread
85.3 ps at SS, the result output's registers early behind their two clock
gates; 21 clock pins of the result output reach 180 ps of slew at TT, and two
data pins lie over 320 ps.

Run
---

Each trial read a copy of R39's ``6_1_fill.odb`` of the top's variant
``eco`` with R39's routed parasitics and ``constraints/cls_top.func.sdc``,
ran the step with all four sub-steps on 4 threads, wrote its database, which
the flow's final report step finished, and was read by ``signoff run
signoff/cls_top.toml -j 4 --only timing``, on R39's engine views.

* T1, the step as commit cf1d0cd holds it: 51 swaps; among them the first
  buffer of two west-gather gated trees to RVT with their gates, the west
  gather's root and branch buffers to RVT, and 14 buffers of the key input's
  trees, most of them to RVT for the key registers' setup.
* T2, as T1 with the constraints read again after the port sub-step, so that
  the port budgets follow the moved mean arrival: 52 swaps.
* T3, as T2 with a port swap kept only when the port registers' spread and
  their count outside the window do not grow: 35 swaps.

=============================  ==============  ==============  ==============  ==============
Figure (sign-off timing)       R39             T1              T2              T3
=============================  ==============  ==============  ==============  ==============
Setup at SS                    -17.4 ps, 17    -3.5 ps, 9      -3.0 ps, 6      -1.9 ps, 7
Hold (worst corner)            +2.7 ps         +4.9 ps         +4.9 ps         +1.8 ps
Slew over 320 ps at SS         2 pins          3 pins          3 pins          2 pins
Port-register skew, SS         85.3 ps, 96     56.5 ps, 1      56.4 ps, 1      59.1 ps, 47
Port-register skew, TT         67.0 ps         43.3 ps         43.2 ps         53.9 ps
Port-register skew, FF         55.5 ps         under 40 ps     under 40 ps     48.9 ps
Clock-pin slew at TT           180 ps, 21      180 ps, 21      180 ps, 21      180 ps, 20
=============================  ==============  ==============  ==============  ==============

(the count after a figure is that of endpoints, pins or registers over the
bar). What misses after T1 and T2 is setup at the key input's lane registers
from ``key0_data`` (``key0_data[85]`` to ``u_key_input.g_group[5].lane0_q[5]``),
whose input budget counts from the port registers' mean, and one result
output register (``result1_data[25]``) 56 ps after the mean, which the port
sub-step moved past the window's far side while it pulled the early ones in.
The third pin over the slew bar at SS in T1 and T2 is
``clkbuf_0_u_result_output.lane0_clk/A`` (342.7 ps), whose clock gate went
back to a slower flavor for the port skew. The result output's clock-pin slew
of 180 ps comes from the gates' place, 117 to 157 um from their registers
(R38), which no flavor changes.

Result
------

The step takes the top's setup miss from -17.4 ps to -3.5 ps and its port
skew from 85.3 ps to 56.5 ps, but closes neither. Commit cf1d0cd keeps T1's
form, which R40 signed off on the engine; T2 and T3 were not committed. Not
run on these trials: DRC, LVS and the rest of the sign-off, the policy top,
and the flat timing across the boundary.
