..
   ---------------------------------------------------------------------------
   R24_top_route.rst  Top balanced against its boundary registers
   ---------------------------------------------------------------------------

R24 Top balanced against its boundary registers
===============================================

In R22 the engines' port registers were clocked 53.6 to 94.0 ps after the
top's boundary registers at the slow corner (``scripts/clock_skew.py``), and
the two worst sign-off paths crossed the boundary: engine result valid into
the west gather's clock-gate enable (setup, -89.1 ps) and the scan inputs
into the engines' scan pins (hold, -46.6 ps at FF). The tree step had
balanced the engines' clock pins plus the middle of the view's clock-tree
paths (384.5 ps) against the mean of all 1,583 flops of the top. Two causes
were found on R22's databases:

* The engines' port registers lie 369.8 ps behind the clock port at the slow
  corner on the finished engine (270 registers), not 384.5 ps, and the top's
  boundary registers are not the mean of its flops.
* Read again on R22's own databases with the boundary registers, the balance
  was -0.8 ps at the tree step (placement parasitics), -15.7 ps at global
  routing and +68.2 ps on the final extraction. The top's tree ran faster
  once routed (boundary registers at 743 ps estimated and 672 ps extracted)
  while the engines' trunk kept its estimate (369 and 371 ps), and the
  repair after the tree had moved the tree's upper buffers to SLVT.

The fix (commit a156fd6): the views stage measures the port registers'
latency on the finished engine (``flow/scripts/engine_clock.tcl``, written
to ``cls_engine_clock.txt`` beside the views), and
``flow/scripts/top_clock_balance.tcl`` trims each engine to the latest one
and then balances the engines' port registers against the top's 1,056
boundary registers, aimed 69 ps early for the speed-up seen in R22. The top
was then built again by ``make top-final`` on 8 threads on the engine's
views after its ECO (R23).

Clock tree and global routing
-----------------------------

.. code-block:: text

   Clock trim: u_engine4/core_clk with 1 buffers, -0.4 ps before the latest engine   (5 to 7 alike)
   Clock balance: engine port registers -112.4 ps after the top's boundary registers (8 engines, port register latency 369.8 ps, 1056 registers)
   Clock balance: 2 delay buffers ahead of the macro side, engine port registers -74.5 ps after the top's, aimed at -69.0
   Clock balance: u_engine0/core_clk at 337.0 ps ... u_engine7/core_clk at 330.7 ps
   [INFO RSZ-0032] Inserted 3564 hold buffers.
   worst slack max -40.39     worst slack min 3.46
   global route report_worst_slack   worst slack max -161.83   tns max -5095.23

The engines' clock pins lie within 6.3 ps of each other after the trim
(R22: 24.7 ps apart at this step). At global routing the worst endpoints are
the key deal's lane select and take registers into the engines at both ends
of the row (-161.8 ps to ``u_engine7/key_lane``, -119.0 ps to
``u_engine0/key_lane``): their clock now arrives 183 ps after the capturing
engine register's, behind the south tree's delay chain, and their last net
to ``u_engine7`` hangs on one BUFx16f, with 172.5 ps of wire and 520.8 ps of
slew at the engine pin on global-route parasitics. 223 endpoints missed there; hold was met.

Detailed routing and finishing
------------------------------

.. code-block:: text

   violations after each round: 6,465  1,449  1,030  101  42  0
   Total wire length = 557020 um.   Total number of vias = 158769.
   [INFO ANT-0002] Found 0 net violations.
   finish report_worst_slack   worst slack max -73.34   tns max -588.74
   setup violation count 42    hold violation count 77

The stage took 6,828 s on 8 threads. Against R22's finishing report, setup
went from -89.06 to -73.34 ps and TNS from -6,742.6 to -588.7 ps, and the
hold misses from 444 to 77. The picture ``runs/cls_top_route.png`` is the
flow's final image of this run, scaled to 800 pixels.

A buffering ECO on the routed top was tried on a copy of R22's finished
database (not committed): ``repair_design`` added 46 buffers, setup repair
stayed at -74.1 ps on the gather's clock-gate enable, hold repair added 300
buffers, and 851 nets lost their wires. The router's first round over the
whole top then took 42.5 minutes on 4 threads and left 4,732 violations, as
many as a full route, so the ECO was stopped and no top ECO stage exists.

Sign-off
--------

``make signoff-top JOBS=8`` then ran the whole sign-off on this top with the
engine of R23 (``make bumps-check`` found the same 119 bump sites). The
target had no ``--record`` then, so ``runs/signoff.csv`` still holds the top
figures of R22; ``make signoff`` records its runs from the next commit on.

