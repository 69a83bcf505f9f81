..
   ---------------------------------------------------------------------------
   R42_release.rst  Release run with the clock-tree flavor step at both levels
   ---------------------------------------------------------------------------

R42 Release run with the clock-tree flavor step
===============================================

R42 is the release run of commit 7bed150, the first whole run with the
clock-tree flavor step on by default at both levels (``ENGINE_CLOCK_FLAVOR``
and ``TOP_CLOCK_FLAVOR`` = 1): ``make -k -j3 FLOW_CORES=8 JOBS=4 signoff
handoff`` in a fresh clone in ``/tmp``, with ``build/`` a link to an empty
folder, on a machine of 15 cores and 47 GB. It ran from 23:13 to 03:08. It
builds both levels and both revisions from the committed files, reads each
with a whole ``signoff`` run (``--record``), and runs the project's own
checks and the hand-off. It is the source of every figure of the README's
targets table.

Two things differ from a clean run:

* The trials R43 and R44 and a sign-off reading of the top's timing ran on
  the same machine. At 02:01 the kernel's out-of-memory killer stopped the
  policy top's sign-off (``signoff step cls_top_eco: 137``, a ``python3`` of
  11.8 GB). That step was run again by hand in the same clone with the same
  command, ``signoff run signoff/cls_top_eco.toml -j 4 --record``, from
  02:56 (section 5).
* The clone lay outside the project's parent folder, so the recorded runs
  found no ``../shared/lock`` and gave ``lock`` N/A. The release attempts
  (section 8) ran from a clone beside it and passed ``lock``.

1 Flow
------

Stage times, each on 8 threads with up to three stages and sign-off runs side
by side (``build/<level>/stage_times.log``), in seconds:

==============  ======================================================
Level           Stages
==============  ======================================================
cls_engine      synth 40, policy synthesis 30, floorplan 60, place 224,
                checks 28, cts 175, route 1,626, final 122
cls_engine      closure ECO with the flavor step 328, views 97,
                policy ECO 1,104, policy views 89
cls_top         synth 31, floorplan 70, place 1,013, checks 269, cts 67,
                route 4,062, final 496, closure ECO with the flavor step
                616, views 60
==============  ======================================================

The engine up to its closure ECO equals R36 and R39. Its flavor step printed
R40's lines, swap for swap:

.. code-block:: text

   CLK end: setup 1.5/0.0/1 hold 0.9/0.0/5, 38 swaps

The top is laid out anew from synthesis, since the engine's views changed.
Its closure ECO and flavor step printed:

.. code-block:: text

   ECO start: setup 134 endpoints under 0 ps, hold 0
   worst slack max -62.91
   ECO setup 1: 182 cells to the fast flavor
   ECO round 1: setup 0 endpoints under 0 ps, hold 1
   CLK start: setup -4.9/-109.8/64 hold -11.6/-11.6/3
   CLK end: setup 0.2/0.0/34 hold 1.0/0.0/1, 41 swaps

The flavor step made 19 leaf buffers of the key input later (LVT to RVT,
for setup), balanced the result output's and the table sequencer's gated
branches against the port-register mean, and swapped two capture-clock
buffers of the table sequencer to SLVT for hold. After the ECO's first
round its own report also printed ``worst slack max -1351.46``, a figure that
neither its endpoint count nor sign-off shows; it was not traced.

2 Engine, base revision
-----------------------

``signoff run signoff/cls_engine.toml -j 4 --record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
                      setup/func/SS 0.001515 ns, u_command.pending to
                      u_flop_tables.u_misc.word[12].u_word_gate.u_icg/ENA
                      hold/func/SS 0.000944 ns, TT 0.003705, FF 0.001908
   PASS  clocks       10 of 10 items passed
                      port_skew/func/SS/core_clk 0.035911 ns (TT 0.031444, FF 0.028911),
                      0 of 278 port registers over; slew/func/TT 58.163 ps, 0 of 5189 pins
   PASS  ir           drop/VDD 0.78714 %, drop/VSS 0.695 % (at most 1)
   PASS  placement, grid, size, structure, design, equiv, crossings, lvs, electrical,
         parasitics, corners, rtl, routing, exceptions, constrained, sdc, macros,
         bench, coverage, power, gatesim, drc, mutants, goals
   SIGNOFF PASS cls_engine: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

3 Engine, policy revision
-------------------------

The policy ECO added 19 cells, 2 of them flops, resized 1, moved none, and
routed 43 nets in three rounds, keeping 1 router violation (``FLW-0961``), as
in R39 and R40. ``signoff run signoff/cls_engine_eco.toml -j 4 --record``:

