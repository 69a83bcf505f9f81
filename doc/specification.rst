..
   ---------------------------------------------------------------------------
   specification.rst  Design specification of Menaggio-CLS
   ---------------------------------------------------------------------------

======================================
Menaggio-CLS Design Specification
======================================

1 Design
========

Menaggio-CLS is the ingress ACL classifier of one 1.6 Tb/s switch pipeline,
built in the ASAP7 PDK. It accepts two 128-bit packet keys in every cycle of
``core_clk`` (1.25 GHz at SS, 0.63 V, 100 C) and returns, for each key, the
highest-priority rule of up to 1,024 rules that the key matches, together with
that rule's 32-bit action. Every result leaves on the lane of its key, a fixed
19 cycles after the key. The rule set is loaded and read back through an
AHB-Lite slave on ``fabric_clk`` (400 MHz, asynchronous to the core). What is
visible at the ports and in the registers is specified in the Menaggio-CLS
Interface Specification.

The design has two levels. The top level, ``cls_top``, holds eight instances
(``u_engine0`` to ``u_engine7``) of one hardened partition, ``cls_engine``,
together with the key input and deal, the result gather, the AHB-Lite slave
and the table sequencer. Every engine holds a copy of every table, in eleven
SRAMs (88 in all) and in flops. An engine can take a new key every 4 cycles,
because each trie memory is read four times for one key. Eight engines
therefore accept 2 keys per cycle, which is 2,500 Mlookups/s. Minimum-size
frames at the line rate need 2,380.95 Mlookups/s, and table writes use the
remaining slots (section 10.1). The first estimates were 20,000 standard
cells for an engine and 12,000 for the top. The trial synthesis gave about
18,000 and 5,000, about 150,000 in all (section 10.7), in an outline of
823.7 x 316.8 um.

2 Lookup Algorithm and Table Formats
====================================

2.1 Tries
---------

The source and destination addresses and ports are looked up in leaf-pushed
multibit tries with a stride of 4 bits, 8 levels for an address and 4 for a
port. A walk reads one node per level, most significant nibble first, and
stops at the first leaf. Port ranges are expanded to prefixes when the rule
set is compiled.

One node is one 128-bit SRAM word of sixteen 8-bit entries, one for each
nibble value. An entry holds an even-parity bit, a leaf bit and a 6-bit
payload. The payload of a leaf is the field's label. The payload of any other
entry is the child node in the next level, and the next word index is {level,
payload}. One macro therefore holds four levels of up to 64 nodes each, and
the next address is formed by concatenation, with no adder in the loop. An
address trie is split over two macros (``_hi`` for levels 0 to 3 and ``_lo``
for levels 4 to 7). A port trie needs one macro.

2.2 Labels and crossproduct tables
----------------------------------

The labels are joined in two phases of crossproduct tables. The first phase
joins the two address labels into an address-pair label, the two port labels
into a port-pair label, and the four flop-table labels into a misc label. The
second phase joins these three labels into the final index. The labels are
listed in the following table.

=============  ==============================  ===========  =======  ========
Label          Looked up in                    Index bits   Width    Labels
=============  ==============================  ===========  =======  ========
SA, DA         ``sa_hi`` and ``sa_lo``,        32           6 (A)    64
               ``da_hi`` and ``da_lo``
SP             ``sp_trie``                     16           5        32
DP             ``dp_trie``                     16           6        64
PR             protocol flop table             8            3        8
DS, FL, IP     DSCP, flags and port tables     6            2        4
MI             misc flop table                 9            4        16
AP             ``addr_pair``                   12           7        128
PP             ``port_pair``                   11           7        128
=============  ==============================  ===========  =======  ========

The address label width A is the size lever of the design. A width of 6 fills
the address-pair macro exactly, 5 also fits and 7 does not (section 10.4).

The final index has 12 bits and is formed from AP, PP and MI with the widths
``a``, ``p`` and ``m`` of the CONTROL register (each 1 to 7, with a sum of
12). The split is a register field, because any fixed split runs out of labels
on ordinary rule sets. Five protocol classes (TCP, UDP, ICMP, GRE and the
rest) need more than a 2-bit misc label, and sixteen exact destination ports
give 17 port-pair classes, more than a 4-bit label holds. Bit 11 of the index
selects the final bank (``final0`` or ``final1``) and bits [10:0] the entry. A
final entry holds even parity, a match bit and a 10-bit rule index.

The rule-set compiler of the reference model chooses the split. It rejects a
rule set that runs out of trie nodes or labels and names the table that ran
out. A set can therefore hold fewer than 1,024 rules. The bit layouts of every
table are given in the Interface Specification, sections 3 and 5.

2.3 Actions and parity
----------------------

The action table holds the full 32-bit action of every rule, four rules to a
word. Its opcode field selects permit, deny or trap. Every trie, pair and
final entry carries an even-parity bit, which software computes and writes
with the entry. An action word has one parity bit for its 128 bits, held in a
256-entry flop array beside the action macro and written from the command with
the word. The flop tables carry no parity.

A key that meets a parity error in any entry it reads returns a miss, the
default action and the parity-error bit. This is the fail-open policy of the
base revision. The policy revision adds a 2-bit policy field in CONTROL[13:12],
which makes such keys return deny or trap instead (Interface Specification,
section 4.5). Its logic lies after the result register, off the action output
path (section 3.6). In the base revision the field is reserved and reads as 0.

3 Pipeline
==========

3.1 Schedule
------------

Edges count the rising edges of ``core_clk`` from the one that loads the key
input register (edge 0). A value registered at edge *k* is present in cycle
*t* + *k* + 1 for a key on the port in cycle *t*. The schedule from key to
result is given in the following table.

