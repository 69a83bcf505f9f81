..
   ---------------------------------------------------------------------------
   interface.rst  Ports, registers and table formats of cls_top
   ---------------------------------------------------------------------------

==========================================
Menaggio-CLS Interface Specification
==========================================

Menaggio-CLS classifies two 128-bit packet keys per cycle of ``core_clk``
(1.25 GHz) and returns one 50-bit result for every key, on the same lane,
exactly 19 cycles after the key. Software loads the rule set through a 32-bit
AHB-Lite slave on ``fabric_clk``. This document states everything that is
seen at the ports of ``cls_top`` and in its registers. Internal structure is
described in the design specification.

1 Ports
=======

The ports of ``cls_top`` are listed in the following table. Every input is
sampled on the rising edge of its clock and every output changes only after
that edge.

========================  =====  =====  ==========  ==============================================
Port                      Dir    Width  Clock       Function
========================  =====  =====  ==========  ==============================================
``core_clk``              in     1      --          Lookup clock, 800 ps
``core_rst_n``            in     1      core        Core reset, low active, synchronous
``key0_valid``            in     1      core        Lane 0 key present
``key0_data``             in     128    core        Lane 0 key
``key1_valid``            in     1      core        Lane 1 key present
``key1_data``             in     128    core        Lane 1 key
``result0_valid``         out    1      core        Lane 0 result present
``result0_data``          out    50     core        Lane 0 result
``result1_valid``         out    1      core        Lane 1 result present
``result1_data``          out    50     core        Lane 1 result
``fabric_clk``            in     1      --          AHB-Lite clock, 2.5 ns, asynchronous to core
``fabric_rst_n``          in     1      fabric      Fabric reset, low active, synchronous
``ahb_hsel``              in     1      fabric      Slave select
``ahb_haddr``             in     16     fabric      Byte address
``ahb_htrans``            in     2      fabric      Transfer type
``ahb_hwrite``            in     1      fabric      Write transfer
``ahb_hsize``             in     3      fabric      Transfer size
``ahb_hwdata``            in     32     fabric      Write data
``ahb_hready``            in     1      fabric      Previous transfer complete
``ahb_hreadyout``         out    1      fabric      Slave ready
``ahb_hresp``             out    1      fabric      Response, 1 = ERROR
``ahb_hrdata``            out    32     fabric      Read data
``scan_en``               in     1      --          Scan shift enable, 0 in functional mode
``scan_in``               in     34     --          Scan chain inputs
``scan_out``              out    34     --          Scan chain outputs
========================  =====  =====  ==========  ==============================================

Both resets come from the chip's reset controller. They are asserted and
released synchronously to their own clock. ``scan_en`` must be held at 0 in
functional operation.

2 Keys and Results
==================

2.1 Key format
--------------

The key fields are packed as shown in the following table.

==========  =====================================
Bits        Field
==========  =====================================
[127:96]    Source address (SA)
[95:64]     Destination address (DA)
[63:48]     Source port (SP)
[47:32]     Destination port (DP)
[31:24]     Protocol
[23:18]     DSCP
[17:12]     TCP flags, URG in bit 17 to FIN in bit 12
[11:6]      Ingress port
[5:0]       Tag, returned with the result
==========  =====================================

2.2 Result format
-----------------

The result fields are packed as shown in the following table.

==========  =================  ====================================================
Bits        Field              Meaning
==========  =================  ====================================================
[49:44]     ``tag``            Tag of the key
[43]        ``hit``            A rule matched
[42:33]     ``rule``           Index of the highest-priority matching rule, 0 on a miss
[32:1]      ``action``         Action of that rule, or the default action
[0]         ``parity_error``   A table entry read for this key had a parity error
==========  =================  ====================================================

The action opcode is ``action[31:30]``: 0 is permit, 1 is deny and 2 is trap.
Code 3 and the other 30 bits are not interpreted by the classifier and are
returned as stored.

The outcome of a lookup is one of three cases.

=====================  =====  ==========  ==================  ================
Case                   hit    rule        action              parity_error
=====================  =====  ==========  ==================  ================
Match                  1      rule index  action table        0
Miss                   0      0           DEFAULT_ACTION      0
Parity error           0      0           DEFAULT_ACTION,     1
                                          opcode by policy
