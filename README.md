# Menaggio-CLS

Menaggio-CLS is the ingress ACL packet classifier of one 1.6 Tb/s switch
pipeline, built for the ASAP7 PDK at 1.25 GHz. It takes two 128-bit keys
(IPv4 five-tuple, DSCP, TCP flags, ingress port and tag) in every cycle and
returns, 19 cycles later on the same lane, the highest-priority matching rule
of up to 1,024 and its 32-bit action. The top level `cls_top` deals the keys
round-robin to eight copies of the hardened engine `cls_engine` (eleven SRAMs
each, 88 in all), gathers their results and holds an AHB-Lite slave through
which software writes and reads back the tables.

<img src="runs/cls_top_r51.png" width="480" alt="Finished cls_top of R51 at 823.7 x 316.8 um, covered by its M8 and M9 supply straps">

The picture shows the finished top of R51 (flow variant `closure`, the
flow's final image, scaled with ImageMagick's `convert`): the
eight engines in one row between the north and south strips, under the M8
and M9 straps of the top's grid that run to the die's edge. The finished
engine is in `runs/cls_engine_outline_route.png` (R32, whose placement and
routing R36 to R49 built again; the later engines differ only in the
flavors of cells).

## Targets

The targets of the specification are compared with the measured results in
the following table. The engine's figures come from the release run R49
(`runs/R49_release.rst`): every level rebuilt from an empty `build/` at
commit 7a82b84 with the Makefile's targets, the recorded `signoff` runs and
`--release` runs of all four levels, `make handoff` and the own checks. The
top's timing, clock, slew and drop figures and the boundary skew come from
R51 (`runs/R51_top_closure_route.rst`), the top after its timing ECO routed
anew (flow variant `closure`): its recorded `signoff` run on the engine's
corrected views (R50, `runs/R50_view_ocv.rst`) and flat timing. Its cell
counts, shares and idle power are R49's, of the layout before that ECO.
Figures that cross an SRAM rest on the kit's typical-only SRAM view with a
10% derate and are estimates.

| Target | Specification | Measured (release 1.1, base revision) | Run |
|---|---|---|---|
| Key to result latency | 19 cycles, fixed | 19 at both levels (`signoff` bench) | R49 |
| Throughput | 2,380.95 Mlookups/s (64-byte frames at 1.6 Tb/s) | 2,380.95 Mlookups/s, table writes in the free slots | R49 |
| Core clock, engine | 800 ps at SS, 0.63 V, 100 C | `signoff`: setup +1.5 ps at SS, hold +0.9 ps at SS, +3.7 ps at TT, +1.9 ps at FF; met | R49 |
| Core clock, top and engine boundary | 800 ps at SS, 0.63 V, 100 C | Flat timing of both netlists (`make flat-timing`, the design's timing), base revision: setup -21.4 ps at SS (20 endpoints, key lanes into `u_engine7`'s key registers), met at TT and FF; hold met at SS (+0.9 ps) and TT (+3.7 ps), -0.2 ps at FF in both modes (1 endpoint, `scan_in[32]` into a table-sequencer register); every boundary path meets hold. `signoff` on the top with the engine's corrected views: setup -23.0 ps at SS (23 endpoints), hold +4.8 ps at FF, and 16 engine input edges slower than the views' limits at SS. Missed | R51 |
| Engine cells | 20,000 estimated | 17,862 synthesized, 23,817 placed, 3,843 um2 of cells | R49 |
| Top cells | 12,000 estimated | 14,916 finished (205,452 with the engines, `make cell-share`) | R49 |
| Engine utilization | 52% outside macros at RTL freeze | 50.6% finished (`make floorplan-final`) | R49 |
| SLVT share | at most 32% of cells | engine 3.7%, top 6.7%, design 3.9% | R49 |
| Gated flops | at least 90% | engine 99.3%, top 94.8%, design 99.1% | R49 |
| Skew at port registers | within 40 ps of the mean at every corner | engine 35.9 ps at SS, 31.4 ps at TT, 28.9 ps at FF (R49); top 19.9 ps, 17.9 ps and 18.6 ps (R51); met | R49, R51 |
| Clock-pin slew | at most 60 ps at TT | engine 58.2 ps (R49), top 30.8 ps (R51); met | R49, R51 |
| Data slew | at most 320 ps | engine 303.8 ps (R49); top: no pin over 320 ps, but 16 engine input pins at SS over the corrected views' own limits, the worst 244.8 ps against 152 ps (R51); met for the target | R49, R51 |
| Static IR drop | top 2%, engine 1% | engine 0.79% (VDD) and 0.70% (VSS) (R49); top 1.10% (VDD) and 1.17% (VSS) at the bump sites (R51); met | R49, R51 |
| Idle power | at most 15% of full load, standard cells | engine 24.7%, top 15.5%, design 21.1% (`scripts/idle_power.py`); missed | R49 |
| Boundary skew | 30 ps between registers across the boundary | the top's boundary registers spread 68.3 ps from their mean at SS, 53.9 ps at TT and 47.1 ps at FF, single pairs up to 82.8 ps apart (`scripts/clock_skew.py`); missed | R51 |
| Action output path reserve | 100 ps of setup slack at placement, for the parity policy | not needed: the policy revision puts its logic after the result register | R08, R23 |
| Engine die area | at most 22,540 um2 (outline goal) | 22,535 um2, met | R49 |
| Top die area | at most 261,600 um2 (outline goal) | 260,926 um2, met | R49 |
| Engine channels | at most 12 um between engines | 10.42 um between engines, 10.81 um between facing SRAMs | R33, R36 |
| DRC, LVS | clean | both engine revisions pass (R49); base top passes (R51: 0 DRC violations in 532 windows, 0 shorts, 0 opens) | R49, R51 |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20; engine 30 of 30 and 20 of 20 | R49 |
| Coverage | 90% of lines and branches | top 99.8% of lines and 99.3% of branches; engine 99.6% and 98.5% | R49 |

