..
   ---------------------------------------------------------------------------
   R28_engine_policy_eco.rst  Parity policy ECO on the routed engine
   ---------------------------------------------------------------------------

R28 Parity policy ECO on the routed engine
==========================================

The policy revision is built as a functional ECO on the finished engine of
flow variant ``eco``, and is finished as flow variant ``policy``
(``make engine-policy``). The routed base came from the main build of commit
f2e8d11, copied whole into a build folder of its own, where every stage key up
to ``eco`` equalled the main build's. The runs below were made on 4 threads
while the main build used 8.

1 Flow
------

The stage runs the following steps in order.

1. ``frozen_nets.py`` lists the signal nets with wires on M5, V5 and M6,
   whose wires the sign-off configuration freezes.
2. ``policy_slack.tcl`` writes the setup slack at every driver of the routed
   base, on its extracted parasitics.
3. ``policy_patch.py`` finds the endpoints whose function changes by random
   simulation of the base netlist and of the synthesis of the patched RTL,
   mends each at its cheapest pin, and checks the patched netlist against the
   synthesis on patterns of another seed. A base net with less than 100 ps of
   setup slack feeds the new gates through a buffer of its own, and a register
   whose output net is frozen is read through an inverter from a free net of
   the complement.
4. ``policy_eco.tcl`` applies the edits, sweeps dead logic, puts the two new
   flops on a scan chain and on the CONTROL register's clock leaves, buffers
   new scan connections with less than 10 ps of hold slack, legalises the new
   cells with every other cell locked, and moves a new cell with inner M2
   shapes off frozen wires.
5. ``policy_route.tcl`` routes the changed nets alone on M2 to M4, with every
   other net held, in up to three rounds. Held nets with shapes over a new
   cell, and held nets in a round's violations, are routed again with them.
6. ``policy_splice.py`` puts the new wires into the placed database, which
   is then finished with its final report and GDS.

2 Rehearsal on the clock-tree database
--------------------------------------

Before the routed base existed, steps 1 to 4 ran on the engine's clock-tree
database, built from the main build's placement of commit bb1ffc4 with
``make engine-cts`` in a scratch folder. Placement-estimated parasitics stood
in for the extracted ones, and the database had no wires, so no net was
frozen and steps 5 and 6 did not run. The patch found 4 changed endpoints
(two result ports and two read-back register inputs) and 2 new flops, and
added 12 gates. The hold slack at the new scan and data inputs was 19.1 to
35.8 ps with no parasitics on the changed nets. With the hold margin raised
to 30 ps in a second rehearsal, three buffers went in front of the pins under
it, and ``scripts/scan_shift.py`` on that database traced all 5,191 scan flops
on the four chains and shifted through each without an error.

3 Runs on the routed base
-------------------------

The stage ran five times on the routed base. Each of the first four stopped
at, or was signed off with, a fault of the ECO's scripts, which the next run
had mended. The runs are listed in the following table.

=====  ===============  =========================================================
Run    Commit           Outcome
=====  ===============  =========================================================
1      35de160          The patch stopped. 7,555 signal nets of the base have
                        wires on M5 to M6, among them the QN net of
                        ``result_data[0]``, which the policy stage reads and
                        which had no free net of the same pattern.
2      9c36a0b          Finished in 1,248 s. Sign-off found 3 shorts in LVS
                        between held nets and the inner M2 shapes of the new
                        flops, and the next state of read-back bits
                        ``word[12]`` and ``word[13]`` differing from the
                        synthesis.
3      362496f          The route stopped, as a frozen net's via stood 13 nm
                        beside a new gate, within the 50 nm that the check of
                        held shapes then added around each cell.
4      362496f, check   Stopped by hand in the route, once the held shapes over
       without margin   the new cells were found checked on M1 only, while the
                        scan flops have inner M2 shapes.
5      87f3a3d          Finished in 1,502 s. Its figures follow.
=====  ===============  =========================================================

The equivalence failure of run 2 came from the patch's patterns. The
read-back multiplexer picks the CONTROL register only when every one of about
30 one-hot word selects is 0, which uniform random patterns never give, so a
mend of ``word[12]`` passed the patch's own check and was wrong. Run 5's
patterns have sparse and dense quarters, and its mend of ``word[12]`` joins
the old source with an OR gate.

Run 5 changed the base as given in the following table, from ``make
policy-changes``, which lists each cell by name.

==============================  ==================================================
Item                            Run 5
==============================  ==================================================
Cells added                     19 (17 gates and 2 flops), limit 100
Cells removed                   0
Cells resized                   1 (an inverter to SLVT, driver of a tight net)
Cells moved                     0, limit 300
Fill cells                      30 removed, 33 added
Supply wires                    15,494 VDD and 15,842 VSS shapes, unchanged
Gates of the patch              1 buffer on a net under 100 ps of slack, 3
                                inverters from complement nets, 13 logic gates
New flops                       moved 2.70 and 3.94 um off frozen M2 wires
Nets routed                     36 changed, 3 held nets over new cells, 1 held
                                net in a violation of round 1
Route                           2 rounds, 527 s and 508 s of detailed routing,
                                no violation left
Scan chain 3                    1,297 to 1,299 flops
==============================  ==================================================

``make scan-engine-policy`` traced all 5,191 scan flops of the final netlist
on the four chains and shifted through each without an error. The final
report of the flow gave a worst setup slack of -24.79 ps and a TNS of
-65.81 ps, against -24.79 ps and -65.73 ps for the base, on the flow's SDC.
The three held nets routed again over new cells include the clock leaf
``clknet_1_0__leaf_u_command.u_tier3.index_clk``, whose wires were routed
again on M2 to M4.

