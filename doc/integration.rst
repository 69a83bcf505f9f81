..
   ---------------------------------------------------------------------------
   integration.rst  Chip integration notes for Menaggio-CLS
   ---------------------------------------------------------------------------

======================================
Menaggio-CLS Integration Notes
======================================

1 Block
=======

Menaggio-CLS (``cls_top``) is a hard block that classifies the keys of one
switch pipeline. It sits between the parser, which drives its two key lanes,
and the next pipeline stage, which takes its two result lanes. Its tables are
written and read by software through an AHB-Lite slave. The ports, registers,
table formats and reset behaviour are specified in the Menaggio-CLS Interface
Specification, and the internal design in the Menaggio-CLS Design
Specification.

The block is delivered in two revisions with the same ports, outline and pins.
The base revision returns a miss for a key that meets a parity error (fail
open). The policy revision adds a parity policy field in CONTROL[13:12] that
can make such keys return deny or trap instead (Interface Specification,
section 4.5). In the base revision that field is reserved and reads as 0.
Section 8 gives what differs between the two.

2 Clocks
========

The block needs two clocks, which are listed in the following table.

==============  ===========  ==========================================  =====
Clock           Frequency    Source                                      Edge
==============  ===========  ==========================================  =====
``core_clk``    1.25 GHz     Clock of the switch pipeline (parser side)  north
``fabric_clk``  400 MHz      Clock of the AHB-Lite fabric                north
==============  ===========  ==========================================  =====

The two clocks have no phase relation, and the block does not require one.
``core_clk`` must be the clock that launches the keys and captures the
results, because these ports have no synchronizer. The port budgets (key input
delay 380 ps, result output delay 340 ps, AHB-Lite 1.25 ns each way) count
from the mean clock arrival at the block's port registers. The clock latency
of each clock port is in the Liberty views. In scan shift both clock ports are
driven at up to 100 MHz.

3 Resets and Start-Up
=====================

``core_rst_n`` and ``fabric_rst_n`` are low active. The chip's reset
controller must assert and release each of them synchronously to its own
clock, because both are timed as synchronous inputs and neither has a
synchronizer in the block. Each reset must be held for at least one cycle of
its clock while that clock runs.

The core reset reaches every core register N = 3 cycles after the port, so
keys in the first three cycles after release are ignored (Interface
Specification, section 7.1). The fabric reset acts in the cycle in which it is
asserted, and the slave answers a transfer in the first cycle after release.

No table and no engine register is reset. After power-up the block is started
as follows:

1. Start both clocks, assert both resets and release them in either order.
2. Poll STATUS until ``busy`` is 0. This takes at most 21 core cycles plus
   three fabric cycles after both resets are released.
3. Load every table word that a key can reach, CONTROL and DEFAULT_ACTION,
   with the command procedure of section 4.
4. Send keys.

A later core reset alone keeps the tables, CONTROL and DEFAULT_ACTION, and
needs no reload. A fabric reset alone leaves lookups running. A scan shift
destroys every table and register, so the block must be started again after
test.

4 Software
==========

4.1 Command procedure
---------------------

Software runs one command at a time, as given in the Interface
Specification, section 6.1. A write loads WDATA0 to WDATA3 and then writes
COMMAND, and a read writes COMMAND only. Software then polls STATUS until
``busy`` is 0, reads RDATA0 to RDATA3 for a read, and checks that ``cut`` is
0. A write to COMMAND or WDATA while ``busy`` is 1 gets an ERROR response and
has no effect. A driver that waits for ``busy`` = 0 before every command sees
this response only around a reset.

A table or register write is applied to all eight engines. A read returns the
copy of the engine named in COMMAND.engine. To check that the engines agree,
software reads the same word from each engine.

A command to a trie memory waits for a cycle without lookups. At the line rate
such cycles occur regularly, but while keys arrive on both lanes in every
cycle the command waits, and ``busy`` stays 1, until the traffic leaves a free
slot. No key is lost.

4.2 Changing an entry
---------------------