## Status

**The design is not signed off.** By the requirements it is signed off when
one sign-off run gives SIGNOFF PASS at every level and the project's own
scripts pass. Neither top revision passes its sign-off, and flat timing,
boundary skew and idle power fail:

* **Flat timing is the design's timing.** The top's sign-off times the
  engines by their Liberty views, and the views as `write_timing_model`
  writes them were easy on every engine input: they leave the constraints'
  derates out of their checks (29 ps at the worst key lane), assume a BUFx4's
  19 ps edge at inputs that the routed top drives with edges of up to 308 ps,
  and an ideal clock edge where the top brings 59 to 160 ps (run record R50,
  section 1). The engine's views are therefore timed again with the derates
  and at the edges of the routed top (`make engine-view-ocv`,
  `flow/scripts/engine_view_ocv.tcl`), and the top's closure, sign-off and
  hand-off read these corrected views.
* The top's timing ECO (`flow/scripts/top_timing_eco.tcl`, flow variant
  `closure`) sizes up cells on the key lanes, buffers four engine scan inputs
  and routes the whole top anew from its guides (R51). Flat timing of the
  result: setup -21.4 ps at SS over 20 endpoints (R49's layout: -43.4 ps;
  release 1.0: -26.0 ps), met at TT and FF; hold met at every boundary path
  and at SS and TT, and missed by 0.2 ps at FF in both modes on one path of
  the top's own scan chain (`scan_in[32]`), which sign-off reads at no less
  than +4.8 ps (the port budgets' reference, R50 section 1).
* The new route gave some long key-lane wires more capacitance than the
  routed base that the ECO was sized on (`net13511`: 17.1 to 29.5 fF at the
  same length and layers), so the top's `signoff` on the corrected views
  reads setup -23.0 ps at SS where the ECO had reached -1.7 ps, and 16 engine
  input edges at SS are slower than the views were timed at (the worst
  244.8 ps against 152 ps at `u_engine6/key_lane1[3]`): **FAIL** in slack
  and electrical. The policy top, built on it, reads -17.3 ps and the same
  edges (R51).
* Both engine revisions are signed off (R49: SIGNOFF PASS recorded and with
  `--release`); their layouts and RTL are unchanged.
* No ECO script became obsolete with the new top. The timing ECO's earlier
  route, which routed only the changed nets and their neighbours' and did
  not converge (R50), is the form of `flow/scripts/top_timing_eco.tcl` at
  commit eeb77ce.

The sign-off state of each level at this commit is given in the following
table.

| Revision | Level | Last `signoff` run | State |
|---|---|---|---|
| base | `cls_engine` | R49 `--record` and `--release`: **PASS**, setup +1.5 ps at SS, hold +0.9 ps at SS, +3.7 ps at TT, +1.9 ps at FF | signed off |
| policy | `cls_engine` | R49 `--record` and `--release`: **PASS**, 19 cells added, 5 resized, none moved | signed off |
| base | `cls_top` | R51 `--record` on the corrected views: **FAIL**, setup -23.0 ps at SS, 16 engine input edges over the views' limits | not signed off |
| policy | `cls_top` | R51 `--record` on the policy engine's corrected views: **FAIL**, setup -17.3 ps at SS, 15 engine input edges over the views' limits | not signed off |

The project's own checks of R49 pass for scan shift through every chain of
both engine revisions and the top (34 chains), the four-state reset, the
floorplan rules of both levels with the engine's utilization, the SLVT and
gated-flop shares, and the policy ECO's changes; they ran on R49's layouts.
Flat timing (R51: setup -21.4 ps, hold -0.2 ps), boundary skew (R51) and
idle power (R49) fail. Each miss stands in `signoff/pending` with its figure
and cause.

### Clock-tree flavor step

Both levels end their closure ECO with flavor swaps on the clock tree
(`flow/scripts/clock_flavor.tcl`, `ENGINE_CLOCK_FLAVOR` and
`TOP_CLOCK_FLAVOR`, 1 by default since commit 7bed150): flavor swaps of
clock buffers and clock gates for slew, port-register balance and useful
skew, each kept only if no timing figure gets worse, and no wire moves. In
R49 the engine took 38 swaps, as in R40 and R42; the top took none, since
its port registers already lay within 23.5 ps of their mean after its
closure ECO. Set a flag to 0 to build without the step.

Routed hold buffers at the end of the engine's closure ECO (R37,
`ENGINE_HOLD_BUFFERS=1`, off by default) cannot be combined with the
clock-tree flavor step, which reads the routed parasitics that they change.

