..
   ---------------------------------------------------------------------------
   R40_engine_clock_flavor.rst  Clock-tree flavor swaps on the routed engine
   ---------------------------------------------------------------------------

R40 Clock-tree flavor swaps on the routed engine
================================================

R40 builds the engine with ``ENGINE_CLOCK_FLAVOR=1``, which ends the closure
ECO with flavor swaps on the clock tree (``flow/scripts/clock_flavor.tcl``),
and reads it with whole ``signoff`` runs. It is not part of the release:
the flag is 0 by default, and the release run R39 built the engine without
the step.

Case
----

After the closure ECO's flavor swaps on logic cells, the engine of R39 (equal
to R36's and R32's) missed four items at sign-off, all of them in the clock
tree's hands:

* setup -24.8 ps at SS at 11 endpoints, SRAM reads of ``u_da_lo`` into
  ``u_pair_stage.error_held``, whose cells are all SLVT; the SRAM is clocked
  at 477.7 ps and the capture register at 289.9 ps, behind the pair stage's
  label gate;
* hold -23.2 ps at FF at the scan input
  ``u_flop_tables.u_protocol.word[6].entry[23].label[1]/SI``, fed straight
  from a register of word 4 on another gated branch;
* port-register skew 62.1 ps at SS: ``u_flop_tables.u_flags.word[1].entry[30]``
  at 507 ps against a mean of 444.9 ps, behind ``delaybuf_17_core_clk``
  (BUFx2, 111 ps of slew at SS) and four more LVT stages;
* clock-pin slew 60.6 ps at TT at two pins of ``u_sp_walker``, driven by
  ``clkbuf_1_1_0_u_sp_walker.u_walk_gate.gated_clk``.

The figures were read in a diagnostic session on R39's routed engine with
its extracted parasitics. Each miss is a matter of when a branch of the tree
arrives, and each branch's buffers and clock gate come in three flavors of
one layout (SLVT, LVT, RVT) with different delays, so a branch can be made
earlier or later without moving a wire.

Step
----

``clock_flavor.tcl`` reads the closure ECO's database with the routed
parasitics and the sign-off's functional constraints and swaps flavors of
clock buffers and clock gates alone, in four steps:

1. ``slew``: the driver of a register clock pin over 66 ps of slew at SS takes
   SLVT;
2. ``port``: a port register (278, the set that sign-off counts) more than
   32 ps from the mean arrival takes SLVT (late) or RVT (early) on its clock
   path, from the leaf up;
3. ``setup``: at an endpoint under 0 ps, a clock gate at the endpoint takes a
   faster flavor (alone, or with the first buffers of its gated tree slower so
   that its registers stay put), then the capture clock path takes RVT and the
   launch clock path SLVT, from the leaf up;
4. ``hold``: at an endpoint under 0 ps of hold, the capture clock path takes a
   faster flavor and the launch clock path a slower one.

A swap stays only if no figure of the block gets worse: worst and total
negative slack of setup and of hold over both corners, and the number of
endpoints under 5 ps of setup and 3 ps of hold margin (for a balanced clock
gate swap, under 0 ps of setup). Three trials on R39's engine, each read by
``signoff run --only timing``, set those rules. Judged on the flow's
constraints, the swaps left -15.3 ps at SS (key_take to the key gate's
enable) and, with the balanced clock gate swap, -7.5 ps (a flop table's word
gate enable), at endpoints that the flow's constraints time otherwise, since
the functional constraints drive the clock port with a BUFx4. Judged on the
functional constraints, they met setup (+1.5 ps). Each trial met the port
skew and clock-pin slew bars and left hold at +3.1, +0.9 and +0.9 ps at the
worst corner.

Run
---

``make -k -j2 FLOW_CORES=6 JOBS=3 ENGINE_CLOCK_FLAVOR=1 signoff-step-engine
signoff-step-engine-eco`` in a clone of commit cf1d0cd, on a copy of R39's
engine folder, so that every stage to ``final`` was R39's and the closure ECO
and everything after it ran again (ECO 347 s on 6 threads, beside R39's top
sign-off runs).

.. code-block:: text

   CLK start: setup -25.1/-116.2/72 hold -23.2/-23.2/2
   CLK port registers 278, mean and spread 458.03 81.08
   CLK port registers, mean and spread 457.24 30.47
   CLK end: setup 1.5/0.0/1 hold 0.9/0.0/5, 38 swaps

(worst slack, total negative slack and endpoints under the margin, setup then
hold, in ps, on the functional constraints at SS and FF). The 38 swaps: 23
LVT to SLVT, 10 LVT to RVT and 5 clock gates RVT to LVT; 2 for slew, 11 for
port skew, 16 for setup and 9 for hold.

``signoff run signoff/cls_engine.toml -j 3 --record``:

.. code-block:: text

   FAIL  slack        36 of 37 items passed
                      fail pending/*: nothing fails under the pending row cls_engine:slack: remove the row
   FAIL  clocks       10 of 11 items passed
                      fail pending/*: nothing fails under the pending row cls_engine:clocks: remove the row
   figures: synth_cells=17862 die_area_um2=22535 cell_area_um2=3842.9
            wire_length_um=4.0841e+05 power_mw=70.008 setup_slack_ns=0.001515 hold_slack_ns=0.000944
   SIGNOFF FAIL cls_engine (not signed off): 26 passed; failed: slack, clocks

Every timing and clock item passed; the two checks failed only on the rows of
``signoff/pending`` that describe the default build's misses:

.. code-block:: text

   setup/func/SS  +1.5 ps, u_command.pending to u_flop_tables.u_misc.word[12].u_word_gate.u_icg/ENA
   hold/func/SS   +0.9 ps, key[4] to tag[4]
   hold/func/TT   +3.7 ps, key[18] to dscp[0]
   hold/func/FF   +1.9 ps, key[2] to tag[2]
   port_skew/func 35.9 ps at SS, 31.4 ps at TT, 28.9 ps at FF (at most 40), 0 of 278 over
   slew/func/TT   58.2 ps (at most 60), u_sp_walker.label_held[0], 0 of 5189 pins over
   drop           0.79% on VDD, 0.70% on VSS

The same configuration was then run twice more on R40's databases, in a work
tree of commit cf1d0cd whose ``signoff/pending`` lacked the two rows
``cls_engine:slack`` and ``cls_engine:clocks`` (uncommitted): once without
``--record``, which passed 28 checks and failed ``record`` alone (setup and
hold slack against R39's recorded -24.8 and -23.2 ps), and once with
``--record``:

.. code-block:: text

   PASS  lock, placement, size, grid, design, structure, crossings, lvs, equiv,
         electrical, parasitics, corners, slack (36 of 36), rtl, routing, macros,
         bench, power, exceptions, constrained, clocks (10 of 10), sdc, coverage,
         ir, gatesim, drc, mutants, goals
   figures: synth_cells=17862 die_area_um2=22535 cell_area_um2=3842.9
            wire_length_um=4.0841e+05 power_mw=70.008
   SIGNOFF PASS cls_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/cls_engine.toml -j 3 --release`` in the same work tree:

.. code-block:: text

   SIGNOFF PASS cls_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The engine built with the flag is signed off by ``signoff``, at the release
bars too. The committed
rows stay, because the default build (the flag at 0, as in the release run
R39) still has the misses that they describe.

``scripts/cell_share.py`` run by hand on R40's engine (with R39's top): 873
of 23,817 cells SLVT, 3.7% (R39: 850, 3.6%), gated flops 99.3%. The other
own checks (scan shift, idle power, flat timing, boundary skew) were not run
on R40.

Policy revision
---------------

The policy ECO ran on this engine (``make engine-policy``, 1,201 s on 6
threads): 19 cells added, 2 of them flops, 1 resized, none moved, 43 nets
rerouted, and its route kept 1 violation after its third round
(``FLW-0961``), as in R36 and R39. ``signoff run
signoff/cls_engine_eco.toml -j 3 --record``:

.. code-block:: text

   PASS  frozen       10 of 10 items passed (ports, pins, outline, clock tree, M5, V5, M6)
   PASS  equiv        5191 of 5191 registers' next states proved equal
   OPEN  routing      13 corner-spacing violations, 4 on M2, 8 on M3, 1 on M4 (as R39)
   OPEN  drc          M2.S.6 and M3.S.6, 2 markers each (as R39)
   FAIL  slack        nothing fails under the pending row cls_engine_eco:slack: remove the row
   FAIL  clocks       nothing fails under the pending row cls_engine_eco:clocks: remove the row
   figures: cells_added=19 cells_removed=0 cells_resized=1 cells_moved=0 nets_rerouted=43
            router_violations=13 drc_violations=4 setup_slack_ns=0.001472 hold_slack_ns=0.000944
   SIGNOFF FAIL cls_engine_eco (not signed off): 26 passed; failed: slack, clocks; open: routing, drc

The policy engine meets setup (+1.5 ps), hold (+0.9 ps), port skew (35.9 ps)
and clock-pin slew (58.2 ps) as the base does; its own misses, the ECO
route's 13 violations and 4 DRC markers, are unchanged.

Result
------

=========================  ==============  ==============
Figure (sign-off)          R39             R40
=========================  ==============  ==============
Setup at SS                -24.8 ps, 11    +1.5 ps
Hold at FF                 -23.2 ps, 1     +1.9 ps
Hold at SS, TT             -10.2, -16.2    +0.9, +3.7 ps
Port-register skew, SS     62.1 ps         35.9 ps
Clock-pin slew, TT         60.6 ps, 2      58.2 ps
Static drop VDD            0.79%           0.79%
Power (sign-off)           69.99 mW        70.01 mW
=========================  ==============  ==============

The margins are thin: 1.5 ps of setup and 0.9 ps of hold, with 5 endpoints
under 3 ps of hold. The top has not been built on this engine; its views
change with the clock latency of the port registers, so the top is laid out
again from its synthesis when the flag is on. Until a whole run of both
levels with the flag has passed, the flag stays 0 and the release figures are
R39's.