=====================  =====  ==========  ==================  ================

A parity error takes precedence over a match or a miss. In the base revision
the policy is fail-open: a key that meets an error returns the default action
and the error bit. The policy revision can instead set the opcode of that
action to deny or trap, as the parity policy of CONTROL selects (section 4.5).

2.3 Timing
----------

A key on lane *j* in cycle *t* (``key``\ *j*\ ``_valid`` = 1) gives its result
on lane *j* in cycle *t* + 19 (``result``\ *j*\ ``_valid`` = 1). Each lane
produces exactly one result for each key, so results come in key order. Both
lanes accept a key in every cycle, in any combination, and the block applies
no back-pressure. When both lanes carry a key, lane 0 holds the earlier one.

``result``\ *j*\ ``_data`` is undefined in a cycle with
``result``\ *j*\ ``_valid`` = 0.

Keys are dealt to the eight engines round-robin by count. The *n*-th key
accepted since the core reset, counting lane 0 before lane 1 within a cycle
and starting at 0, is looked up by engine *n* mod 8. Each engine holds its
own copy of every table and register, and a read-back names the engine that
answers it.

3 Classification
================

A rule set holds up to 1,024 rules, numbered 0 (highest priority) to 1,023.
Each rule gives a prefix of the source and destination address, a range of
the source and destination port, and a value or wildcard for the protocol,
DSCP, TCP flags and ingress port. A key matches a rule when every field
matches. The result is the rule with the lowest number among the rules that
the key matches.

The rule set is compiled by software into the tables of section 5. The
classifier returns exactly what those tables give, so a key's result is
defined by the table contents and the steps below.

1. The source and destination addresses are looked up in their tries (8
   levels of 4 bits each) and give the labels *SA* and *DA* (``A`` = 6 bits
   each).
2. The source and destination ports are looked up in their tries (4 levels)
   and give the labels *SP* (5 bits) and *DP* (6 bits).
3. The protocol, DSCP, flags and ingress port are looked up in the flop
   tables and give the labels *PR* (3 bits), *DS*, *FL* and *IP* (2 bits
   each). The misc crossproduct table maps {*PR*, *DS*, *FL*, *IP*} to the
   label *MI* (4 bits).
4. The address-pair table maps {*SA*, *DA*} to *AP* (7 bits), and the
   port-pair table maps {*SP*, *DP*} to *PP* (7 bits).
5. The final index is formed from *AP*, *PP* and *MI* with the widths ``a``,
   ``p`` and ``m`` of the CONTROL register::

       index = ((AP & (2^a - 1)) << (p + m)
              | (PP & (2^p - 1)) << m
              | (MI & (2^m - 1))) & 0xFFF

   Bit 11 of the index selects the final table bank (final0 or final1) and
   bits [10:0] select the entry in that bank.
6. If the final entry's match bit is 1, the result is a match with the
   entry's rule index, and the action is read from the action table.
   Otherwise it is a miss.

Each trie walk starts at the root node (word 0 of the level-0 memory) and
uses one nibble of the field per level, most significant nibble first. An
entry whose leaf bit is 1 ends the walk and its payload is the label. An
entry whose leaf bit is 0 gives the node of the next level in its payload.
The entry of the last level (level 7 of an address, level 3 of a port) ends
the walk whatever its leaf bit.

A parity error is reported when any entry that the key reads has odd parity:
every trie entry on the walk, the address-pair entry, the port-pair entry,
the final entry, and on a match the action word with its parity bit. Entries
that the key does not read are not checked. The flop tables carry no parity.

4 Registers
===========

4.1 Register map
----------------

The AHB-Lite slave decodes the registers listed in the following table. The
offset is ``ahb_haddr[15:0]``.