## RTL freeze

The RTL is frozen at commit cfb2311. The sign-off runs of both levels (R21 to
R23 for the engine, R22 and R24 for the top) call for no further RTL change: their
misses lie in buffering, the clock trees and the power grid, and are listed
in `signoff/pending`. The action output path keeps +5.2 ps at the slow corner
(R23) where the plan kept 100 ps for the parity policy. The policy revision
puts that logic after the result register instead, so the reserve is no
longer needed. From here on an RTL
change needs a reason from a report, a review or a failing test. The one
change since is the slave's `busy`, which also holds while the synchronized
core-reset level is high (commit 2a71fbc, Design Review finding I15,
`make slave-check`). It is top logic: the engine's RTL is that of the
freeze, and R49 laid out both tops anew from their RTL with the committed
flow. No ECO script or patch became obsolete with it: the top's closure ECO
and flavor ECOs select cells by timing, not by name, and the policy patch
changes only the engine.

The outlines at freeze are those that the engine's SRAM stack sets. The
following table gives them with the outline that 52% utilization outside the
macros would give at the finished engine's cell area of 3,949 um2 (R23).

| Outline | Width (um) | Height (um) | Die area (um2) | Run |
|---|---|---|---|---|
| Engine die, at freeze | 91.908 | 271.62 | 24,964 | R23 |
| Engine die at 52%, at the stack's width | 91.908 | 245.24 | 22,540 | from R23 |
| Engine die at 52%, at the stack's height | 82.91 | 271.62 | 22,520 | from R23 |
| Engine die at 52%, tiers abutting | 88.506 | 254.61 | 22,534 | R29 |
| Top die, at freeze | 850.924 | 333.780 | 284,021 | R22, R24 |
| Top die on the engine at 52%, at the stack's width | 850.924 | 307.40 | 261,574 | from R23 |

52% would need 22,342 um2 of engine core for 14,747 um2 of SRAMs and the
cells. With register bands between the tiers neither outline above leaves
room. With the tiers abutting and the pipeline registers in the channels,
the core is 88.506 x 252.45 um and the die 88.506 x 254.61 um (22,534 um2),
with 10.81 um channels, which the committed flow now builds (R29, Design
Specification, sections 7 and 10.7).

## Parity policy revision

