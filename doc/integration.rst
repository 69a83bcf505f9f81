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
2. Poll STATUS until ``busy`` is 0. This takes about 16 core cycles and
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

The outline is about 824 x 317 um. The exact size is given by the LEF. The
ports are placed by interface on the edges given in the following table.

=========================================================  =====
Ports                                                      Edge
=========================================================  =====
``key0_*``, ``key1_*``                                     west
``result0_*``, ``result1_*``                               east
``ahb_*``, ``core_clk``, ``fabric_clk``, ``core_rst_n``,   north
``fabric_rst_n``, ``scan_*``
=========================================================  =====

The block routes its signals on M1 to M7. Its power grid has straps on M7, M8
and M9, and the chip feeds VDD and VSS at bump sites over the whole block. The
M8 and M9 straps are 2 um wide and alternate between VDD and VSS every
3.125 um, so that they cover 64% of each layer. Chip signals must not cross
the block on any layer.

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
Sites                  17 columns by 7 rows, 60 for VDD and 59 for VSS
Layer                  M9: each pad joins every M9 strap of its rail that
                       runs under it, over the pad's whole length
Pad position           over a crossing of its own rail's M8 and M9 straps,
                       midway between a VDD and a VSS strap on both layers
=====================  ======================================================

The first column lies 11.854 um from the west edge of the die and the first
row 8.384 um from its south edge, so that the pads of the outer rows come
within 0.4 um of the north and south edges. The M8 and M9 straps run to the
die's edge for them. The pads, their vias to M9 and the bumps are the chip's. A pad that lies beside its rail's crossing instead of over it
feeds the grid through several micrometres of M9 strap, which on the earlier
grid raised the drop on VSS by about 20 mV over the whole die. A chip with
another bump pitch or pad size must have the block's grid checked again.

The static IR drop inside the block is at most 3% of the supply on each rail,
measured from the feed points. The block uses all of it (1% in the engines and
2% in the top), so none is left to the chip. The drop from the package to the
feed points must be budgeted at chip level, in addition to the block's 3%. The
chip grid carries the block's power, which is 212 mW for the 88 SRAMs (2.5 mW
for each 256x128 and 1.5 mW for each 256x64 macro) plus the standard-cell
power of the workload.

7 Hand-Off Views
================

The views are built from the routed database by ``make handoff`` and are
written to ``build/handoff/``. They are listed in the following table.

======================  ========================================================
File                    View
======================  ========================================================
``cls_top.gds``         Layout, with the eight engines merged
``cls_top.lef``         Abstract for placement and routing
``cls_top_slow.lib``    Timing at the slow corner (SS, 0.63 V, 100 C)
``cls_top_fast.lib``    Timing at the fast corner (FF, 0.77 V, 0 C)
``cls_top.v``           Netlist of the top, with the engines as ``cls_engine``
``cls_engine.v``        Netlist of the engine
``cls_top.spef``        Parasitics of the top
``cls_engine.spef``     Parasitics of the engine
``cls_top.func.sdc``    Constraints of mode ``func``
``cls_top.shift.sdc``   Constraints of mode ``shift``
======================  ========================================================

The SRAM macros have a typical timing view only. The Liberty views rest on
that view derated by 10%, and their figures for paths through the SRAMs are
estimates.