=======  ===========  ======  ==========================================
Offset   Name         Access  Function
=======  ===========  ======  ==========================================
0x00     STATUS       R/W1C   Command status
0x04     COMMAND      R/W     Table or register command
0x10     WDATA0       R/W     Write data bits [31:0]
0x14     WDATA1       R/W     Write data bits [63:32]
0x18     WDATA2       R/W     Write data bits [95:64]
0x1C     WDATA3       R/W     Write data bits [127:96]
0x20     RDATA0       R       Read data bits [31:0]
0x24     RDATA1       R       Read data bits [63:32]
0x28     RDATA2       R       Read data bits [95:64]
0x2C     RDATA3       R       Read data bits [127:96]
=======  ===========  ======  ==========================================

COMMAND, WDATA and RDATA are not reset and are undefined after power-up.
A read returns the effect of every earlier write, the one in the transfer just
before it included.

4.2 STATUS
----------

======  =====================  ======  =====================================================
Bit     Field                  Access  Function
======  =====================  ======  =====================================================
0       ``busy``               R       A command is outstanding, or the core is busy or in reset
1       ``core_reset``         R       The core is in reset, or has just left it
2       ``cut``                R/W1C   A command was cut by a core reset (sticky)
3       ``read_parity_error``  R       The last action word read back disagreed with its parity bit
4       ``read_parity``        R       The stored parity bit of the last action word read back
31:5    --                     R       Zero
======  =====================  ======  =====================================================

``busy`` is 1 while the command request is high, while the synchronized
acknowledge is high, while the synchronized core-idle level is low, or while
the synchronized core-reset level is high, so it is 1 whenever ``core_reset``
is 1. It is 1 in the transfer that follows an accepted COMMAND write. Bits 3
and 4 are written by every completed read command. They are 0 after a register
read and after a read of any table other than the action table.

4.3 COMMAND
-----------

======  ============  =============================================================================
Bits    Field         Function
======  ============  =============================================================================
31:30   ``op``        0 table write, 1 table read, 2 register write, 3 register read
26:24   ``engine``    Engine that answers a read (0 to 7); ignored by writes
20      ``parity``    Parity bit stored with an action word; ignored otherwise
19:16   ``table``     Table number (section 5.1); ignored by register commands
7:0     ``index``     Word index in the table, or register number (bit 0 decoded, bits 7:1 ignored)
======  ============  =============================================================================

The other bits are reserved. They must be written as 0 and read as 0. A read
of COMMAND returns the last command accepted.

4.4 Engine registers
--------------------

Every engine holds two registers, written and read by register commands. A
register write is applied to all eight engines.

======  ==================  ========  =====================================================
Number  Name                Bits      Function
======  ==================  ========  =====================================================
0       CONTROL             2:0       ``a``, width of the AP label in the final index
                            6:4       ``p``, width of the PP label in the final index
                            10:8      ``m``, width of the MI label in the final index
                            13:12     ``policy``, parity policy (section 4.5); reserved
                                      and read as 0 in the base revision
1       DEFAULT_ACTION      31:0      Action returned on a miss or a parity error
======  ==================  ========  =====================================================

The other CONTROL bits are reserved and read as 0. A rule set is compiled for
one split, with each width from 1 to 7 and ``a + p + m = 12``. The index of
section 3 is formed for any value.

CONTROL and DEFAULT_ACTION are not reset. They are undefined after power-up,
keep their values through a core reset, as the tables do, and must be written
before the first key. The policy field is part of CONTROL and is kept through
a core reset with the rest of it.

4.5 Parity policy
-----------------

The policy revision decodes CONTROL[13:12] as the parity policy, which decides
the action of a key that meets a parity error. The codes are given in the
following table.

======  ============  ==============================================================
Code    Policy        Action of a key with a parity error
======  ============  ==============================================================
0       fail-open     DEFAULT_ACTION as stored, as in the base revision
1       deny          DEFAULT_ACTION with opcode 1 (deny)
2       trap          DEFAULT_ACTION with opcode 2 (trap)
3       deny          As code 1
======  ============  ==============================================================

The result fields of a key with a parity error, and the value that a read of
CONTROL returns in bits 13:12, are given for each code in the following
table.

=====  ======  ===  ====  ==================  ===================  ============  ============
Code   tag     hit  rule  action[31:30]       action[29:0]         parity_error  Read [13:12]
=====  ======  ===  ====  ==================  ===================  ============  ============
0      Key's   0    0     DEFAULT_ACTION      DEFAULT_ACTION       1             0
                          [31:30]             [29:0]