Because the SRAMs have no write mask, every write replaces a 128-bit word that
holds several entries. Software changes one entry by reading the word from one
engine, replacing the entry with its parity bit, and writing the whole word
back.

An action word is an exception when its read-back shows
``read_parity_error`` = 1. Such a word must not be merged, because the merge
would store the corrupted action with good parity in all engines. It is rewritten whole from
software's copy of the rule set, with the correct parity bit in
COMMAND.parity.

A key sees either the old or the new word of each memory, but different words
are not updated together. A rule set is therefore changed in an order that
keeps every intermediate state valid, or with no keys in flight.

4.3 Parity policy
-----------------

In the policy revision software chooses the parity policy with CONTROL[13:12]:
0 for fail-open, 1 for deny and 2 for trap. A CONTROL write replaces the
split as well, so software writes the split of the loaded rule set with the
policy. The policy may be changed under traffic. All results on the ports
after STATUS shows ``busy`` = 0 for the write follow the new policy, and no
result follows the old one after a result that followed the new one. The
low 30 bits of DEFAULT_ACTION come with deny and trap too, and can carry a
counter or a trap queue for the keys with an error.

4.4 Commands cut by a reset
---------------------------

When ``cut`` is 1 after a command, a core reset has met it. A cut write may
have reached any subset of the eight engines, and a read-back from one engine
cannot show which. Software must repeat the write, and clear ``cut`` by
writing 1 to it. A cut read leaves RDATA unchanged and is repeated too. After
a fabric reset, software repeats the last command if it had not seen ``busy``
return to 0 for it.

5 Test
======

Scan uses ``scan_en``, ``scan_in[33:0]`` and ``scan_out[33:0]`` on the north
edge. ``scan_en`` must be tied to 0 in functional operation. In shift mode
``scan_en`` is 1, both clock ports run at up to 100 MHz and both resets are
held inactive. The 34 chains are formed by clock domain, four in each engine
and two in the top, and their indices are given in the Interface
Specification, section 8. Every flop except the synchronizer stages is a mux-D
scan flop, and every clock gate is transparent while ``scan_en`` is 1.

6 Physical Integration
======================

The outline is given by the SIZE of the block's LEF. On the engine at its
outline the top's die measures 823.708 x 316.770 um (R33), as finished in R35,
R36, R39 and the release run R42. The ports are placed by interface on the edges
given in the following table.

=====================================================================================  =====
Ports                                                                                  Edge
=====================================================================================  =====
``key0_*``, ``key1_*``                                                                 west
``result0_*``, ``result1_*``                                                           east
``ahb_*``, ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``, ``scan_*``  north
=====================================================================================  =====

The pin plan of section 7 gives the layer and rectangles of every pin. The
block routes its signals on M1 to M7. Its power grid has straps on M7, M8 and
M9, and the chip feeds VDD and VSS at bump sites over the whole block. The M8
and M9 straps are 2 um wide and alternate between VDD and VSS every 3.125 um,
so that they cover 64% of each layer (R25). Chip signals must not cross the
block on any layer.

6.1 Supply Feed
---------------

The block's grid is sized for the bump feed in the following table, and its
static IR-drop figures assume it.

=====================  ======================================================
Item                   Feed assumed
=====================  ======================================================
Bump pitch             50 um in both axes, the array centred on the die
Bump pad               16 um square
Rails                  VDD and VSS alternate along both axes
Layer                  M9, where each pad joins every M9 strap of its rail
                       that runs under it, over the pad's whole length
Pad position           Over a crossing of its own rail's M8 and M9 straps,
                       midway between a VDD and a VSS strap on both layers
=====================  ======================================================

The sites follow from the die and its grid, and ``make bumps`` generates them
from the top's database. On the die of R33 the array has 17 columns by 7 rows,
60 sites for VDD and 59 for VSS, with the first column 11.854 um from the west
edge of the die and the first row 8.384 um from its south edge. The pads of
the outer rows thus come within 0.4 um of the north and south edges, and the
M8 and M9 straps run to the die's edge for them. ``make bumps-check`` fails
the top's sign-off when the sites of its final database differ from these.

