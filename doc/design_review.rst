..
   ---------------------------------------------------------------------------
   design_review.rst  Review findings of the Menaggio-CLS plan
   ---------------------------------------------------------------------------

======================================
Menaggio-CLS Design Review
======================================

The plan of Menaggio-CLS was reviewed against the requirements before design
work began, by working concrete cases through it and recomputing its budgets.
Findings R1 to R11 come from that review. Findings S1 to S5 come from a second
review of the revised plan. Every fix below is part of the Menaggio-CLS Design
Specification or the Menaggio-CLS Interface Specification, and no requirement
was relaxed. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A 32-bit table write rewrote a whole 128-bit word, because the SRAMs
       have no write mask, and destroyed the neighbouring entries. The kit's
       macro model ORs the write data, so a rewrite that cleared a bit read
       back wrong and gave false parity errors.
     - A write replaces one whole word from WDATA0 to WDATA3, and software
       merges a change by read-back. The project's macro model replaces the
       word. No address is formed from a read made with chip enable low.
     - Bench run ``rewrite``
   * - R2
     - high
     - 1,024 actions of 32 bits with one parity bit each need 33,792 bits,
       more than one 256x128 macro holds (32,768). Storing 31 action bits
       lost bit 31.
     - Full 32-bit actions in the macro, and one parity bit for each 128-bit
       word in 256 flops beside it.
     - Bench runs ``r8`` and ``workload`` (actions with bit 31 set) and
       ``parity``
   * - R3
     - medium
     - The gather ORed the result registers of all engines, which hold their
       last value between keys, so every result after the first was the OR of
       two results.
     - Each engine's result data is ANDed with its valid and lane before the
       OR.
     - Bench run ``workload``, four-state reset simulation
   * - R4
     - low
     - The 256x64 macro was taken as 16.72 x 84 um. It is 16.72 x 42 um, with
       its address pins at mid-height.
     - Sizes corrected, and ``port_pair`` placed in the south half of its
       tier-2 slot.
     - Floorplan check (``scripts/check_floorplan.py``)
   * - R5
     - high
     - A fabric reset during a write, then a command in the first fabric
       cycle after it. The acknowledge was still low, so the new command
       started while the core ran the old one and was never carried out. A
       core reset caused the same loss.
     - Commands are posted. The core returns a core-idle level, a command
       starts only while it is high and gets ERROR otherwise, and a sticky
       flag marks a command cut by a core reset.
     - Bench runs ``fabric_reset_cmd`` and ``core_reset_cmd``
   * - R6
     - high
     - Reset synchronizers and a reset pipeline released the engines 4 or
       more cycles after ``core_rst_n`` rose, with one cycle of metastable
       spread, so the key in the first cycle after release was dropped. The
       AHB slave, released two cycles later, answered a write in the first
       cycle with OKAY and lost it.
     - Both resets are synchronous to their own clock and timed as inputs.
       The core reset is pipelined at a fixed depth N = 3 to the key input
       and every engine, and the fabric reset drives the slave directly.
     - Bench runs ``core_reset`` and ``fabric_reset``
   * - R7
     - medium
     - The fabric had no view of the core reset. A command during a held
       core reset waited for ever, and sampling the raw reset in the fabric
       would be an unlisted crossing.
     - A synchronized core-reset level is a listed crossing beside the
       core-idle level, and commands are posted.
     - Bench run ``core_reset`` (AHB access during a held core reset),
       crossings check of sign-off
   * - R8
     - high
     - A fixed 6/4/2 split of the final index ran out of labels with four
       rules for TCP, UDP, ICMP and GRE (five protocol classes), and with
       sixteen exact destination ports (17 classes in a 4-bit label).
     - The split is a CONTROL field (1 to 7 bits each, 12 in all). The
       protocol label has 3 bits and the misc table 512 entries of up to 4
       bits. The compiler names the table that ran out.
     - Bench run ``r8``, model self-check (``model/check_model.py``)
   * - R9
     - medium
     - With the key registered at edge 0 and the result at edge 18, the
       result is on the port in cycle *t* + 19, not *t* + 18.
     - The latency is 19 cycles, at the limit.
     - Every bench run (latency asserted), locked latency goals
   * - R10
     - medium
     - The line rate of 2,380.95 Mpps fills 95.24% of the key slots and
       leaves 4.76% for table writes, not 5%. At the full rate the trie
       macros are read in every cycle, so free slots are the only write
       cycles.
     - No structural change gives both at this clock and width. The 5% is
       read as the free share at the line rate, and the throughput target
       stays the full line rate.
     - Bench runs ``workload`` and ``fullrate``
   * - R11
     - low
     - The top outline of about 800 x 330 um is 2.4:1, not about 2:1.
     - None. A single row reaches 2:1 only with about 70 um of empty strip,
       and two rows of four engines give about 1.5:1. The floorplan targets
       state 2.4:1 with this reason.
     - Floorplan check (``scripts/check_floorplan.py``)
   * - S1
     - medium
     - A core reset alone could return CONTROL and DEFAULT_ACTION to reset
       values while the tables were kept. Keys after the reset would then
       form a wrong index into intact final tables, whose entries have good
       parity.
     - Neither register, nor the later policy field, is reset. They keep
       their values through a core reset like the tables and must be
       written after power-up.
     - Bench run ``core_reset`` (no reload after the reset)
   * - S2
     - high
     - A table write cut by a core reset can leave the engines with
       different tables, and a read-back from one engine can hide it.
     - A cut write may have reached any subset of the engines. Read-back
       names its engine (COMMAND.engine), and software must repeat the
       write.
     - Bench run ``core_reset_cmd``
   * - S3
     - high
     - A read-merge-write of an action word, whose parity bit is outside the
       word, turns a detected parity error into a valid wrong action in all
       engines.
     - The action read-back returns the stored parity bit and an error flag
       in STATUS. A word read with an error must be rewritten whole from
       software's copy.
     - Bench run ``readback``
   * - S4
     - high
     - The synchronized core-idle level stays high for a few fabric cycles
       after a command starts, so a second command or a STATUS read right
       after it could be lost or see old data.
     - Busy is 1 while the request is high, the synchronized acknowledge is
       high or the synchronized core-idle level is low, and during the data
       phase of a COMMAND write. STATUS and the responses use it, and a WDATA
       write while busy gets ERROR.
     - Bench run ``ahb``
   * - S5
     - medium
     - The top's IR-drop analysis had no stated load for the eight engines
       (212 mW of SRAM alone), so a weak top grid could pass.
     - Each engine counts in the top's analysis with its 26.5 mW of SRAM and
       its standard-cell power from the workload.
     - IR-drop check of the top's sign-off, at the first routed top