The policy views hold the same LEF as the base's. Their port-register clock
latency, from ``policy_clock.tcl``, is 417.4 ps over 272 registers against
the base's 417.3 ps over 270, the two new ones being the policy flops.

4 Sign-off of run 5
-------------------

``signoff run signoff/cls_engine_eco.toml -j 4`` ran on run 5 into an output
folder of its own, without ``--record``, and ended in ``SIGNOFF FAIL``. Its
failing checks are given in the following table, with the base's sign-off of
the same main build for comparison.

===========  ================================================  ==================
Check        Run 5                                             Base
===========  ================================================  ==================
slack        setup -24.8 ps at SS (11 endpoints, from           the same paths and
             ``u_da_lo`` to ``error_held``), hold -10.2,        figures, open on
             -16.2 and -23.2 ps at SS, TT and FF (a scan        the pending list
             path in the protocol flop table)
clocks       port skew 62.1 ps at SS (8 of 280 port            62.1 ps, 8 of 278,
             registers), clock-pin slew 60.6 ps at TT           and the same slew
routing      12 violations between new nets and held nets       pass
             (corner spacing on M2 and M3, end of line on M4)
drc          M3.S.6 and M4.S.2, 2 each, at the same places      pass
equiv        45 of 5,191 registers undecided, among them the    pass
             result register
record       no row of ``cls_engine_eco`` in the run table      --
===========  ================================================  ==================

Placement, grid, LVS, frozen, goals (19 cells added, 0 moved), bench,
mutants, coverage, the four policy faults, gate simulation, power and static
drop passed. The timing and clock failures are the base's own and are not
moved by the ECO. The record check fails because the run was made without
``--record``.

The routing and DRC violations lie beside the router's patches of held nets,
which the held copy of run 5 had dropped (section 3). ``policy_route.tcl`` of
commit 10a5852 holds them as well. Run 6 of that commit, in a second build
folder, found 52,402 patches on 17,748 held nets. Its three rounds of
detailed routing took 612, 446 and 395 s and left 8, 3 and 1 violations, and
released 4 held nets between them. The last violation is a metal spacing
between the new net ``policy_net_19`` and ``_12356_``, whose wires are frozen,
so the stage stopped (FLW-0961) and run 6 was not signed off. More rounds or
iterations for that net, or a place for its gates away from the frozen wire,
were not tried.

The undecided registers were also undecided in run 2, where equivalence took
267 s, and took 851 s here. A second equivalence run (``--only equiv``) with the
patience of 4 that commit 71c5ddd gave the configuration left the same 45
registers undecided after 840 s, so the time-out is not their cause, and the patience
was not kept. The patch's own simulation, with sparse and dense patterns,
finds the next states of these registers unchanged, which is no proof. Their
cause has not been found.

5 Cause of the undecided registers
----------------------------------

The 45 registers are bits 0 to 43 of the result register and bit 128 of the
tier-3 read-back word. Each reads the action parity error, the XOR of the 128
bits of the action SRAM and the stored parity bit, a tree of 128 XOR and
XNOR cells over 129 leaves. Their cones in the final netlist of run 5 hold no
cell of the patch and are the same, net for net, as in the routed base.

The synthesis of the patched RTL groups that tree anew. Of the 126 XOR
functions of two or more SRAM bits inside the tree, 26 are in the base (20
pairs, 5 of four bits and 1 of eight), and its two halves of 64 bits split
the word otherwise. A new synthesis of the base RTL gives all 126, and one of
either part of the patch alone (the port stage, or the read-back bits)
regroups the tree again, keeping 3 and 11 of them. Equivalence cuts only at
registers and macros, so it compares two groupings of one parity over 129
inputs, which its SAT engine cannot decide.

The next states do not differ. The following table gives the checks made on
the sign-off's own question (``equiv/abc.aig``, 45 outputs) and on a miter
of the 45 cones taken from both netlists.

==========================================  ===================================
Check                                       Result
==========================================  ===================================
BDDs of the sign-off's question             45 outputs constant 0, 2 s
BDDs of the miter of the 45 cones           constant 0, under 1 s
Sign-off's ABC script on the miter          open after 600 s
``sat -prove`` on the cone of one bit       open after 300 s
Two random groupings of 20 and 24 leaves    20 decided at once, 24 open at
                                            50,000 conflicts
Miter with the base's synthesis             decided by ``&fraig`` in 0.05 s
==========================================  ===================================

``policy_regroup.py``, now a step of ``make engine-policy-synth``, gives each
XOR tree of the new synthesis with at least 16 leaves the grouping of the tree
that the base's synthesis has on the same leaves, before ``1_synth.v`` is
written. The new tree reads each leaf once, as the old one did, so the two
differ at most by a constant, which the value patterns settle; the script
also simulates every endpoint against the synthesis. It rebuilt 2 trees, of
129 and 16 leaves, with 143 cells for 143. ``policy_patch.py`` writes the same
edits from that netlist as from the old one, so the layout of run 5 stands.

Equivalence alone (``--only equiv``) on run 5 against the new ``1_synth.v``
proved 5,191 of 5,191 next states, 85 outputs and 1,465 macro inputs in 47 s,
where the old netlist took 583 s and left the 45 registers undecided. The
other checks that read the synthesis (``gatesim`` and ``structure``) were not
run on it, and the main build's policy stages run again from synthesis.