The pads, their vias to M9 and the bumps are the chip's. A pad that lies
beside its rail's crossing instead of over it feeds the grid through several
micrometres of M9 strap, which raised the drop on VSS by about 20 mV over the
whole die of R24 (R25). A chip with another bump pitch or pad size must have
the block's grid checked again.

6.2 IR-Drop Share
-----------------

The static IR drop inside the block is at most 3% of the supply on each rail,
measured from the feed points. The block uses all of it, 1% in the engines
from their M6 supply pins and 2% in the top from the feed points to the
engines' pins and the top's cells, so none is left to the chip. The drop from
the package to the feed points must be budgeted at chip level, in addition to
the block's 3%. The chip grid carries the block's power, which is 212 mW for
the 88 SRAMs (2.5 mW for each 256x128 and 1.5 mW for each 256x64 macro) plus
the standard-cell power of the workload. The analysis of R25 loaded the grid
with 585.2 mW in all, 21.2 mW of the top's cells from R24's sign-off and
70.5 mW for each engine from the engine's own sign-off.

The drop figures measured so far are given in the following table. R25
analysed R24's database with its grid built again with the straps of the
present grid, which R33 then carried to the die's edge on the smaller
outline; the other figures come from sign-off runs.

===========  ======  =====================================  ==========  ===========
Level        Limit   Grid and feed                          Drop        Run
===========  ======  =====================================  ==========  ===========
cls_engine   1%      Engine grid, from its M6 pins          0.46%       R23
cls_engine   1%      Engine grid at its outline             0.79%       R32
cls_top      2%      R24's grid and bump sites, VDD         5.7%        R24
cls_top      2%      R24's grid and bump sites, VSS         10.6%       R24
cls_top      2%      R25's grid and sites on R24, VDD       1.62%       R25
cls_top      2%      R25's grid and sites on R24, VSS       1.71%       R25
cls_engine   1%      Engine grid at its outline, VDD        0.79%       R36, R39
cls_engine   1%      Engine grid at its outline, VSS        0.69%       R36, R39
cls_engine   1%      The same, with the clock flavor, VSS   0.70%       R42
cls_top      2%      Present grid and bump sites, VDD       1.10%       R35, R36, R39
cls_top      2%      Present grid and bump sites, VSS       1.21%       R35, R36, R39
cls_top      2%      Top of R42, VSS                        1.23%       R42
cls_engine   1%      Engine of R49, VDD                     0.79%       R49
cls_engine   1%      Engine of R49, VSS                     0.70%       R49
cls_top      2%      Top of R51, VDD                        1.10%       R51
cls_top      2%      Top of R51, VSS                        1.17%       R51
===========  ======  =====================================  ==========  ===========

The policy revision draws the same supply figures at both levels in R36,
R39 and R42 (0.79% in its engine). The top of R42 drops 1.10% on VDD. The
policy top of R51 drops 1.10% on VDD and 1.17% on VSS.

7 Hand-Off Views
================

``make handoff`` builds the views of both revisions from their finished
databases and writes them to ``build/handoff/<revision>/<level>/``, where the
revision is ``base`` or ``policy`` and the level ``cls_top`` or
``cls_engine``. The chip receives the ``cls_top`` folder of its revision. The
``cls_engine`` folder serves timing and checks across the engine boundary,
since the top's netlist holds the eight engines as instances of
``cls_engine``. The databases of each revision are given in the following
table.

===========  ==============================================  ==================================================
Revision     ``cls_engine``                                  ``cls_top``
===========  ==============================================  ==================================================
base         Engine after the closure ECO (flow variant      Top after its closure ECOs (flow variant
             ``eco``)                                        ``closure``)
policy       Policy ECO on that engine (flow variant         The base top's layout, finished again on the
             ``policy``)                                     policy engine's views (flow variant ``policy``)
===========  ==============================================  ==================================================