1      Key's   0    0     1                   DEFAULT_ACTION       1             1
                                              [29:0]
2      Key's   0    0     2                   DEFAULT_ACTION       1             2
                                              [29:0]
3      Key's   0    0     1                   DEFAULT_ACTION       1             3
                                              [29:0]
=====  ======  ===  ====  ==================  ===================  ============  ============

A key without a parity error returns the same result under every code, a miss
included. The low 30 bits of the action come from DEFAULT_ACTION under every
code, so that DEFAULT_ACTION can carry a counter or a trap queue for the keys
with an error.

Code 3 acts as deny. A code that software did not mean to write must not
leave the filter open, and deny is the closed outcome that needs no trap
destination. The code reads back as written, like the other CONTROL fields,
so that software can check a write by comparing the read-back with the value
it wrote. Software should write 1 for deny.

A CONTROL write replaces the whole register, so software writes the split in
force together with the new policy. The write changes the policy in all eight
engines on the same ``core_clk`` edge. A key in cycle *t* takes the policy in
force in cycle *t* + 17, when its result leaves its engine, two cycles before
the result is on the port, whatever the policy was when the key arrived. The
results on both lanes therefore change from the old policy to the new one at
a single point. Every result before it carries the old policy and every
result after it the new one, and every result after STATUS shows ``busy`` = 0
for the write carries the new one. The split is rewritten with the same
values, so the lookups in flight are not disturbed.

5 Tables
========

5.1 Table numbers
-----------------

Every table is written and read in 128-bit words. The tables are listed in
the following table.

======  ============  =======  =======  =============================================
Table   Name          Words    Index    Contents
======  ============  =======  =======  =============================================
0       sa_hi         256      [7:0]    Source address trie, levels 0 to 3
1       sa_lo         256      [7:0]    Source address trie, levels 4 to 7
2       da_hi         256      [7:0]    Destination address trie, levels 0 to 3
3       da_lo         256      [7:0]    Destination address trie, levels 4 to 7
4       sp_trie       256      [7:0]    Source port trie, levels 0 to 3
5       dp_trie       256      [7:0]    Destination port trie, levels 0 to 3
6       addr_pair     256      [7:0]    {SA, DA} to AP
7       port_pair     256      [7:0]    {SP, DP} to PP, 64-bit words
8       final0        256      [7:0]    Final index 0x000 to 0x7FF to rule
9       final1        256      [7:0]    Final index 0x800 to 0xFFF to rule
10      action        256      [7:0]    Rule to action
11      protocol      8        [2:0]    Protocol to PR
12      dscp          2        [0]      DSCP to DS
13      flags         2        [0]      TCP flags to FL
14      port          2        [0]      Ingress port to IP
15      misc          16       [3:0]    {PR, DS, FL, IP} to MI
======  ============  =======  =======  =============================================

Index bits above those listed are ignored. Tables 0 to 10 are SRAMs and
tables 11 to 15 are flip-flop tables. No table is reset.

5.2 Trie nodes (tables 0 to 5)
------------------------------

A trie word is one node of 16 entries. Entry *i*, selected by the nibble
value *i*, occupies bits [8\ *i* + 7 : 8\ *i*] of the word and holds the
fields listed in the following table.

======  ============  ==================================================
Bit     Field         Function
======  ============  ==================================================
7       ``parity``    Even parity: the eight bits XOR to 0
6       ``leaf``      1 ends the walk
5:0     ``payload``   Label (leaf) or child node number (not leaf)
======  ============  ==================================================

The word index is {level[1:0], node[5:0]}, so each level holds up to 64
nodes. Levels 0 to 3 of an address are in the ``_hi`` table and levels 4 to 7
are in the ``_lo`` table at level 0 to 3 of its index. The nibble of level
*n* is address bits [31 - 4\ *n* : 28 - 4\ *n*] and port bits
[15 - 4\ *n* : 12 - 4\ *n*]. A leaf's label is ``payload[5:0]`` for SA, DA
and DP, and ``payload[4:0]`` for SP.

5.3 Pair tables (tables 6 and 7)
--------------------------------