.. code-block:: text

   PASS  frozen       10 of 10 items passed (ports, pins, outline, clock tree, M5, V5, M6)
   PASS  equiv, lvs, slack (setup +1.5 ps at SS, hold +0.9 ps), clocks (35.9 ps, 58.2 ps)
   OPEN  routing      13 corner-spacing violations: 4 on M2, 8 on M3, 1 on M4
   OPEN  drc          M2.S.6 and M3.S.6, 2 markers each
   SIGNOFF OPEN cls_engine_eco (not signed off): 27 passed; open: routing, drc

The policy engine now meets timing and clocks with the base; its route is
all that is open (R43 and R44 tried a checked route).

4 Top, base revision
--------------------

``signoff run signoff/cls_top.toml -j 4 --record`` on the top's variant
``eco``:

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.009936 ns, key1_data[107] to
                      u_key_input.g_group[6].lane1_q[11]$_DFF_P_/D; 58 of 6325 endpoints miss,
                      by 0.2914 ns in all; hold/func/FF 0.001045 ns
   OPEN  electrical   slew/func/SS: 3 pins over; worst u_key_input.g_group[1].lane0_q[15]/SI
                      0.4982 ns, clkbuf_0_u_result_output.lane1_clk/A 0.3576 ns (1 pin at TT, FF)
   OPEN  clocks       port_skew/func/SS/core_clk: 0.088357 ns (TT 0.058758, FF 0.045116),
                      u_result_output.result1_data[25]$_DFF_P_/CLK at 0.7964, mean 0.708;
                      2 of 362 port registers over; slew/func/TT: 161.38 ps,
                      u_table_sequencer.done_flag[5]$_SDFF_PN0_/CLK, 32 of 1875 pins over
   PASS  levels       cls_engine: build/signoff/cls_engine/report.json says PASS
   PASS  ir           drop/VDD 1.103 %, drop/VSS 1.226 % (at most 2)
   PASS  drc, lvs, routing, equiv, bench, gatesim, mutants, coverage, power,
         crossings, goals and 14 more
   SIGNOFF OPEN cls_top (not signed off): 25 passed; open: slack, clocks, electrical

The enable path of R39 (``u_engine0/result_valid`` to the west gather's gate
enables, -17.4 ps) is met. The worst paths now run from the key inputs into
the key input's lane registers, whose leaf buffers the step made later: the
step counted with fixed input budgets on the flow's parasitics and ended at
+0.2 ps, while sign-off's budgets follow the port registers' mean arrival.
Port skew is down from 96 registers over to 2 (one result register late),
but its worst figure rose from 85.3 to 88.4 ps.

5 Top, policy revision
----------------------

The recorded run of the release was killed (see the start of this record).
Run again by hand in the same clone, from 02:56 to 04:23, with the same
command:

.. code-block:: text

   OPEN  frozen       run: frozen.start is the final layout itself
   OPEN  slack        setup/func/SS: -0.02859 ns, u_engine0/result_data[31] to
                      u_gather_west.g_group[3].lane0_q[1]$_DFF_P_/D; 62 of 6325 endpoints miss,
                      by 0.3901 ns in all; hold/func/FF 0.0010 ns
   OPEN  electrical   the base's 3 slew pins at SS
   OPEN  clocks       the base's port-register skew (88.4 ps) and clock-pin slew (161.4 ps)
   OPEN  drc          M2.S.6: 3 markers at (638.87, 198.62) and 2 more, M3.S.6: 5 markers
   OPEN  levels       cls_engine: build/signoff/cls_engine_eco/report.json says OPEN
   PASS  lvs, ir, equiv, bench, gatesim, mutants, coverage, power, routing, goals and more
   SIGNOFF OPEN cls_top_eco (not signed off): 23 passed; open: frozen, drc, slack,
     clocks, electrical, levels

The frozen check, tried again with signoff 1.6d, stops with the line of its
``tool:`` row.

6 Own checks
------------

``make -k own-checks`` inside ``make signoff``:

.. code-block:: text

   RESET PASS, 1294 core and 414 fabric cycles, 9 read data phases
   SCAN PASS, 4 chains, 1499 shift cycles                       (make scan-engine)
   SCAN PASS, 4 chains, 1500 shift cycles                       (make scan-engine-policy)
   SCAN PASS, 34 chains, 1782 shift cycles                      (make scan-top)
   check_floorplan: all rules passed (engine, 50.6% outside the macros)
   check_floorplan: all rules passed (top, 1867 scan flops on 2 chains)
   PASS  cls_engine SLVT cells  873 of 23817, 3.7% (at most 32%)
   PASS  cls_top SLVT cells  1118 of 15200, 7.4%; design 8102 of 205736, 3.9%
   PASS  gated flops: engine 99.3%, top 94.8%, design 99.1% (at least 90%)
   FAIL  cls_engine idle power  1.134 of 4.589 mW, 24.7% (at most 15%)
   FAIL  cls_top idle power  3.951 of 23.7 mW, 16.7%
   FAIL  design idle power (8 engines)  13.02 of 60.41 mW, 21.6%
   ECO CHANGES PASS: 19 added, 0 removed, 1 resized, 0 moved     (make policy-changes)
   FAIL func slow: setup WNS -26.0 ps (92 endpoints); hold WNS +0.9 ps (make flat-timing)
        func fast: setup +171.9 ps, hold +1.0 ps
   FAIL slow: top has a boundary register 145.9 ps from their mean, over 30.0 ps
   FAIL slow: 590 register pairs at u_engine1 skewed over 30.0 ps, worst -154.5 ps
                                                                   (scripts/clock_skew.py)
   signoff step own_checks: 2

Flat timing meets hold at both corners for the first time (R39: -23.3 ps at
FF, inside the engines): the engine's own hold miss is gone. Setup misses by
26.0 ps at SS, the worst boundary path from the table sequencer's write data
into ``u_engine7``'s command register, then the engines' key valids into the
west gather's gate enables. Boundary skew got worse (114.1 to 145.9 ps from
the boundary registers' mean).

``make signoff`` ended with exit status 2 and the steps: cls_engine 0,
cls_engine_eco 0, bumps 0, cls_top 0, cls_top_eco 137, own_checks 2. The
step cls_top_eco, run again by hand, ended with 0 (OPEN).

7 Hand-off
----------

``make handoff`` wrote both revisions of both levels to
``build/handoff/<revision>/<level>/`` (529 MB), and its pin check passed:

.. code-block:: text

   pin_compare: PASS, cls_engine has the same 408 pins, size 88.506 x 254.61 um and
     obstructions in base and policy
   pin_compare: PASS, cls_top has the same 525 pins, size 823.708 x 316.77 um and
     obstructions in base and policy

The engine's port registers lie 416.0 ps (base) and 416.1 ps (policy)
behind ``core_clk`` on average at the slow corner, the latest at 448.0 and
448.1 ps (``cls_engine_clock.txt``).

8 Release attempts
------------------

``signoff run CONFIG -j 4 --release --out <folder of its own>``, from a
clone of the release commit beside the project (so that ``lock`` compares),
with the release run's ``runs/signoff.csv``:

=================  =========================================================
Configuration      Result
=================  =========================================================
cls_engine         **SIGNOFF PASS**, 29 passed; not applicable: frozen, antenna,
                   rebuilt, levels, faults
cls_engine_eco     SIGNOFF FAIL, 29 passed; failed: routing, drc
cls_top            SIGNOFF FAIL, 27 passed (lock, levels and record among them);
                   failed: slack, clocks, electrical
cls_top_eco        not run in this session
=================  =========================================================

A first attempt on ``cls_engine`` with the committed ``runs/signoff.csv`` of
R39 failed on ``record`` alone (setup and hold 'recorded as' R39's -24.8 and
-23.2 ps); with R42's record it passed. The top's attempt ran from 03:20 to 04:49, beside
the policy top's second sign-off run. The policy top's attempt (about 95
minutes) was left for the next session; its recorded run is open on frozen,
drc, slack, clocks, electrical and levels, which a release run fails.

9 Result
--------

=========================  ===============  ===============  ===============
Figure                     Engine           Top              Design
=========================  ===============  ===============  ===============
Die area                   22,535 um2       260,926 um2      --
Setup at SS (sign-off)     +1.5 ps          -9.9 ps, 58      -26.0 ps flat
Hold (sign-off)            +0.9 ps at SS    +1.0 ps at FF    +0.9 ps flat
Port-register skew, SS     35.9 ps          88.4 ps, 2       --
Clock-pin slew, TT         58.2 ps          161.4 ps, 32     --
Slew over 320 ps, SS       none             3 pins           --
Static drop VDD / VSS      0.79% / 0.70%    1.10% / 1.23%    --
Idle power share           24.7%            16.7%            21.6%
SLVT share                 3.7%             7.4%             3.9%
Gated flops                99.3%            94.8%            99.1%
=========================  ===============  ===============  ===============

The engine is signed off (SIGNOFF PASS recorded, and ``--release``). The
policy engine meets every item but its route. The top misses setup by 9.9 ps,
port skew and clock-pin slew, and slew at 3 pins; against R39 it gained 7.5
ps of setup, hold inside the engines in flat timing, and the engine's
sign-off for its levels check.