The base top of the hand-off is that of flow variant ``closure`` (R51). Its
first closure ECO and clock-tree flavor step swap cell flavors alone; its
second sizes up cells on the paths that miss setup on the engine's corrected
views, buffers the input ports that meet hold at an engine by less than
15 ps and the paths that meet hold by less than 4 ps, and routes the whole
top anew from its global route's guides (``flow/scripts/top_timing_eco.tcl``).
Its ports, pins and supply grid are those of its variant ``base``, laid out
in R49 from the present RTL.

Each folder holds the files of the following table, named after its level.

===========================  =================================================================
File                         Content
===========================  =================================================================
``<level>.gds``              Layout, in the top's case with the eight engines merged
``<level>.lef``              Abstract for placement and routing
``<level>_slow.lib``         Timing at the slow corner (SS, 0.63 V, 100 C)
``<level>_fast.lib``         Timing at the fast corner (FF, 0.77 V, 0 C)
``<level>_typ.lib``          Timing at the typical corner (TT, 0.70 V, 25 C)
``<level>.v``                Final netlist
``<level>.spef``             Parasitics extracted from the final layout
``<level>.func.sdc``         Constraints of mode ``func``
``<level>.shift.sdc``        Constraints of mode ``shift``
``<level>.pins``             Pin plan
``cls_engine_clock.txt``     Clock latency of the engine's port registers, engine folder only
===========================  =================================================================

Each Liberty view is written from the final database with its extracted
parasitics and propagated clocks, in an OpenROAD session of its own. With
several corners in one session the fast view got the slow corner's
clock-to-output. The top's views of each revision rest on the engine views of
the same revision. ``write_timing_model`` counts a clock port's driving cell
into every arc, so the views are written under constraints in which the clock
ports have none: the engine's implementation constraints leave ``core_clk``
undriven, and the top's views are written from a copy of its finished
constraints without the drive of ``core_clk`` and ``fabric_clk``
(``scripts/view_sdc.py``). The mode SDCs of the hand-off keep the BUFx4 drive
on every input, as sign-off reads them.

``write_timing_model`` leaves the constraints' derates (5% on cells and nets,
10% on the SRAMs) out of the setup and hold checks that it writes, while a
reader's own derates reach only the views' delay arcs. The views of the
hand-off are therefore corrected after they are written: each input's setup
and hold check moves by the change of its worst slack when the derates are
applied (``flow/scripts/top_view_ocv.tcl`` for the top,
``flow/scripts/engine_view_ocv.tcl`` for the engine, both applied by
``flow/scripts/engine_view_ocv.py``). At the slow corner the top's input checks
moved by 9.8 to 48.1 ps of hold and setup (the scan enable's setup by up to
188.5 ps), on the top of R49. The engine's views are further timed at the
edges that this top gives the engine's pins (section 9.3). The views as
written stay in the results folders: the top's as ``cls_top_CORNER.model.lib``
beside the corrected ones, the engine's in its flow variants ``eco`` and
``policy``, whose corrected views lie in ``ocv`` and ``policy_ocv``.

The SRAM macros have a typical timing view only, which the views use derated
(section 9.2), so the views' figures for paths through the SRAMs are
estimates. The SRAMs are the kit's abstract memory models, so the GDS holds
no layout for them.

The mode SDCs take their port budgets from the mean clock arrival at the port
registers through the procedure ``at_mean_arrival``, which they source from
the sign-off tool's SDC library (``/opt/signoff/sdc.tcl``). A tool that reads
them needs that library.

The pin plan lists each signal port with its direction, the edges of the
outline that it touches, and the layer and corners of each of its rectangles
in um. It lists each supply pin with its count of rectangles on each layer.
``make handoff`` fails when the two revisions of a level differ in the pins
of their LEFs (name, direction, layer or rectangles), in their SIZE or
obstructions, or in their pin plans, and it prints each difference.

8 Revisions
===========

8.1 Ports and Pins
------------------

The two revisions have the same ports, outline, pins and supply pins at both
levels, so that one chip floorplan takes either. The top's RTL is the same in
both. The policy ECO keeps the engine's block pins, outline and ports and
every wire on M5, V5 and M6 (Design Specification, section 11), and the check
of section 7 holds the two revisions' LEFs and pin plans equal.