A pair entry is 8 bits, ``{parity, label[6:0]}``, with even parity.

The address-pair index is {SA, DA}, 12 bits. Its word index is bits [11:4]
and its entry, bits [3:0], occupies word bits [8\ *e* + 7 : 8\ *e*].

The port-pair index is {SP, DP}, 11 bits. Its word index is bits [10:3]
and its entry, bits [2:0], occupies word bits [8\ *e* + 7 : 8\ *e*] of the
64-bit word. Bits [127:64] of a port-pair write are ignored and read as 0.

5.4 Final tables (tables 8 and 9)
---------------------------------

A final entry is 16 bits. The word index is final index bits [10:3] and the
entry, bits [2:0], occupies word bits [16\ *e* + 15 : 16\ *e*].

======  ============  ==================================================
Bit     Field         Function
======  ============  ==================================================
15      ``parity``    Even parity: the sixteen bits XOR to 0
14      ``match``     1 for a match
13:10   --            Must be 0
9:0     ``rule``      Rule index
======  ============  ==================================================

5.5 Action table (table 10)
---------------------------

Rule *r* has its 32-bit action in word *r*\ [9:2] at bits
[32\ *k* + 31 : 32\ *k*], where *k* = *r*\ [1:0]. The word's parity bit is
not in the word. It is stored beside it from the ``parity`` field of the
command that writes the word, and must make the 129 bits XOR to 0.

A read of an action word returns the word in RDATA and sets
``read_parity`` to the stored bit and ``read_parity_error`` to 1 if the 129
bits XOR to 1.

5.6 Flop tables (tables 11 to 15)
---------------------------------

A flop table entry is a 4-bit field, and a word holds 32 entries. Entry *e*
is in word *e* / 32 at bits [4(*e* mod 32) + 3 : 4(*e* mod 32)]. The label
is the low bits of the field, 3 bits for PR, 2 for DS, FL and IP, and 4 for
MI. The other field bits are not stored and read as 0.

The protocol table is indexed by the protocol byte, the DSCP table by the
DSCP, the flags table by the six flag bits and the port table by the ingress
port. The misc table is indexed by {PR[2:0], DS[1:0], FL[1:0], IP[1:0]}.

6 Table Commands
================

6.1 Normal operation
--------------------

Software runs one command at a time, as follows.

1. For a write, write WDATA0 to WDATA3 (the word) and then COMMAND. For a
   read, write COMMAND.
2. Poll STATUS until ``busy`` is 0.
3. For a read, read RDATA0 to RDATA3, and for the action table the STATUS
   parity bits.
4. Check that ``cut`` is 0.

A table write replaces the whole word in all eight engines. A register write
replaces the register in all eight engines. A table read or register read
copies the word or register of the engine given by ``engine`` into RDATA.
RDATA bits that the table does not hold read as 0. A register read returns
the register in RDATA0 and zero in RDATA1 to RDATA3.

The SRAMs have no write mask, so software changes one entry by reading the
word, replacing the entry and writing the whole word back. An action word
whose read-back shows ``read_parity_error`` = 1 must not be merged. It must
be rewritten whole from software's own copy of the rule set, because a merge
would store the corrupted entry with good parity.

Commands are posted, so no AHB transfer waits on lookup traffic. A write to
COMMAND or to WDATA0 to WDATA3 while ``busy`` is 1 gets an ERROR response and
has no effect.

6.2 Commands and lookups
------------------------

A lookup always wins access to an SRAM. Each key reads each SRAM at fixed
cycles, and a table write or read waits, in each engine, for a cycle in
which that engine's copy of the memory is not reserved for a lookup. At the
full line rate of 2,380.95 Mlookups/s, free cycles occur regularly in every
engine. While keys arrive on both lanes in every cycle, a command to a trie
memory waits without loss until the traffic leaves a free cycle.

A key sees either the old or the new word of each memory, never a mixture
within one word. The words of different memories, and different words of one
memory, are not updated together, so a key may see an old word in one place
and a new one in another. The same holds for flop table words and for the
engine registers. A rule set is therefore changed in an order that keeps
every intermediate state valid, or with no keys in flight.

6.3 Command response
--------------------