=====  ======================  ===============================================
Edge   Place                   Operation
=====  ======================  ===============================================
0      top, west edge          Key input registers
1      top, south strip        Deal, both lanes and the take signals
                               registered at mid-row
2      engine, south end       Engine key register, lane selected
3-6    tier 1                  ``sa_hi`` and ``da_hi`` read levels 0 to 3
6      engine, south end       Fields still needed copied to a second key
                               register
7      free area, flop tables  PR, DS, FL and IP labels registered
7-10   tiers 1 and 2           ``sa_lo`` and ``da_lo`` read levels 4 to 7,
                               ``sp_trie`` and ``dp_trie`` read levels 0 to 3
8      free area, flop tables  Eight partial MI labels registered, one for
                               each protocol label
9      free area, flop tables  MI label registered
11     tiers 1 and 2 meet      Trie labels, MI, tag, lane and error flag
                               registered
12     tiers 2 and 3           ``addr_pair`` and ``port_pair`` read
13     tiers 2 and 3 meet      Pair labels selected, final index formed and
                               registered
14     tier 3                  Final bank read
15     tier 3                  Action read, address from the final entry
16     engine, north end       Action select, parity check, default action,
                               result register
17     top, north strip        Result gather, west and east halves
18     top, east edge          Result output registers
=====  ======================  ===============================================

Because a key reaches one engine at most once every 4 cycles (section 5.1), a
register that holds a key's value must release it within 4 cycles. A value
used at edge *E* comes from a register loaded at edge *E* - 4 or later, and a
hand-over on the same edge is allowed. The second key register of edge 6
exists for this reason, because the next key reloads the engine key register
at that edge.

3.2 Trie step loop
------------------

The trie step is the critical loop of the block. In the cycle after a read,
the macro's read data passes a 16-to-1 entry select on the key nibble of the
level, the leaf test and the address multiplexer, and reaches the address pins
of the same macro before the next edge. The logic and about 100 um of wire
share a budget of about 455 ps (section 10.3). The following rules keep
everything else off the loop:

* The nibble select comes straight from flops that settle early in the
  cycle, such as a nibble shift register.
* The parity check of the selected entry goes to a flop and never into the
  address.
* The select of the address multiplexer is a registered signal.
* Chip enable is asserted for a lookup only for the root read and after an
  entry that was not a leaf on a level that was not the last. No address is
  ever formed from a read made with chip enable low.
* The entry of the last level ends the walk whatever its leaf bit.

The nibble and level registers of a walker share the clock branch of their
macro, so the insertion delay of clock gating does not appear as skew in the
loop.

3.3 Hand-over between the _hi and _lo memories
----------------------------------------------