8.2 Registers
-------------

The revisions differ in one register field, CONTROL[13:12] of every engine
(Interface Specification, section 4.4). In the base revision it is reserved
and reads as 0. In the policy revision it holds the parity policy, which
decides the action of a key that meets a parity error (Interface
Specification, section 4.5). The codes are given in the following table.

======  ============  ===========================================================
Code    Policy        Action of a key with a parity error
======  ============  ===========================================================
0       fail-open     DEFAULT_ACTION as stored, as in the base revision
1       deny          DEFAULT_ACTION with opcode 1
2       trap          DEFAULT_ACTION with opcode 2
3       deny          As code 1, and read back as 3
======  ============  ===========================================================

A key without a parity error returns the same result under every code and in
both revisions. CONTROL is not reset, so software writes the policy with the
split at start-up (section 3) and may change it under traffic (section 4.3).

8.3 Views
---------

In the policy revision ``result_data`` bits 32 and 31 of each engine pass one
stage of logic after the engine's result register (Design Specification,
section 3.6). The clock-to-output arcs of these two engine outputs therefore
differ between the revisions' engine views. The top registers every result
again before its ports, so the top's port timing does not depend on the
revision. The engine's GDS, netlist, parasitics and Liberty views differ
between the revisions. The top of the policy revision is the base top's layout
with the flavors of some logic cells changed on the policy engine's views
(six in trial R48), so its wires, places and clock tree are the base's, and
its GDS and Liberty views carry the policy engine.

9 Engine Views
==============

9.1 Clock Latency
-----------------

The engine's Liberty views hold the engine's clock tree in their arcs. They
are written with propagated clocks and no source latency, so the setup and
hold arcs of each input and the clock-to-output arc of each output count from
the engine's ``core_clk`` pin and include the tree's insertion delay. The
engine's implementation constraints, under which the views are written, give
``core_clk`` no driving cell, because ``write_timing_model`` would count its
delay into every arc.

``cls_engine_clock.txt`` gives the number of the engine's port registers and
their mean and latest late clock arrival behind ``core_clk`` at the slow
corner, in ps. The port registers are the registers that a register of the
top reaches in one path through an engine port, the clock, scan ports and
scan enable excepted. The top's clock tree balances its trunk to the engines
against the mean, not against the middle of the views' clock-tree paths,
which the gated tables set. The top of R24 was balanced on 369.8 ps, read on
the engine of R23, whose outline the committed flow no longer builds. The
engines at their outline give the following figures at the slow corner.

=========================  ==========  ==========  ==========  ======
Engine                     Registers   Mean        Latest      Run
=========================  ==========  ==========  ==========  ======
Base, flow variant eco     270         416.0 ps    448.0 ps    R42, R49
Policy, flow variant       272         416.1 ps    448.1 ps    R42
Policy, flow variant       272         416.1 ps    448.0 ps    R49
Base, without the flavor   270         417.3 ps    454.2 ps    R32, R36, R39
=========================  ==========  ==========  ==========  ======

9.2 Port Timing
---------------

Every engine port is registered inside the engine and again in the top, so
each boundary path is one register-to-register wire. The engine's budgets in
the two modes are given in the following table as maximum external delays.
They count from the mean clock arrival at the engine's port registers, and
each minimum external delay is 0 (Design Specification, section 10.6).

=======================================================  =====  =========  ========  ========
Ports                                                    Mode   Period     Input     Output
=======================================================  =====  =========  ========  ========
Inputs but ``core_clk`` and ``scan_en``                  func   800 ps     400 ps    --
Outputs                                                  func   800 ps     --        400 ps
Inputs but ``core_clk``, ``scan_en`` and ``core_rst_n``  shift  10,000 ps  5,000 ps  --
Outputs                                                  shift  10,000 ps  --        5,000 ps
=======================================================  =====  =========  ========  ========