.. code-block:: text

   fail setup/func/SS: -0.07334 ns (at least 0), u_engine7/result_valid to u_gather_east.u_gate_lane0.u_icg/ENA; 68 of 6309 endpoints miss, by 0.9042 ns in all
   fail hold/func/FF: -0.004188 ns (at least 0), key1_valid to u_key_input.lane1_valid$_SDFF_PN0_/D; 3 of 6163 endpoints miss
   fail slew/func/SS: 183 pins over; worst place10052/Y 0.4895 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.084782 ns (at most 0.04), u_key_input.lane1_valid$_SDFF_PN0_/CLK at 0.7698, mean 0.685; 172 of 362 port registers over
   fail slew/func/TT: 195.7 ps (at most 60), u_key_deal.key_take[7]$_SDFF_PN0_/CLK; 27 of 1875 pins over
   fail shorts: 2 shorts: result_data[174] to result_data[180], net10250 to net9996
   fail drop/VDD: 5.6734 % (at most 2), 39.7 mV at place9753 (306.828, 24.57)
   fail drop/VSS: 10.554 % (at most 2), 73.9 mV at place10113 (464.292, 24.84)

DRC passed on the 585 of 2,924 windows that the command draws. The run took
7,140 s, 7,118 of them to the end of DRC, beside the engine's routing
trials. It passed 23 checks and failed LVS and record (the figures moved
from R22's, which ``--only size,parasitics,slack,routing --record`` then
renewed), with slack, electrical, clocks, IR drop and levels open.

The following table compares the sign-off figures with R22's.

=============================  ==================  ==================
Figure                         R22                 R24
=============================  ==================  ==================
Setup at SS                    -89.1 ps, 201 ends  -73.3 ps, 68 ends
Hold at FF                     -46.6 ps, 251 ends  -4.2 ps, 3 ends
Slew over 320 ps at SS         133 pins            183 pins
Port skew at SS                83.9 ps             84.8 ps
Clock-pin slew at TT           162.9 ps, 30 pins   195.7 ps, 27 pins
IR drop, VDD and VSS           6.0%, 14.5%         5.7%, 10.6%
LVS                            pass                2 shorts
=============================  ==================  ==================

Both shorts lie in the 0.3 um strips that the engine's abstract leaves open
on M5 and M6 along its north and south edges (``engine_abstract.py``). The
top's router ran M6 along them: 4.3 um at y = 297.49 um over
``u_engine3``'s north pins (net ``result_data[174]`` to its pin at x =
346.24 um), and 101 um at y = 26.00 um over the south edges of
``u_engine6`` and ``u_engine7`` (``net9996``). The engine's own wires in the
strips are not in the abstract, so the router could not see them. R22 had
the same strips and passed. Commit 626f6cf closes M6 over the strips in the
top's floorplan; pin access on R24's global route with that obstruction
(``pin_access``) found an access point for every engine pin
(``#macroNoAp = 0``, on M5 from outside the engine). The top has not been
routed with it.

Own checks
----------

Flat timing on both levels' sign-off outputs (``make flat-timing``):

.. code-block:: text

   setup   WNS -76.56 ps  TNS -10304.18 ps  351 endpoints failing   (func, slow)
   hold    WNS  -1.36 ps  (func, slow)      -17.72 ps, 13 endpoints (func, fast)
   boundary setup  -76.56 ps  u_engine7/key_valid[16]$_SDFF_PN0_/QN -> u_gather_east.u_gate_lane0.u_icg/ENA
   boundary hold   -17.72 ps  scan_in[9] -> u_engine2/u_command.u_tier3.slice[1].value[3]$_DFF_P_/SI  (fast)

R22 gave -133.6 ps of setup, and -38.5 and -44.9 ps of hold. The next setup
path runs from the key deal's lane select into ``u_engine0``'s key
registers (-72.9 ps), through the engine's own ``key_lane`` net.

Boundary skew (``scripts/clock_skew.py``): the engines' port registers now
sit 15.6 ps before to 2.8 ps after the top's boundary registers on average
at the slow corner, and 29.9 to 6.2 ps before them at the fast corner
(R22: 53.6 to 94.0 ps after at SS). The engines' clock pins lie within
12.9 ps of each other (327.4 to 340.3 ps at SS; R22: 337.7 to 377.5 ps).
The check still fails, since single pairs are skewed by up to 104.4 ps: the
top's boundary registers spread 77.5 ps from their mean and the engines'
45.2 ps.

Idle power (``scripts/idle_power.py`` on this run and a new idle run of the
top; the engine's idle run is R23's): the top's idle standard-cell power is
2.93 of 21.21 mW (13.8%, pass), the engine's 1.92 of 5.095 mW (37.7%) and the
design's 18.29 of 61.97 mW (29.5%), which fail. Scan shift through the 34
chains of both final netlists passed in 29 minutes, and the floorplan and
cell-share checks passed (design 1.9% SLVT of 191,899 cells, 99.1% of flops
gated).