A second revision makes keys that meet a table parity error fail closed. A
2-bit policy field in CONTROL[13:12] selects fail-open (the base's behaviour),
deny or trap, and code 3 acts as deny (Interface Specification, section 4.5).
The logic lies between the engine's result register and its result port, off
the action output path, and replaces only the opcode of a result with a parity
error (Design Specification, sections 3.6 and 11). The top does not change. The
revision is to be built as a functional ECO on the finished engine, as flow
variant `policy` (`make engine-policy`). In the release run R49 it added 19
cells to the routed base, 2 of them flops, resized 5 and moved none; pins,
grid, clock tree and the wires on M5 to M6 stay as they were (frozen check),
equivalence passes, and it meets setup (+1.5 ps), hold (+0.9 ps) and the
clock targets with the base; routing, DRC and LVS pass. Each round's spliced
route is checked with every net a plain wire and the faults' places are
blocked for the next round (`POLICY_ROUTE_CHECK=1`, the default since
commit 05cf4fe; R42's unchecked route kept 13 corner-spacing violations),
the patch keeps the one pin that no route could reach among frozen wires
(`flow/cls_engine/policy_avoid_pins.txt`) and mends that endpoint at its
register's D pin, and a flavor ECO of the patched engine's logic cells takes
back the 53 ps that this cost on the engine's critical path. The policy top
is the base top's database after its closure ECO with a flavor ECO of its
own logic cells on the policy engine's views (clock tree kept; 3 cells in
R49), finished with the policy engine's views and GDS.

Its RTL and bench changes are the patch `eco/policy.patch`, which
`make eco-src` applies to a copy in `build/eco/src`, so that the base's own
files still build and test the base. The function-level figures of the
revision are given in the following table.

| Figure | Engine (`signoff/cls_engine_eco.toml`) | Top (`signoff/cls_top_eco.toml`) |
|---|---|---|
| Bench runs | 12 of 12 and the load-order bench pass, `parity +policy` and `core_reset +policy` among them | 12 of 12 pass |
| Mutants | 30 of 30 and 20 of 20 in control with the engine's load-order bench (`cls_engine_tb`, as in the base); 29 of 30 and 20 of 20 by the design's own bench alone, which is what binds at a release | 30 of 30 and 20 of 20 |
| Coverage | 99.6% of lines, 98.5% of branches | 99.8% of lines, 99.3% of branches |
| Policy faults | 4 of 4 caught by the policy runs | not planted |
| Cells of the change | +32 cells, 2 of them flops (`make eco-cells`: +6 in the policy stage, +26 in the command unit) | none |

The figures come from `make function-engine-eco` (14 minutes on 4 threads
with the faults) and `make function-top-eco` (15 minutes on 4 threads) at
commit 2a71fbc with `signoff/cls_engine_eco.toml` as it stands. Neither is
part of `make test`.

## Tools

The project needs the `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts (with OpenROAD and Yosys), Verilator, Icarus Verilog,
KLayout with its Python module, GNU make and Python 3 with NumPy. `.ci/run`
checks that they are installed.

## Use

| Command | What it does |
|---|---|
| `make test` | The test run of CI: model self-check, generated cases against the committed ones, the four-state reset simulation, the AHB-Lite slave's core-reset entry (`make slave-check`), the hand-off's pin check, view constraints and view correction on small inputs, the top's bench, mutants and coverage by `signoff`, the engine flow through placement with its floorplan check, and `signoff --early` on both levels |
| `make signoff` | Both levels to GDS, `signoff` on the engine and then on the top, each followed by its policy revision, and the project's own checks. Each step's exit status is kept in `build/signoff_status/` and the target fails when any step failed or did not run. `make -k -j3 FLOW_CORES=8 JOBS=4 signoff` signs off the engine and builds the policy engine while the top is laid out, and signs off the top's two revisions side by side. A top's sign-off process holds up to 14 GB: on a machine of 47 GB, the two at `-j 6` beside the top's views ran out of memory in R49, while `-j 6` beside `-j 3` did not |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make slave-check` | The AHB-Lite slave alone in Icarus (`tb/cls_ahb_slave_tb.v`): the core's idle level changes one fabric cycle after its reset level, as when the two synchronizers resolve one core edge in different fabric cycles, across a STATUS read and a COMMAND write; STATUS must never show `core_reset` = 1 with `busy` = 0, and the write must then get ERROR |
| `make engine-place`, `make top-place` | Synthesis, floorplan and placement of each level into `build/` |
| `make engine-final`, `make top-final` | Clock tree, routing, finishing and GDS of each level |
| `make engine-eco` | The engine's closure ECO on its routed database (`flow/scripts/engine_eco.tcl`), finished as a flow variant of its own with its GDS; with `ENGINE_HOLD_BUFFERS=1` it ends with routed hold buffers and a detailed route of the whole engine (R37), and with clock-tree flavor swaps (`flow/scripts/clock_flavor.tcl`, R40, R42) unless `ENGINE_CLOCK_FLAVOR=0`; the hold buffers are not part of the release |
| `make top-eco` | The top's closure ECOs on its routed database, both on the engine's corrected views: flavor swaps (`flow/scripts/flavor_eco.tcl`, flow variant `eco`, with clock-tree flavor swaps unless `TOP_CLOCK_FLAVOR=0`), then cells sized up on the paths under 10 ps of setup slack, buffers on input ports that meet hold at an engine by under 15 ps and hold buffers on paths under 4 ps, with the whole top routed anew from its guides (`flow/scripts/top_timing_eco.tcl`, flow variant `closure`, R51), finished with its GDS; its results are the base top's final layout |
| `make engine-views` | The finished engine's LEF and its Liberty views as `write_timing_model` writes them, one corner a session |
| `make engine-view-ocv`, `make engine-policy-view-ocv` | The engine's corrected views: each input check and clock-to-output delay moved by the derates and by the edges that the routed top gives the engine's pins, each input limited to its edge (`flow/scripts/top_engine_slews.tcl`, `engine_view_ocv.tcl` and `engine_view_ocv.py`, R50); the top's closure, sign-off and hand-off read them |
| `make handoff` | The hand-off of both revisions, engine and top, in `build/handoff/<revision>/<level>/` (GDS, LEF, Liberty at three corners with the derates in their checks, netlist, SPEF, mode SDCs, pin plan). It fails when the two revisions' pins differ (Integration Notes, section 7) |
| `make own-checks` | Scan shift through every chain of both final netlists, four-state reset, floorplan rules on the final databases, SLVT and gated-flop shares, idle against full-load power, flat timing and clock skew across the boundary |
| `make bumps` | Regenerates the top's supply feed points (`signoff/cls_top.bumps.toml`) from its final database |
| `make eco-src` | The RTL and bench of the parity policy revision: `eco/policy.patch` applied without fuzz to a copy of `rtl/` and `tb/` in `build/eco/src`; fails with a message when a hunk does not apply |
| `make eco-patch` | Writes `eco/policy.patch` back from an edited copy in `build/eco/src` |
| `make function-engine-eco`, `make function-top-eco` | Bench, coverage and mutants of the policy revision by `signoff`, the engine's with its four policy faults |
| `make eco-cells` | Cells of the policy change, from a synthesis of the base and the patched engine |
| `make policy-cases`, `make policy-cases-check` | Regenerates `tests/policy/` from the reference model, or compares it with a fresh run |
| `make engine-policy`, `make engine-policy-views` | The policy revision as a functional ECO on the finished engine of variant `eco`, routed with the spliced check of each round (`POLICY_ROUTE_CHECK=0` gives R42's unchecked route), given a flavor ECO of its logic cells, finished as flow variant `policy` with its GDS, and its views |
| `make top-policy` | The base's top after its closure ECOs, with a flavor ECO of its logic cells on the policy engine's corrected views, finished as flow variant `policy` with those views and the policy engine's GDS |
| `make policy-changes` | Cells that the policy ECO moved, resized, added and removed, each by name, and the supply wires compared with the base; fails above 100 added or 300 moved cells |
| `make scan-engine-policy` | Scan shift through every chain of the policy engine's final netlist |
| `make signoff-engine-eco`, `make signoff-top-eco` | `signoff` on each level of the policy revision, which `make signoff` runs after the base's |

Stages rerun only when the content of their inputs changes. `build/` may be a
link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Design specification, interface specification, integration notes, design review |
| `rtl/` | Verilog RTL, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| `tb/` | Top-level testbench, the engine's load-order bench, the AHB-Lite slave's core-reset entry bench, reset and scan-shift benches, and the simulation models of the SRAMs and the clock gate |
| `model/` | Rule-set generator, table compiler, table interpreter, linear classifier and case generator |
| `tests/cases/` | Test cases generated by `model/make_cases.py` |
| `tests/policy/` | Parity policy cases of the policy revision, generated by `model/make_policy_cases.py` |
| `eco/` | RTL and bench patch of the parity policy revision, its deliberate faults and its cell count |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hook scripts of both levels |
| `scripts/` | Floorplan and scan check, layout picture, reset and scan-shift simulations, flat timing, clock skew, cell shares, idle power, bump sites, pin plan and its comparison |
| `signoff/` | Sign-off configurations, locked limits and the open items |
| `designs/` | Design descriptions read by `signoff` |
| `runs/` | Run table, run records and layout pictures |