``scan_en`` is held at 0 in mode ``func`` and at 1 in mode ``shift``, and
``core_rst_n`` at 1 in mode ``shift``. The clock uncertainty is 25 ps for
setup and 8 ps for hold. Cells and nets are derated by 5% early and late, and
the SRAMs by 10%. In the policy revision the output budget of
``result_data`` bits 32 and 31 holds the policy stage as well as the
register's clock-to-output and the wire.

The setup, hold and clock-to-output arcs of the engine's ports stand in the
Liberty views of the hand-off, corrected as section 9.3 gives. Their
operating values at the top are those of the top's own timing. Flat timing
of both netlists is the design's timing (README, ``signoff/pending``). On
the base top of R51 it misses setup by 21.4 ps at SS, from the top's east
key lanes into ``u_engine7``'s key registers, and meets hold on every path
across the engine boundary (the worst +5.1 ps at FF, from ``scan_in[11]``
into ``u_engine2``). The top's sign-off on the corrected views reads the same
key lane at -23.0 ps. The engine of the hand-off is
built with the clock-tree flavor step (``ENGINE_CLOCK_FLAVOR=1``, the default
since commit 7bed150), which moved the port registers' mean arrival by
1.3 ps against R39.

9.3 Corrected Views
-------------------

``write_timing_model`` times the engine's checks with no derate, a BUFx4's
edge at every input and an ideal edge at ``core_clk``. The top's routed
wires bring slower edges: at the slow corner of R49 the engine inputs saw a
median of 114 ps and up to 308 ps, and ``core_clk`` 59 ps at the engines
behind trim buffers and up to 160 ps at ``u_engine2``. The views that the
top's closure, its sign-off and the hand-off read are therefore timed again
in the context of this top (``make engine-view-ocv``):

* each input's setup check with the derates, at the slowest edge that any
  of the eight copies gets there times 1.10, and with the clock's fastest
  edge;
* each input's hold check with the derates, the BUFx4's edge and the
  clock's slowest edge;
* each output's clock-to-output delay at the clock's slowest edge (the
  reader's derates reach the delays themselves);
* each input's ``max_transition`` at the edge that its setup was timed at,
  so that a reader's timing fails where its edge at an engine pin is slower.

One view serves all eight copies, so the copies with sharp clock edges read
their outputs up to about 11 ps later than flat timing gives them. The
edges come from the routed top of the base flow (``results/.../cls_top/base``,
``engine_slews_CORNER.tsv``); another top needs views timed at its own edges.

10 Not Checked
==============

The following items were not run or not checked.

* ``make handoff`` ran to its end in the release runs R36, R39, R42 and R49, and its pin check
  passed on both levels. The check has been seen to fail on a moved pin in
  its own test, which ``make test`` runs, and on copies of engine LEFs.
* The engine's views as written and corrected were compared with flat timing
  on one path and the top's timing of R49's layout (R50): the corrected slow
  view reads the worst key lane within 1 ps of flat timing, hold at
  ``u_engine2``'s scan inputs 10 ps easier (the port budgets' reference,
  ``runs/R50_view_ocv.rst``, section 1), and the outputs of engines with sharp clock
  edges up to 11 ps harder. The views are timed at the edges of the routed
  base top (variant ``base``); on the top of R51, routed anew, 16 engine
  inputs at SS have slower edges than their views were timed at, up to
  244.8 ps against 152 ps, and the views are easy on those pins. The top's
  views were not compared with flat timing of the top and a chip. The top's
  view correction ran on R49's top at the slow corner only, and ``make
  handoff`` has not run since the views were corrected.
* Paths through the SRAMs rest on their derated typical view and are
  estimates at every corner (section 7).
* The hand-off GDS was not checked for DRC or LVS beyond the sign-off runs of
  its level, and it holds no SRAM layout.
* Current density was not checked, since ASAP7 gives no limits.
* The design is not signed off (README). Both engine revisions are (R49).
  Neither top revision passes its sign-off on the corrected views (R51:
  setup -23.0 ps and -17.3 ps at SS, and engine input edges over the views'
  limits). Flat timing of the top with its engines, boundary skew and idle
  power, which sign-off does not measure, miss their targets and stand in
  ``signoff/pending``.