The testbench runs, the model self-check and the floorplan check are part of
the project's regular checks and cover their rows from the first landing on
which they pass. The crossings check (R7) and the locked latency goals (R9)
are judged by the sign-off command, and the four-state reset simulation (R3)
is one of the project's sign-off scripts. These wait for the sign-off stage.
The IR-drop check of S5 ran on the routed top in R35 and R36 (1.10% on VDD
and 1.21% on VSS against 2%).

Review of the implementation
============================

The runs R20 to R24 were read against the requirements once both levels had
reached a whole sign-off run. Findings I1 to I11 come from that reading,
finding I12 from a reading of the hand-off's view constraints before the
release run, finding I13 from the sign-off runs of the policy engine, finding I14 from R42's sign-off of the top, and findings P1 to P4 from a review of the first plan for the engine at its
outline goal, made against the requirements before that plan was run. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - Severity
     - Case
     - Fix
     - Covered by
   * - I1
     - high
     - The engine was 24,964 um2 at 39.4% outside the macros against 52%,
       and no floorplan at the outline had been tried.
     - Three floorplans at 22,534 um2 (abutting tiers, 10.81 um channels,
       0.5 um halos) were judged at global routing. The one with the free
       area in the middle of the east side routed without overflow once the
       clock nets lost their non-default rule, and is the engine's
       floorplan (Design Specification, sections 7 and 10.7). Finished,
       it is 22,535 um2 of die with 50.6% outside the macros.
     - Runs R27, R29, R30 and R32
   * - I2
     - high
     - Detailed routing of the engine took 5.7 hours. Its last rounds ran
       on one core in a 10 um window that cells covered to 64.5%.
     - The clock nets carry no non-default rule, and the floorplan check
       holds the worst 10 um window of the placed engine to 75%. The engine
       at its outline went from 18,065 to 19 router violations in 51
       minutes on 8 threads. Six of those left were structural, at the
       seams of the abutting tiers, and the tiers now stand 0.192 um apart.
       The engine then routed in 25 minutes with no violation.
     - Runs R29 and R32, floorplan check
   * - I3
     - high
     - One buffer drove the 129 loads of ``key_lane`` (setup -33.5 ps and
       slew misses at sign-off), because the flow had no fanout or slew
       limit.
     - Both levels' flow SDCs limit fanout, slew (250 ps) and
       capacitance (92 fF) below sign-off's bars, so the flow's repair
       buffers such nets at placement and after the tree. The engine of
       R32 has no slew or capacitance miss at sign-off.
     - Engine runs R31 and R32, top run R26
   * - I4
     - high
     - The engine's clock leaves reached 237.8 ps of slew, its port
       registers spread 69.9 ps, and 69 ungated BUFx24 drew 1.55 of its
       1.92 mW at idle.
     - Buffer list without BUFx24, smaller sink clusters, delay-chain stages
       resized, far leaves split, and port branches and leaves centred on
       the mean arrival. Each SRAM is clocked ahead of the registers that
       launch into it. At sign-off the port registers spread 62.1 ps and
       two clock pins reach 60.6 ps at TT (R36, R39). Clock-tree flavor
       swaps after the closure ECO (``ENGINE_CLOCK_FLAVOR``, on by default
       since commit 7bed150) bring them to 35.9 ps and 58.2 ps, and the
       engine signs off in the release run (R40, R42). Idle power stays at
       24.7% (``idle_power``).
     - Engine runs R31, R32, R34, R39, R40 and R42
   * - I5
     - high
     - The action output path kept 5.2 ps where 100 ps were kept for the
       parity policy.
     - The policy stage stands between the result register and the result
       port, inside the output budget (Design Specification, section 3.5).
     - Policy revision bench and mutants; physical ECO run R28
   * - I6
     - high
     - The top's static drop was 5.7% on VDD and 10.6% on VSS, with VSS
       about 20 mV above VDD everywhere.
     - The bump sites lay beside the VSS strap crossings. They are placed
       over both rails' crossings, and the grid is sized for 2%. The top at
       the engine's outline drops 1.10% on VDD and 1.21% on VSS at sign-off.
     - Runs R25 (analysis on R24's database) and R35
   * - I7
     - high
     - The east gather's clock-gate enable missed setup by 73.3 ps, with
       the gate clocked high in the north tree.
     - One gate for each 10-bit group and lane, placed with its registers.
       At the engine's outline the engines' result valids then missed into
       the lane registers behind up to eight hold buffers of the tree step
       (-75.6 ps, R36); the top's closure ECO (stage ``eco``) swaps those
       paths to SLVT, which leaves -17.4 ps at the west gather's gate
       enable, clocked at 563 ps (R38, R39). Clock-tree flavor swaps that
       make the gates later (``TOP_CLOCK_FLAVOR``, on by default since
       commit 7bed150) meet that enable (R41, R42); the top then misses by
       9.9 ps at the key inputs into the key input's lane registers (R42),
       whose leaf buffers the same step made later. The step now reads the
       port budgets again after each of its steps, and a second logic pass
       follows it (R45: -3.8 ps on R42's top); with the top's clock gates
       beside their registers the top meets setup by 2.0 ps at sign-off,
       the west gather's gate enable the worst endpoint (trial R48).
     - Top bench and mutants, runs R26, R36, R38, R39, R41, R42, R45 and
       R48 (trial)
   * - I8
     - high
     - The top's port registers spread 84.8 ps, and the key registers,
       clocked late, drew hold buffers onto the key inputs.
     - The key input, result output and gather registers hang from roots of
       their own, each balanced to the mean arrival.
     - Run R26
   * - I9
     - medium
     - Top wires in the 0.3 um strips that the engine's abstract leaves
       open shorted engine pins (LVS).
     - The top's floorplan closes M6 over the strips. Pin access still
       reaches every engine pin, and LVS passes on the routed top.
     - Run R35
   * - I10
     - medium
     - 183 pins missed the slew bar at the top and 38 in the engine.
     - As I3.
     - Runs R26 and R31
   * - I11
     - low
     - Engine mutant 8 (tier-2 slice gate enable stuck at 1) survived.
     - An engine bench loads the four slices in other orders.
     - Engine mutant run (30 of 30)
   * - I12
     - medium
     - The top's timing views were written under its flow constraints,
       which drive every input with a BUFx4, and ``write_timing_model``
       counts a clock port's driving cell into every arc (about 25 ps), so
       chip integration would read the top's input hold checks that much
       easier than the top is.
     - The views are written from a copy of the finished constraints
       without the clock ports' drive (``scripts/view_sdc.py``), as the
       engine's flow constraints already leave ``core_clk`` undriven.
     - ``make view-sdc-test``; hand-off of run R36
   * - I13
     - medium
     - The policy ECO's route held every other net as special wires, and
       its router reported 1 violation where the spliced engine had 13
       corner-spacing violations to held wires (R39, R40, R42).
     - A check of each round's spliced route with every net a plain wire,
       blocking the faults' places for the next round
       (``POLICY_ROUTE_CHECK=1``), left one short at pin C of an AO221
       whose other inputs are all frozen nets (R44), which fails LVS. The
       patch now keeps that pin (``flow/cls_engine/policy_avoid_pins.txt``)
       and mends the endpoint at its register's D pin, which the checked
       route, now the default, reached with no new marker (R47); a flavor
       ECO after the patch takes back the 53 ps that the OR there cost on
       the engine's critical path.
     - Runs R43, R44 and R47 (sign-off of the policy engine on R42's base:
       routing, drc and lvs pass)
   * - I14
     - high
     - The top's result output gates stood 243 um from their registers and
       the table sequencer's capture gates up to 138 um from theirs; leaves
       in the north strip took registers 150 um apart; the repair after
       global routing removed a buffer chain on a scan path. Sign-off found
       port skew 88.4 ps, clock-pin slew 161.4 ps at 32 pins and a scan
       input at 498.2 ps (R42).
     - Gates moved to their registers' median after global placement, far
       registers of a leaf on buffers of their own after the tree, no
       buffer removal at global routing (commit a0725a8): port skew
       27.6 ps, clock-pin slew 31.8 ps, no data pin over 320 ps (trial
       R48).
     - Runs R46 and R48 (trial)
   * - I15
     - medium
     - At core-reset entry the sequencer raises its reset level and drops its
       idle level on one edge, and the slave's two synchronizers can resolve
       that edge one fabric cycle apart. For that cycle STATUS read
       ``core_reset`` = 1 with ``busy`` = 0, and a COMMAND or WDATA write got
       OKAY.
     - ``busy`` also holds while the synchronized core-reset level is high.
     - ``make slave-check``. The top's bench cannot open the window, since
       both synchronizers see one sample there: a mutant that drops the
       term would survive it.
   * - I16
     - medium
     - The policy engine's sign-off ran without the engine's load-order
       bench, although the policy revision changes the command unit.
     - The policy configuration runs the same ``[[extra_bench]]`` as the
       base.
     - ``make function-engine-eco`` (30 of 30 and 20 of 20 mutants)
   * - P1
     - high
     - With 1 um halos the finished cells would fill 61% of the rows at the
       outline goal.
     - Halos of 0.5 um.
     - Run R27
   * - P2
     - high
     - The flop tables and the ``addr_pair`` logic would fill 74% of the
       tier-2 free slot, and a 90% partial blockage caps nothing.
     - The blockage was dropped.
     - Run R27
   * - P3
     - medium
     - ``port_pair`` in the south half of the tier-3 slot put about 285
       macro pins beside the stretch of channel that holds the action
       output path.
     - It stayed in tier 2 in R27 and took the north half of the tier-3
       slot in R29 and R30.
     - Runs R27 and R29
   * - P4
     - medium
     - At a die height of 254.61 um the last M6 strap pair lay inside the
       0.3 um strip that the abstract opens over the north pins.
     - An M6 offset of 1.2 um, in the floorplans at the goal.
     - Run R27