The level-3 entry read from ``sa_hi`` (or ``da_hi``) gives the first address
of ``sa_lo`` (or ``da_lo``), {2'b00, payload}, through a path of the same kind
as the trie step, so that the ``_lo`` memory reads level 4 at edge 7. The two
macros face each other across one channel (section 7), which keeps this path
as short as the loop. The walker state (active, level, remaining nibbles,
label so far and error so far) passes from the ``_hi`` walker to the ``_lo``
walker at edge 7. A walk that ends in the ``_hi`` memory leaves the ``_lo``
memory idle for that key.

3.4 Final-to-action path
------------------------

The action read at edge 15 takes its address, rule[9:2], from the final entry
read at edge 14. The path runs from the read data of the final bank through
the 2-to-1 bank multiplexer and the 8-to-1 entry select into the address pins
of the action macro within one cycle, with the budget of the trie step. The
action macro is enabled only when the entry's match bit is 1. The selected
final entry is registered at edge 15 for the result stage.

3.5 Action output path
----------------------

Between edges 15 and 16 the action word passes the 4-to-1 slice select on
rule[1:0], the parity tree over its 128 bits and the stored parity bit, and
the default-action multiplexer into the result register. The stored parity bit
is looked up from the registered rule index, off the path of the macro.

The plan kept 100 ps of setup slack on this path at placement for the parity
policy. The path had -2.7 ps at placement (run R08) and has +5.2 ps at the
slow corner on the finished engine (R23), which leaves no room for policy
logic in front of the result register. The policy revision therefore places
that logic after the register (section 3.6).

3.6 Parity policy stage
-----------------------

In the policy revision the parity policy acts between the result register of
edge 16 and the engine's result port, and its cells belong at the north end
of the engine beside the register. It needs nothing from the action output path, because the result register
already holds all that the policy acts on. A result with a parity error has
``hit`` = 0, ``rule`` = 0, the default action in its action field and
``parity_error`` = 1. Its deny and trap forms differ from it only in the
action opcode, result bits [32:31]. The stage therefore replaces these two
bits with {~policy[0], policy[0]} when bit 0 is 1 and the policy is not 0,
which gives trap (2) for code 2 and deny (1) for codes 1 and 3. Every other
result bit goes from the register to the port as in the base.

The policy is held in two flops, CONTROL[13:12] of the command unit, which
are written with the rest of CONTROL and read back as written (section 4.4).
The stage and the flops add 32 cells to each engine, 2 of them flops
(section 10.10). The top changes nothing. The table sequencer passes bits [31:0] of a register
write to the engines whole, and a register read returns the engine's 32 bits,
so the policy field is written and read like the rest of CONTROL.

``result_data`` bits 32 and 31 are then no longer driven straight from a
register. They pass one stage of logic whose inputs are the result register
and the policy flops, which change only on a register write. The stage and
the wire to the pin share the engine's 400 ps of the result port's budget
(section 10.6), which the base spends on the register's clock-to-output and
the wire alone. The schedule of section 3.1 is unchanged.

The stage reads the policy flops in the cycle in which a result stands in the
result register. A register write loads CONTROL on the edge that raises
``cfg_done``, and the sequencer starts a register write in all engines in
the same cycle, so all eight engines change their policy on one edge. A
result loaded into the result register on that edge or later leaves the
engine with the new policy, and one loaded earlier with the old, although
the keys of both were looked up under the old policy. The gather takes each
result at the next edge (edge 17). The results of both lanes therefore change
from the old policy to the new one at a single point, as the Interface
Specification, section 4.5, states at the ports. The engine holds its last
result between keys, and the held value on ``result_data`` changes with the
policy. The gather masks it with ``result_valid``.

4 Engine
========

4.1 Ports
---------

Every engine input and output is registered inside the engine and again in the
top, which makes each boundary path one wire between two registers. In the
policy revision, ``result_data`` bits 32 and 31 pass the policy stage of
section 3.6 after their register. The engine ports are listed in the following
table.

================  =====  =====  =====  ==============================================
Port              Dir    Width  Edge   Function
================  =====  =====  =====  ==============================================
``core_clk``      in     1      north  Core clock
``core_rst_n``    in     1      north  Core reset from the reset pipeline, low active
``key_lane0``     in     128    south  Lane 0 key, broadcast to every engine
``key_lane1``     in     128    south  Lane 1 key, broadcast to every engine
``key_take``      in     1      south  This engine takes a key
``key_lane``      in     1      south  Lane of the key taken
``result_valid``  out    1      north  Result present, one cycle for each key
``result_lane``   out    1      north  Lane of the result
``result_data``   out    50     north  Result, held between keys
``cfg_load``      in     1      north  Load beat of the write data
``cfg_word``      in     3      north  Slice of a load beat or of the read data
``cfg_wdata``     in     32     north  Write data slice
``cfg_start``     in     1      north  Start beat of a command
``cfg_op``        in     2      north  Operation, coded as COMMAND.op
``cfg_table``     in     4      north  Table number
``cfg_index``     in     8      north  Word index or register number
``cfg_parity``    in     1      north  Parity bit of an action word
``cfg_done``      out    1      north  Command carried out, one cycle
``cfg_rdata``     out    32     north  Slice ``cfg_word`` of the read data
``scan_en``       in     1      north  Scan shift enable
``scan_in``       in     4      north  Scan chain inputs
``scan_out``      out    4      north  Scan chain outputs
================  =====  =====  =====  ==============================================

4.2 Memories
------------

The engine holds eleven SRAMs, each behind a wrapper (``cls_sram_256x128`` or
``cls_sram_256x64``). The wrapper of memory ``sa_hi`` is the instance
``u_sa_hi`` and its macro is ``u_sa_hi/u_macro``, and likewise for the others.
The memories are listed in the following table.

=============  =================  ========================================  ==================
Memory         Macro              Contents                                  Entries
=============  =================  ========================================  ==================
``sa_hi``      fakeram_256x128    Source address trie, levels 0 to 3        256 x 16 x 8 bits
``sa_lo``      fakeram_256x128    Source address trie, levels 4 to 7        256 x 16 x 8 bits
``da_hi``      fakeram_256x128    Destination address trie, levels 0 to 3   256 x 16 x 8 bits
``da_lo``      fakeram_256x128    Destination address trie, levels 4 to 7   256 x 16 x 8 bits
``sp_trie``    fakeram_256x128    Source port trie, levels 0 to 3           256 x 16 x 8 bits
``dp_trie``    fakeram_256x128    Destination port trie, levels 0 to 3      256 x 16 x 8 bits
``addr_pair``  fakeram_256x128    {SA, DA} to AP                            4,096 x 8 bits
``port_pair``  fakeram_256x64     {SP, DP} to PP                            2,048 x 8 bits
``final0``     fakeram_256x128    Final index 0x000 to 0x7FF to rule        2,048 x 16 bits
``final1``     fakeram_256x128    Final index 0x800 to 0xFFF to rule        2,048 x 16 bits
``action``     fakeram_256x128    Rule to action                            1,024 x 32 bits
=============  =================  ========================================  ==================

The macros have no write mask, and every write replaces a whole word. The
kit's simulation model ORs the write data into the word instead, and
simulation therefore uses a model of the macro that replaces it.

4.3 Memory arbitration
----------------------

Lookups always win access to a memory. Every key reserves each memory at fixed
slots, derived from the valid pipeline of the engine (``v``\ *k* is the key
valid registered at edge *k*). The reservations are given in the following
table.

==============================================  ===============  ==============
Memories                                        Reserved while   Lookup edges
==============================================  ===============  ==============
``sa_hi``, ``da_hi``                            v2 to v5         3 to 6
``sa_lo``, ``da_lo``, ``sp_trie``, ``dp_trie``  v6 to v9         7 to 10
``addr_pair``, ``port_pair``                    v11              12
``final0``, ``final1``                          v13              14
``action``                                      v14              15
==============================================  ===============  ==============

A pending table write or read is granted in any cycle in which its memory is
not reserved. A memory stays reserved for the whole slot even when the walk
has ended or the final entry did not match, because the grant must depend on
registered signals only and never on read data. The address multiplexer of
each memory selects the lookup address while the memory is reserved and the
command's word index otherwise. A read captures the read data in the cycle
after the grant.

4.4 Command unit
----------------

The top drives one command at a time over the ``cfg_*`` ports, broadcast to
every engine. The beats of a command are given in the following table.

=======  ============================================  ============================================
Beat     Signals                                       Effect
=======  ============================================  ============================================
Load     ``cfg_load`` = 1, ``cfg_word`` = 0 to 3,      Slice ``cfg_word`` of the write-data
         ``cfg_wdata``                                 register is loaded
Start    ``cfg_start`` = 1, ``cfg_op``,                The command starts
         ``cfg_table``, ``cfg_index``, ``cfg_parity``
Done     ``cfg_done`` = 1 for one cycle                The command has been carried out
Fetch    ``cfg_word`` = 0 to 4, ``cfg_rdata``          Slice of the read register, or for word 4
                                                       {30'b0, read_parity, read_parity_error}
=======  ============================================  ============================================

A write has four load beats before its start beat, and a read has fetch beats
after its done beat. The table sequencer starts a new command only after the
previous one is done. An SRAM command waits for its grant (section 4.3). A
flop table write replaces its whole word one cycle after the start beat and
needs no arbitration. A port-pair write uses the low 64 bits of the write
data, and the upper 64 bits of a port-pair read are 0.

The engine holds two registers. CONTROL stores the widths ``a``, ``p`` and
``m`` of the final index, and in the policy revision the parity policy in bits
13:12. DEFAULT_ACTION stores the action of a miss. A register write takes bits
[31:0] of the write data, and a register read returns the register in bits
[31:0]. Both registers, the policy field included, are not reset. They keep their values through a core reset like the
tables and must be written after power-up, before the first key. A core reset
that returned them to reset values while the tables were kept would make keys
form a wrong index into intact final tables, whose entries have good parity.

A read of an action word also captures the stored parity bit and a
parity-error flag (the XOR of the 128 bits and the stored bit), and both reach
STATUS. A merge into an action word that was read with an error would write
the corrupted entry back with good parity and make it a valid action in all
engines. Software must instead rewrite such a word whole from its copy of the
rule set.

4.5 Flop tables
---------------

The protocol, DSCP, flags, port and misc tables are held in flops, which store
only the label bits of each 4-bit field. They are listed in the following
table.

=============  =========  ============  ======  ============
Table          Entries    Label bits    Words   Flops
=============  =========  ============  ======  ============
protocol       256        3             8       768
dscp           64         2             2       128
flags          64         2             2       128
port           64         2             2       128
misc           512        4             16      2,048
=============  =========  ============  ======  ============

With the 256 action parity flops, the engine holds 3,456 table flops. The misc
table is indexed by {PR, DS, FL, IP}, which is 9 bits. Its select spans the
whole flop-table area, so it takes two cycles: at edge 8 the 64 entries of
each protocol label are reduced to a partial label, and at edge 9 the eight
partials are ORed into MI. The S7 labels are held as two one-hot halves,
{PR, DS} and {FL, IP}, so that each entry is picked by one AND2.

4.6 Write-data and read-back staging
------------------------------------

The write data reaches eleven 128-bit macro inputs, and the read-back taps
eleven 128-bit macro outputs. Both are staged by tier, so that no bus crosses
the whole engine:

* Three copies of the write-data register, one for each tier, are loaded by
  the same load beats. The tier-1 copy feeds ``sa_hi``, ``sa_lo``, ``da_hi``
  and ``da_lo``. The tier-2 copy feeds ``sp_trie``, ``dp_trie``,
  ``addr_pair`` and ``port_pair``. The tier-3 copy feeds ``final0``,
  ``final1``, ``action``, the flop tables and the registers.
* The read-back passes a registered multiplexer in each tier and then the
  read register, which drives ``cfg_rdata``.

4.7 Reset and clock gating
--------------------------

The engine registers ``core_rst_n`` at its boundary, as the third stage of the
reset pipeline (section 5.6), and uses it to reset the valid pipeline, the
walker state, the command unit and ``result_valid``. Data registers have no
reset. Every reset is synchronous, because the kit's scan flops have no
asynchronous reset.

Every register group is clock gated on its valid or write enable through one
``cls_clock_gate`` instance, whose test enable is ``scan_en``. Only the valid
pipeline, the reset register and the command control flops stay ungated.

5 Top
=====

5.1 Key input and deal
----------------------

The key input registers at the west edge (edge 0) hold both lanes. Their
valids are reset by the core reset, and their data registers are gated on the
valids. Keys are dealt round-robin by count. A 3-bit key count *n*, reset to
0, gives the engine of the next key. In a cycle with keys, the lane-0 key goes
to engine *n*, the lane-1 key goes to engine *n* + ``key0_valid`` (modulo 8),
and the count advances by the number of keys. Idle slots therefore rotate over
all engines, and every engine gets its share of free cycles for table writes.
No engine gets two keys less than 4 cycles apart, because eight keys take at
least 4 cycles.

5.2 Key highway
---------------

The deal is registered at edge 1 in the south strip. The key data registers
of both lanes (``key_lane0`` and ``key_lane1``, 256 bits) come in two copies,
each with its own clock gates: the west copy feeds engines 0 to 3 and the east
copy engines 4 to 7. A single copy at mid-row drove all eight engines and left
the path to the far engine 27 ps short at placement (run R09). Each engine gets
a ``key_take`` and a ``key_lane`` signal.

5.3 Result gather and output
----------------------------

The gather at edge 17 is split into a west half (engines 0 to 3) and an east
half (engines 4 to 7). For each half and each lane *j*, the valid is the OR
over its engines of ``result_valid`` with ``result_lane`` = *j*, and the data
is the OR over its engines of ``result_data`` ANDed with that same condition.
The AND before the OR is required, because an engine's result register holds
its last value between keys. At edge 18 the result output registers at the
east edge take the OR of the two halves for each lane. Each lane carries at
most one key in a cycle, and every result has the same latency, so two engines
never drive the same lane in one cycle.

5.4 AHB-Lite slave
------------------

The slave runs on ``fabric_clk`` and is reset directly by ``fabric_rst_n``. It
holds the registers of the Interface Specification, section 4, and gives the
responses of section 6.3 there. The response is decided in the address phase.
An OKAY transfer has no wait state, and an ERROR takes two cycles. Write data
is taken in the data phase.

The slave is busy while the command request is high, while the synchronized
acknowledge is high, while the synchronized core-idle level is low, or while
the synchronized core-reset level is high. A COMMAND write in its data phase
also counts as busy for the response to the next transfer. STATUS and the
responses use this busy, and a write to COMMAND or WDATA while busy gets ERROR
and changes nothing. The definition covers the few fabric cycles after a
command starts in which the synchronized core-idle level is still high.
Without it, a second command or a STATUS read right after the first could be
lost or see old data. The core-reset level is a term of its own because the
sequencer drops its idle level on the edge on which it raises its reset level,
and the two synchronizers may resolve that edge in different fabric cycles.

An accepted COMMAND write stores the defined fields and raises the request.
The request falls in one of two ways:

* The synchronized acknowledge rises. For a read, RDATA and the two parity
  bits of STATUS are captured from the core's read-data registers in that
  cycle.
* The synchronized core-reset level rises. The ``cut`` flag of STATUS is set
  and RDATA is not updated.

5.5 Table sequencer
-------------------

The table sequencer runs on ``core_clk`` and drives the ``cfg_*`` ports of all
eight engines. After a core reset it waits for the synchronized request to be
low and then becomes idle. When it is idle and the synchronized request is
high, it takes the command from the fabric's COMMAND and WDATA registers and
carries it out as follows:

1. For a write, it sends the four load beats and then the start beat to
   every engine. For a read, it sends the start beat only to the engine named
   in COMMAND.engine.
2. It waits for ``cfg_done`` from every engine that it started.
3. For a read, it fetches words 0 to 4 from that engine into the core's
   read-data registers, allowing for the round trip through four registers
   (the ``cfg_word`` register of the top, the input and ``cfg_rdata``
   registers of the engine and the capture register of the top).
4. It raises the acknowledge, and lowers it once the synchronized request is
   low. It is then idle again.

A table write cut by a core reset may have reached any subset of the eight
engines, from none to all, and a read-back from one engine cannot show which.
A read-back therefore names its engine (COMMAND.engine), and software must
repeat a cut write before it relies on the word.

5.6 Reset pipeline
------------------

``core_rst_n`` is registered at the port (stage 1, north edge) and again in
the north strip (stage 2). The engines receive stage 2 on their ``core_rst_n``
port and register it at their boundary (stage 3). The core logic of the top
(key input valids, deal, gather, output valids and the table sequencer) uses
stage-3 copies, as many as placement needs, all at the same depth.
``fabric_rst_n`` has no port register.

6 Clocks, Resets and Crossings
==============================

6.1 Clocks and modes
--------------------

The clocks are listed in the following table.

==============  ========  ==================  =================  =========================================
Clock           Period    Setup uncertainty   Hold uncertainty   Domain
==============  ========  ==================  =================  =========================================
``core_clk``    800 ps    25 ps               8 ps               Keys, results, engines, table sequencer
``fabric_clk``  2.5 ns    75 ps               8 ps               AHB-Lite slave, asynchronous to the core
==============  ========  ==================  =================  =========================================

The design has two modes. Mode ``func`` times both clocks as listed, with
``scan_en`` held at 0. Mode ``shift`` times both clock ports at 10 ns, with
``scan_en`` held at 1 and both resets held inactive.

6.2 Resets
----------

Both resets come from the chip's reset controller. Each is asserted and
released synchronously to its own clock and is timed as a synchronous input.
Every core register with a reset takes it from the third stage of the reset
pipeline (section 5.6). The whole core domain therefore enters and leaves
reset on one edge, N = 3 cycles after the port. The Interface Specification,
section 7.1, gives the cycles of keys and results around a core reset.

A core reset alone clears every pipeline and the table sequencer. It keeps the
contents of every table, CONTROL and DEFAULT_ACTION, and leaves the AHB slave
running. An outstanding command is cut (section 5.5).

``fabric_rst_n`` resets the fabric domain directly, so the AHB slave answers a
transfer in the first cycle after release. A fabric reset alone clears the
request and ``cut`` and leaves lookups running. A command that the core has
already taken completes in the core, and the slave stays busy until the core
is idle again.

6.3 Crossings
-------------

Every signal that crosses between the two clock domains is listed in the
following table. Each synchronizer is a two-stage ``cls_sync`` in the
receiving domain, reset by that domain's reset to the value given. The request
is a fabric register. The acknowledge and the two core levels are each one
core register that feeds its synchronizer and nothing else.

===========================  ======  ======  ===============  =====================
Signal                       From    To      Receiver         Receiver reset value
===========================  ======  ======  ===============  =====================
Command request              fabric  core    synchronizer     0
Acknowledge                  core    fabric  synchronizer     0
Core-idle level              core    fabric  synchronizer     0 (busy)
Core-reset level             core    fabric  synchronizer     1 (in reset)
COMMAND, WDATA0 to WDATA3    fabric  core    qualified data   Not reset
Read data, parity bits       core    fabric  qualified data   Not reset
===========================  ======  ======  ===============  =====================

The core-idle level is high only when the sequencer is idle and has seen the
request low. The two data crossings are qualified by the handshake. The fabric
holds COMMAND and WDATA stable while the request is high, because a write to
them while busy gets ERROR, and the sequencer samples them only in the state
that follows the synchronized request. The core loads its read-data registers
before it raises the acknowledge and holds them until the synchronized request
falls, and the fabric samples them only while the synchronized acknowledge is
high. Each data path of a qualified crossing must be shorter than one period
of the receiving clock. The constraints bound these paths by a maximum delay
without clock latency and exclude them from hold checks.

6.4 Core-reset hold
-------------------

The fabric must see every core reset, even one of a single cycle, so that an
outstanding command is cut and marked. A hold counter in the sequencer is
loaded with 16 while the stage-3 core reset is active and counts down to 0
after release. The core-reset level is high while the counter is not 0, and
the core-idle level is low until it reaches 0. The levels therefore outlast
the reset by 16 core cycles, which the fabric's synchronizers always catch
(section 10.5).

7 Engine Floorplan
==================

The engine is a column of three tiers of four macro slots, 88.506 um wide and
254.61 um tall (section 10.7). The tiers stand 0.192 um (four M4 pitches)
apart. Keys enter at the south edge and
results leave at the north edge, and data flows north through the tiers. Each
tier holds two facing pairs. The left macro of a pair is mirrored (MY), so
that its pins face the pins of the right macro (R0) across a channel of
10.81 um, which holds both trie loops of the pair. The backs of the two pairs
abut, and the outer backs are flush with the core edge. All signal pins of a
macro are on one long edge (M4). Measured from the west core edge, the left
macros of pairs A and B start at 0 and 44.26 um and the right macros at 27.54
and 71.786 um. The tiers start at the first M4 track above the core's south
edge, 1.104 um from the die edge, and at 85.296 and 169.488 um, so that every
macro pin sits on an M4 track. Abutting, the lowest pin of each upper macro
lay 0.048 um from the blockage of the macro below, and no access to it met
the M4 spacing rule (run R29). The macros are assigned to the slots as given in the following table,
where the first memory of a pair is the left one.

==========  ==========================  ================================================
Tier        Pair A (channel 1)          Pair B (channel 2)
==========  ==========================  ================================================
1 (south)   ``sa_hi``, ``sa_lo``        ``da_hi``, ``da_lo``
2           ``sp_trie``, ``dp_trie``    ``addr_pair``, free slot
3 (north)   ``final0``, ``final1``      ``action``, ``port_pair`` (north half of its
                                        slot)
==========  ==========================  ================================================

The free slot of tier 2 and the south half of the tier-3 slot above it form
one free area of 16.72 x 126 um in the middle of the east side. It holds the
flop tables between the key register at the south edge and the final index
and result logic of tier 3. With the free area in the north-east corner, as
in earlier floorplans, the cells covered 84.6% of a 10 um window there and
global routing did not converge (run R27).

There are no register bands. The pipeline registers of section 3.1 are placed
in the channels and the free area, beside their readers. The key ports
(``key_lane0``, ``key_lane1``, ``key_take`` and ``key_lane``) are on the south
edge, and every other port is on the north edge. Pins are placed by script,
on M5 over the whole width of the edge.

Every macro has a 0.5 um halo. The worst 10 um window of the placed engine
may be covered by cells to at most 75%, which the floorplan check holds.

The power grid uses the M1 and M2 rails of the standard-cell rows, M5 straps
over the whole core and M6 straps. The macros block only M1 to M4, and their
M4 supply rails are joined from M5. The supply pins of the engine are on M6,
whose straps reach the die edge. The last M6 strap pair ends 4.3 um below the
north die edge, clear of the strip that the abstract opens over the edge
pins. The M5 straps end at the core, 1.08 um inside the north and south die
edges, because at the edge they ended in supply shapes that touched or stood
within one spacing of 23 of the M5 signal pins (run R13). Engine signals route
on M1 to M6.

8 Top Floorplan
===============

The eight engines stand in one row, all in R0, ``u_engine0`` at the west to
``u_engine7`` at the east, with 10 um channels between them. A south strip of
about 25 um carries the two key lanes east and holds the mid-row register
stage of the deal. A north strip of about 35 um holds the AHB slave, the
synchronizers, the table sequencer, the reset pipeline, the clock entry and
the result gather, whose results run east to the output registers. The keys
have their pins on the west edge and the results on the east edge. AHB-Lite,
the clocks, the resets and scan have their pins on the north edge.

The outline is 823.7 x 316.8 um, an aspect ratio of 2.6:1. This is the
arrangement nearest to 2:1 that the 84 um macro columns allow without empty
area (section 10.8).

The top routes on M1 to M7 and crosses the engines on M7 only. Its power grid
adds M7 straps over the engines, which join the engines' M6 supply pins, and
M8 and M9 straps over the whole block, fed at the bump sites.

9 Power, Test and Clock Tree
============================

9.1 Power
---------

The static IR-drop limit of 3% of the supply on each rail is shared between
the levels, because their drops add (section 10.9). The analysis counts 2.5 mW
for each 256x128 macro and 1.5 mW for the 256x64 macro. In the top's analysis
every engine is a load of its SRAM power plus its standard-cell power from the
workload run, so that a weak top grid cannot pass.

The idle standard-cell power (clocks running, no keys and no table access)
must be at most 15% of the power at full load. For this reason at least 90% of
all flops are behind clock gates, and every pipeline, table and sequencer
group is gated on its valid or write enable.

Standard cells are LVT. SLVT cells are used only by timing repair and make up
at most 32% of the cells. The clock gate is the kit's RVT ICG cell,
instantiated in ``cls_clock_gate``.

9.2 Test
--------

Every flop except the synchronizer stages is a mux-D scan flop (SDFH). The
flow replaces the flops after the floorplan and stitches the chains before
global placement. Clock gates take ``scan_en`` as their test enable. The 34
chains are formed by clock domain: four ``core_clk`` chains in every engine,
and one ``core_clk`` chain and one ``fabric_clk`` chain in the top. Their
numbering at the ports is given in the Interface Specification, section 8.
Within a domain the flops are ordered by clock branch (the net at their clock
pin before the tree is built) and then by location, and the order is cut into
chains of equal length. A chain therefore passes from one gated branch to the
next only once, because every scan path between two branches needs hold
buffers for the skew between them (run R11). The chains hold no lockup
latches, and every flop on them samples on the rising edge.

9.3 Clock tree
--------------

``core_clk`` enters at mid-row on the north edge. A trunk in the north strip
feeds the clock pin of every engine and the register groups of the top. The
top's tree is balanced against the clock-port latency of the engine that its
timing views give. Inside the engine, the SRAM clock pins are on the register
tree, and each clock gate is placed with its registers. The tree builder
would put the SRAMs on a tree of their own, so their clock pins are taken off
the clock net before the tree is built and joined afterwards to the nearest
leaf net of the ungated tree that clocks registers. ``fabric_clk`` feeds only the fabric domain
in the north strip.

10 Budgets and Derivations
==========================

10.1 Throughput and table-write slots
-------------------------------------

A 64-byte frame occupies 84 bytes on the line with its preamble and gap, which
is 672 bits. At 1.6 Tb/s this is 1.6 x 10^12 / 672 = 2,380.95 Mpps. The block
offers 2 x 1.25 G = 2,500 M key slots per second. The line rate fills 95.24%
of them and leaves 4.76% free. Each engine takes one key in 8, which is 297.62
Mlookups/s against its limit of 1.25 G / 4 = 312.5 Mlookups/s. A trie memory
is read in four consecutive cycles for every key of its engine. It is then
busy 95.24% of the cycles and free on average one cycle in 21, and only these
free cycles can carry a write to it. The 5% of slots for table writes is
therefore taken as the free share at the line rate, and the throughput target
stays the full line rate, because no structural change gives both at this
clock and key width.

10.2 Latency
------------

The schedule of section 3.1 registers the key at edge 0 and the result at edge
18, so the result is on the port in cycle *t* + 19. The latency is fixed at 19
cycles, which is the limit.

10.3 Trie step
--------------

The macros have a typical timing view only and are derated by 10%. The budget
of one trie step is derived in the following table.

==========================================  ==========
Item                                        ps
==========================================  ==========
Clock period                                800
Setup uncertainty                           -25
SRAM read, 218 ps typical + 10%             -240
SRAM address setup, 50 ps typical + 10%     -55
Remainder                                   480
After the 5% derate on cells and wires      about 455
==========================================  ==========

The remainder covers the logic and wire of the loop in section 3.2, and of the
final-to-action path of section 3.4.

10.4 Table sizes
----------------

A trie memory holds four levels of 64 nodes, and a node of sixteen 8-bit
entries is one 128-bit word. With A = 6 there are 64 labels for each address
field, and the address-pair table of 4,096 x 8 bits fills one 256x128 macro
exactly (32,768 bits). A = 5 uses a quarter of it. A = 7 would need 16,384
entries, four macros, and a 9-bit trie entry that a 128-bit node of sixteen
entries cannot hold. The port-pair table has 2^(5+6) = 2,048 entries of 8
bits, which fill one 256x64 macro. The 12-bit final index gives 4,096 entries
of 16 bits, which fill two 256x128 macros.

The action table of 1,024 x 32 bits fills one 256x128 macro exactly. A parity
bit for each action would need 33,792 bits, which do not fit, so the parity of
each 128-bit word is held in one of 256 flops beside the macro.

10.5 Core-reset hold
--------------------

The hold counter keeps the core-reset level high for 16 core cycles after
release (12.8 ns), and for at least 17 cycles in all (13.6 ns), which is more
than five fabric cycles. The fabric needs the level for two of its cycles (5
ns) to see it through its synchronizer even when one sample goes metastable.
The margin is 12.8 / 5 = 2.56.

10.6 Port budgets
-----------------

Port budgets count from the mean clock arrival at the port registers. The part
of each cycle left inside the block is derived in the following table.

==================================  =========  ============  ============  ==============
Interface                           Period     External      Uncertainty   Inside
==================================  =========  ============  ============  ==============
Keys, input delay                   800 ps     380 ps        25 ps         395 ps
Results, output delay               800 ps     340 ps        25 ps         435 ps
AHB-Lite, input and output delay    2,500 ps   1,250 ps      75 ps         1,175 ps
Engine ports, inputs and outputs    800 ps     400 ps        25 ps         375 ps
==================================  =========  ============  ============  ==============

``core_rst_n`` has the budget of the keys and ``fabric_rst_n`` that of
AHB-Lite. The cycle at an engine boundary is split in two equal halves. The
top keeps 400 ps for the clock-to-output of its register and the wire to the
engine edge, and the engine keeps the other 400 ps from its edge to its
register. For an engine output the engine keeps 400 ps from its register to
its edge, which in the policy revision also holds the policy stage of
``result_data`` bits 32 and 31 (section 3.6).

10.7 Engine area and outline
----------------------------

The macros of one engine take 10 x 16.72 x 84 + 16.72 x 42 = 14,747 um2, and
the three macro tiers alone are 252 um tall.

The trial synthesis set the address label width. With A = 6 the engine has
17,864 cells at synthesis, macros and clock gates included, and 18,980 cells
of 3,386 um2 after placement (run R02). A = 5 narrows only the address-pair
index and the labels, so it lowers the count, and A = 6 is the width nearest
the planned 20,000 cells. The corrected planned size is 18,000 cells for an
engine and 5,000 for the top at synthesis (4,867 measured, 7,699 after
placement, run R05), about 150,000 in all.

The first floorplans kept four register bands between the tiers and 12 um
channels, 91.908 x 271.62 um of die, which left the engine at 39.4% outside
the macros when finished (run R23).

The outline goal fixed at RTL freeze is a die of at most 22,540 um2, which
gives 52% at the finished engine's 3,949 um2 of cells::

    core area = 3,949 um2 / 0.52 + 14,747 um2 = 22,341 um2

Three tiers need 252 um from the first M4 track above the core edge, so the
core is 935 rows (252.45 um) tall, and the 0.45 um left over holds the two
0.192 um gaps between the tiers. The core is 88.506 um wide, and the die is
88.506 x 254.61 um (22,534 um2). The four 16.72 um columns then leave two
channels of 10.81 um and no register bands. With 1 um halos the rows outside
the macros hold 6,631 um2, which the finished cells would fill to 61%, so
the halos must be 0.5 um (7,098 um2 of rows, 56%).

Three floorplans of that outline were placed, given a clock tree and routed
globally (runs R27, R29 and R30). With the free area in the north-east
corner the cells covered 84.6% of a 10 um window there and global routing did
not converge. With the free area in the middle of the east side it kept about
55 tracks of overflow, and a lower placement density made it worse. The
clock tree's non-default rule caused much of that overflow: global routing
read single gated clock nets of the flop tables as 200 tracks in one gcell.
Built without it, the floorplan of section 7 routed globally without
overflow (run R29). With the tiers 0.192 um apart, the engine was finished
at 22,535 um2 of die with 50.6% of the core outside the macros covered, and
detailed routing took 25 minutes on 8 threads with no violation left (run
R32).

The south edge carries 258 key pins over 88.506 um, about 0.34 um for each
pin, and the north edge carries 148 pins.

10.8 Top outline
----------------

Eight engines and seven channels are 8 x 88.506 + 7 x 10.5 = 782 um wide, and
the key input and result output registers at the ends bring the width to
823.7 um of die. The engine height plus the south and north strips (25 and
35 um) and the margins give 316.8 um, 260,900 um2 against the goal of
261,600 um2, and the aspect ratio is about 2.6:1. A height of 400 um for 2:1
would add about 70 um of strip with nothing to place, 17.5% of the outline.
Two rows of four engines give about 1.5:1, no nearer to 2:1, and need a key
highway and a result gather for each row. The west edge carries 258 key pins,
the east edge 102 result pins and the north edge 163 pins.

10.9 IR drop
------------

The limit of 3% on each rail is shared as 1% inside ``cls_engine``, measured
from its M6 supply pins, and 2% in ``cls_top``, measured from the feed points
at the bump sites to the engines' pins and the top's cells. An engine carries
10 x 2.5 + 1.5 = 26.5 mW of SRAM besides its standard cells, so the top grid
carries 8 x 26.5 = 212 mW of SRAM power alone, plus the standard-cell power of
eight engines and of the top.

10.10 Policy stage size
-----------------------

The parity policy of the policy revision was planned at about 50 gates and 2
flops in each engine. A synthesis of the base engine and of the patched engine
to the LVT cells of the flow, with the hierarchy kept (``make eco-cells``),
gives the figures of the following table.

======================================  ==========  ============  =====  =====
Module                                  Base cells  Policy cells  Added  Flops
======================================  ==========  ============  =====  =====
``cls_engine``, policy stage            936         942           +6     0
``cls_engine_command``, CONTROL[13:12]  814         840           +26    +2
Whole engine                            18,768      18,800        +32    +2
======================================  ==========  ============  =====  =====

The other modules map to the same cells in both. The stage takes 6 cells. The
command unit gains the two flops, the inverters at their QN outputs and 22
more inverters, which ABC adds when it maps the read-back multiplexer of the
registers anew. The read-back of the two bits costs no cell of its own, as two
AO22 cells become AO222 cells. The change is thus 32 cells with its 2 flops,
within the 50 gates planned. An ECO on the routed engine copies only the fan-in
cones of the changed registers and ports, which are the stage, the two flops
and the read-back of bits 13:12.

11 Policy Revision
==================

The policy revision is built as a functional ECO on the finished engine of the
base, the flow variant ``eco`` of run R23, and is finished as the flow variant
``policy``. The base's RTL, bench and cases stay as they are and still build
and test the base. The RTL and bench changes of the revision are one patch,
``eco/policy.patch``, which ``make eco-src`` applies to a copy of ``rtl/`` and
``tb/`` in ``build/eco/src``. The target fails, and names the patch, if any
hunk does not apply without fuzz. The reference model holds the policy, and
its cases for the revision lie apart from the base's (``tests/policy``).

The top's RTL does not change, and its layout is the base's with the views of
the policy engine. The items that the engine's ECO keeps are given in the
following table, as the revision's sign-off configuration freezes them against
the base's finished engine.

=======================================  ==================================================
Item                                     Kept
=======================================  ==================================================
Macros                                   Same cells in the same places
Block pins, outline, ports               Same shapes, order and outline
Clock tree                               Same cells, places and sinks, the two policy flops
                                         added as sinks of the CONTROL register's gate
M5, V5 and M6 (grid straps, block pins)  Same wires on every net, so the ECO routes below M5
Standard cells                           At most 100 added and at most 300 moved
=======================================  ==================================================

The engine's configuration of the revision also plants four faults in the
policy stage and the policy flops, each of which one of the bench's policy
runs must catch, because the random draw of mutants seldom reaches a change
of this size.