The AHB-Lite responses are given in the following table.

=============================================================  ==========
Transfer                                                       Response
=============================================================  ==========
Read of a mapped register                                      OKAY
Write to COMMAND or WDATA0 to WDATA3 with ``busy`` = 0         OKAY
Write to COMMAND or WDATA0 to WDATA3 with ``busy`` = 1         ERROR
Write to STATUS                                                OKAY
Write to RDATA0 to RDATA3                                      ERROR
Any transfer to an unmapped offset                             ERROR
Any transfer with ``ahb_hsize`` not 2 or ``ahb_haddr[1:0]``
not 0                                                          ERROR
=============================================================  ==========

OKAY transfers have no wait state. An ERROR response takes two cycles, the
first with ``ahb_hreadyout`` = 0, as the AHB-Lite protocol requires. A
transfer that gets ERROR changes nothing. IDLE and BUSY transfers get OKAY
and change nothing. Read data of a write or of an ERROR is 0.

7 Resets
========

7.1 Core reset
--------------

``core_rst_n`` is registered at the port and pipelined to the key input
stage and to all eight engines, so the whole core domain enters and leaves
reset on one edge, N = 3 cycles after the port. Cycle numbers below count the
first cycle in which ``core_rst_n`` is 0 as cycle *A*, and the first cycle in
which it is 1 again as cycle *R*.

* A key in cycle *t* gives its result if *t* + 19 <= *A* + 3, so the last
  result comes in cycle *A* + 3. Every later key up to cycle *R* + 2 is
  discarded and gives no result.
* ``result0_valid`` and ``result1_valid`` are 0 from cycle *A* + 4 until the
  first result of a key accepted after release.
* A key in cycle *R* + 3 or later is accepted. Its result comes 19 cycles
  later.
* The tables, CONTROL with its policy field and DEFAULT_ACTION keep their
  contents.
* STATUS shows ``busy`` = 1 and ``core_reset`` = 1 from a few fabric cycles
  after *A* until at most 21 core cycles plus three fabric cycles after *R*.

A core reset alone clears every pipeline and the table sequencer, and leaves
the AHB slave running. A command that is outstanding when the core reset
arrives is cut. A cut table write may have reached any subset of the eight
engines, from none to all, and stays in that state. A cut register write has
reached all eight engines or none. Software sees ``cut`` = 1
once ``busy`` is 0. It must then repeat the write before relying on the
word, because a read-back shows only one engine. RDATA is not updated by a
cut read.

Note that ``cut`` is set whenever a command is outstanding while the core
is seen in reset, so it can also be set for a command that had completed.

7.2 Fabric reset
----------------

``fabric_rst_n`` drives the AHB slave directly. A transfer whose address
phase is in a cycle with ``fabric_rst_n`` = 0 is ignored and gets OKAY with
read data 0. The slave answers a transfer whose address phase is in the first
cycle with ``fabric_rst_n`` = 1. A WDATA or COMMAND write whose data phase
ends on the first edge that samples ``fabric_rst_n`` = 0 is stored in the
register, and its command is carried out in no engine, because the request is
cleared on that edge.

A fabric reset alone clears the command request, ``cut``, ``read_parity``
and ``read_parity_error``, and leaves
lookups running. COMMAND, WDATA and RDATA keep their contents. The
synchronized status levels are reset to busy and core reset, so ``busy`` and
``core_reset`` read 1 for the first two or three fabric cycles after release
and a COMMAND or WDATA write there gets ERROR.

A command that the core had already taken completes in all eight engines,
and one that it had not taken is not carried out. RDATA holds the old word
or, if the acknowledge reached the slave before the reset, the read's word,
and does not change after the release. The next command is accepted once
``busy`` is 0.

8 Test
======

``scan_en`` = 1 selects scan shift on both clocks, at most 100 MHz. The 34
chains are listed in the following table. The data of every table and
register is lost by a shift.

==========  ===========================================
Chain       Flip-flops
==========  ===========================================
0 to 31     Engine *e*, chain *c*, at chain 4\ *e* + *c*
32          Top level, core_clk domain
33          Top level, fabric_clk domain
==========  ===========================================
