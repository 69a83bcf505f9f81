# Menaggio-CLS

Menaggio-CLS is the ingress ACL packet classifier of one 1.6 Tb/s switch
pipeline, built for the ASAP7 PDK at 1.25 GHz. It takes two 128-bit keys
(IPv4 five-tuple, DSCP, TCP flags, ingress port and tag) in every cycle and
returns, 19 cycles later on the same lane, the highest-priority matching rule
of up to 1,024 and its 32-bit action. The top level `cls_top` deals the keys
round-robin to eight copies of the hardened engine `cls_engine` (eleven SRAMs
each, 88 in all), gathers their results and holds an AHB-Lite slave through
which software writes and reads back the tables.

<img src="runs/cls_top_release.png" width="480" alt="Finished cls_top of the release run R42 at 823.7 x 316.8 um, covered by its M8 and M9 supply straps">

The picture shows the finished top of the release run R42 (the flow's final
image, scaled with ImageMagick's `convert`): the eight engines in one row
between the north and south strips, under the M8 and M9 straps of the top's
grid that run to the die's edge. The finished engine is in
`runs/cls_engine_outline_route.png` (R32, whose placement and routing R36,
R39 and R42 built again; R42's engine differs only in the flavors of cells).

## Targets

The targets of the specification are compared with the measured results of
release 1.0 in the following table. Every figure comes from the release run
R42 (`runs/R42_release.rst`): `make signoff handoff` from a clean clone of
commit 7bed150, the first with the clock-tree flavor step on at both levels.
Figures that cross an SRAM rest on the kit's typical-only SRAM view with a
10% derate and are estimates.

| Target | Specification | Measured (release 1.0, base revision) | Run |
|---|---|---|---|
| Key to result latency | 19 cycles, fixed | 19 at both levels (`signoff` bench) | R42 |
| Throughput | 2,380.95 Mlookups/s (64-byte frames at 1.6 Tb/s) | 2,380.95 Mlookups/s, table writes in the free slots | R42 |
| Core clock, engine | 800 ps at SS, 0.63 V, 100 C | `signoff`: setup +1.5 ps at SS, hold +0.9 ps at SS, +3.7 ps at TT, +1.9 ps at FF; met | R42 |
| Core clock, top and engine boundary | 800 ps at SS, 0.63 V, 100 C | `signoff` on the top: setup -9.9 ps at SS (key inputs into the key input's lane registers, 58 endpoints), hold +1.0 ps at FF; flat timing -26.0 ps setup and +0.9 ps hold; missed | R42 |
| Engine cells | 20,000 estimated | 17,862 synthesized, 23,817 placed, 3,843 um2 of cells | R42 |
| Top cells | 12,000 estimated | 15,200 finished (205,736 with the engines, `make cell-share`) | R42 |
| Engine utilization | 52% outside macros at RTL freeze | 50.6% finished (`make floorplan-final`) | R42 |
| SLVT share | at most 32% of cells | engine 3.7%, top 7.4%, design 3.9% | R42 |
| Gated flops | at least 90% | engine 99.3%, top 94.8%, design 99.1% | R42 |
| Skew at port registers | within 40 ps of the mean at every corner | engine 35.9 ps at SS, 31.4 ps at TT, 28.9 ps at FF, met; top 88.4 ps at SS, 58.8 ps at TT, 45.1 ps at FF (2 of 362 registers, one result register late), missed | R42 |
| Clock-pin slew | at most 60 ps at TT | engine 58.2 ps, met; top 161.4 ps (32 pins), missed | R42 |
| Data slew | at most 320 ps | engine met; top 3 pins over at SS, worst 498.2 ps (a scan input); missed | R42 |
| Static IR drop | top 2%, engine 1% | engine 0.79% (VDD) and 0.70% (VSS); top 1.10% and 1.23% at the bump sites; met | R42 |
| Idle power | at most 15% of full load, standard cells | engine 24.7%, top 16.7%, design 21.6% (`scripts/idle_power.py`); missed | R42 |
| Boundary skew | 30 ps between registers across the boundary | the top's boundary registers spread 145.9 ps from their mean at SS, single pairs up to 154.5 ps apart (`scripts/clock_skew.py`); missed | R42 |
| Action output path reserve | 100 ps of setup slack at placement, for the parity policy | not needed: the policy revision puts its logic after the result register | R08, R23 |
| Engine die area | at most 22,540 um2 (outline goal) | 22,535 um2, met | R42 |
| Top die area | at most 261,600 um2 (outline goal) | 260,926 um2, met | R42 |
| Engine channels | at most 12 um between engines | 10.42 um between engines, 10.81 um between facing SRAMs | R33, R36 |
| DRC, LVS | clean | both levels pass | R42 |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20; engine 30 of 30 and 20 of 20 | R42 |
| Coverage | 90% of lines and branches | top 99.8% of lines and 99.3% of branches; engine 99.6% and 98.5% | R42 |

## Status at release 1.0

**The engine `cls_engine` is signed off**: the release run's recorded
`signoff` run gave SIGNOFF PASS, and `signoff run --release` too (29 checks
passed). The top is not signed off in either revision, nor the policy
engine. Both revisions of both levels are built by `make` from committed
files, with their databases, GDS, views and pin plans (`make handoff`), and
each has been read by a whole `signoff` run in R42:

| Revision | Level | `signoff` (R42) | Open items | `--release` |
|---|---|---|---|---|
| base | `cls_engine` | **PASS**, 27 checks pass | none | **PASS** (29 pass) |
| base | `cls_top` | OPEN, 25 checks pass, levels among them | slack (setup -9.9 ps at SS), electrical (3 slew pins), clocks (port skew 88.4 ps, clock-pin slew 161.4 ps) | FAIL: slack, clocks, electrical (27 pass) |
| policy | `cls_engine` | OPEN, 27 checks pass, frozen, equivalence, slack and clocks among them | routing (13 corner-spacing violations of the ECO's route), drc (4 markers at them) | FAIL: routing, drc (29 pass) |
| policy | `cls_top` | OPEN, 23 checks pass (its recorded step was killed for memory and run again by hand, same command) | setup -28.6 ps at SS on the policy engine's views, the base top's electrical and clocks, drc (the policy engine's 8 corner-spacing markers in its GDS), levels (the policy engine is open), and frozen, which cannot judge a database equal to the base's (`tool:` row) | not run |

The project's own checks of R42 pass for scan shift through every chain of
the base engine, the policy engine and the top (34 chains), the four-state
reset, the floorplan rules of both levels with the engine's utilization and
local density, the SLVT and gated-flop shares, and the policy ECO's cell
count (19 added, 1 resized, none moved). They fail for flat timing (setup
-26.0 ps; hold met), boundary skew and idle power. LVS, DRC, static IR drop,
equivalence, the bench, gate-level simulation, mutants and coverage pass on
both levels of the base. Each miss stands in `signoff/pending` with its best
figure and cause, and `runs/R42_release.rst` gives the tool's lines.

### R49: the present files, first part of a release run

R49 (`runs/R49_release_part.rst`) rebuilt every level from an empty `build/`
after commit 2a71fbc (the slave's `busy`, top logic only) and 7a82b84 (the
policy engine's sign-off with the load-order bench). Both engine revisions
are signed off on the present files:

| Revision | Level | `signoff` (R49: recorded runs for the engines, readings for the tops) | `--release` (R49) |
|---|---|---|---|
| base | `cls_engine` | **PASS**, 28 checks: setup +1.5 ps at SS, hold +0.9 ps at SS, +3.7 ps at TT, +1.9 ps at FF, port skew 35.9 ps, clock-pin slew 58.2 ps, drop 0.79% | **PASS** (29 pass) |
| policy | `cls_engine` | **PASS**, 30 checks: 19 cells added, 5 resized, none moved; setup +1.5 ps, hold +0.9 ps; mutants 30 of 30 and 20 of 20 with the load-order bench | **PASS** (31 pass) |
| base | `cls_top` | laid out to its closure ECO (flow's final report: setup +1.6 ps, TNS 0; the ECO's second pass found no endpoint under 0 ps); `signoff --only slack,clocks,electrical` passes all three: setup +1.6 ps at SS, hold +24.9, +13.0 and +3.1 ps at SS, TT and FF, port skew 20.6 ps, clock-pin slew 31.7 ps | not run |
| policy | `cls_top` | laid out (flavor ECO on the policy engine's views: 3 cells swapped); `signoff --only slack,clocks,electrical,frozen` passes all four: setup +1.6 ps, hold +3.1 ps at FF, frozen 16 of 16 | not run |

The engine's figures equal R42's. The tops of the present RTL are not signed
off: their sign-off runs, views, hand-off and the own checks were not run
to an end in R49 (`signoff/pending`, row `top_present_rtl`). Release 1.0 (R42) and the
trials below laid out the top from its RTL before commit 2a71fbc, whose
`busy` they lack. The finished top of R49 (variant `eco`) is in
`runs/cls_top_r49.png`.

### After release 1.0: every sign-off item met in trials on the earlier top RTL

Three commits after the release fix the causes of the misses above
(`runs/R45_R48_closure_trials.rst`): the top's port budgets are read again
after the clock-tree flavor step, with a second logic pass (4673118); the
top's clock gates stand beside their registers, far registers of a leaf get
buffers of their own, and the repair after global routing keeps its buffers
(a0725a8); the policy patch keeps the one pin that no route could reach,
the checked policy route is the default, and a flavor ECO follows the patch
(05cf4fe). Run by hand on copies of R42's build folder (R42's engine; the
top from its placement on), then read by whole `signoff` runs in a clone of
05cf4fe:

| Revision | Level | `signoff` (trial) | Open |
|---|---|---|---|
| policy | `cls_engine` | **PASS**, 31 checks (R47): setup +1.5 ps, hold +0.9 ps, 19 cells added, 5 resized | none |
| base | `cls_top` | every item passes (R48): setup +2.0 ps at SS, hold +0.07 ps at FF, port skew 27.6 ps, clock-pin slew 31.8 ps, no data slew over 320 ps, DRC and LVS clean; the run failed only on the three pending rows that it had emptied | none |
| policy | `cls_top` | every item passes (R48 on R47's engine): setup +1.6 ps, frozen runs and passes; the run failed on its emptied pending rows and on `record` against R42's figure | none |

Flat timing (-23.6 ps), boundary skew (93.7 ps) and idle power (engine
24.7%, top 15.3%, design 21.1%) still fail. These figures are trials, not a
release: release 1.0 stays R42 until a `make signoff` from a clean checkout
of this state has run and been recorded, and the pending file now holds only
the rows of the own checks that the trials still miss.

### Clock-tree flavor step

Both levels end their closure ECO with flavor swaps on the clock tree
(`flow/scripts/clock_flavor.tcl`, `ENGINE_CLOCK_FLAVOR` and
`TOP_CLOCK_FLAVOR`, 1 by default since commit 7bed150): flavor swaps of clock buffers and clock
gates for slew, port-register balance and useful skew, each kept only if no
timing figure gets worse, and no wire moves. In R42 the engine took 38 swaps
(as in the trial R40) and signs off; the top took 41, which met R39's enable
path into the gathers' gates and brought the port registers over the bar
from 96 to 2, and left setup at the key inputs (-9.9 ps), whose leaf buffers
the step made later while sign-off's input budgets follow the port
registers' mean arrival. Set a flag to 0 to build without the step; the closure ECO's stage key is
then that of R39.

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
freeze, and the top is laid out again.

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
variant `policy` (`make engine-policy`). In the release run R42 it added 19
cells to the routed base, 2 of them flops, resized 1 and moved none; pins,
grid, clock tree and the wires on M5 to M6 stay as they were (frozen check),
equivalence passes, and it meets setup (+1.5 ps), hold (+0.9 ps) and the
clock targets with the base. Its sign-off in R42 stayed open on 13
corner-spacing violations and 4 DRC markers of its route alone: the route
holds every other net as special wires, against which its router did not
report corner spacing. Since commit 05cf4fe each round's spliced route is
checked with every net a plain wire and the faults' places are blocked for
the next round (`POLICY_ROUTE_CHECK=1`, the default), the patch keeps the
one pin that no route could reach among frozen wires
(`flow/cls_engine/policy_avoid_pins.txt`) and mends that endpoint at its
register's D pin, and a flavor ECO of the patched engine's logic cells takes
back the 53 ps that this cost on the engine's critical path. On R42's engine
(R47, `runs/R45_R48_closure_trials.rst`) that policy engine passes routing,
DRC, LVS, frozen, equivalence and timing; it adds 19 cells and resizes 5.
Since commit 4673118 the policy top is the base top's database after its
closure ECO with a flavor ECO of its own logic cells on the policy engine's
views (clock tree kept), finished with the policy engine's views and GDS.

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
| `make test` | The test run of CI: model self-check, generated cases against the committed ones, the four-state reset simulation, the AHB-Lite slave's core-reset entry (`make slave-check`), the hand-off's pin check and view constraints on small inputs, the top's bench, mutants and coverage by `signoff`, the engine flow through placement with its floorplan check, and `signoff --early` on both levels |
| `make signoff` | Both levels to GDS, `signoff` on the engine and then on the top, each followed by its policy revision, and the project's own checks. Each step's exit status is kept in `build/signoff_status/` and the target fails when any step failed or did not run. `make -k -j3 FLOW_CORES=8 JOBS=4 signoff` signs off the engine and builds the policy engine while the top is laid out, and signs off the top's two revisions side by side |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make slave-check` | The AHB-Lite slave alone in Icarus (`tb/cls_ahb_slave_tb.v`): the core's idle level changes one fabric cycle after its reset level, as when the two synchronizers resolve one core edge in different fabric cycles, across a STATUS read and a COMMAND write; STATUS must never show `core_reset` = 1 with `busy` = 0, and the write must then get ERROR |
| `make engine-place`, `make top-place` | Synthesis, floorplan and placement of each level into `build/` |
| `make engine-final`, `make top-final` | Clock tree, routing, finishing and GDS of each level |
| `make engine-eco` | The engine's closure ECO on its routed database (`flow/scripts/engine_eco.tcl`), finished as a flow variant of its own with its GDS; with `ENGINE_HOLD_BUFFERS=1` it ends with routed hold buffers and a detailed route of the whole engine (R37), and with clock-tree flavor swaps (`flow/scripts/clock_flavor.tcl`, R40, R42) unless `ENGINE_CLOCK_FLAVOR=0`; the hold buffers are not part of release 1.0 |
| `make top-eco` | The top's closure ECO on its routed database (`flow/scripts/flavor_eco.tcl`, flavor swaps alone), finished as flow variant `eco` with its GDS; its results are the base top's final layout (R38, R39, R42); it ends with clock-tree flavor swaps (R41, R42) unless `TOP_CLOCK_FLAVOR=0` |
| `make engine-views` | The finished engine's LEF and its Liberty views, one corner a session |
| `make handoff` | The hand-off of both revisions, engine and top, in `build/handoff/<revision>/<level>/` (GDS, LEF, Liberty at three corners, netlist, SPEF, mode SDCs, pin plan). It fails when the two revisions' pins differ (Integration Notes, section 7) |
| `make own-checks` | Scan shift through every chain of both final netlists, four-state reset, floorplan rules on the final databases, SLVT and gated-flop shares, idle against full-load power, flat timing and clock skew across the boundary |
| `make bumps` | Regenerates the top's supply feed points (`signoff/cls_top.bumps.toml`) from its final database |
| `make eco-src` | The RTL and bench of the parity policy revision: `eco/policy.patch` applied without fuzz to a copy of `rtl/` and `tb/` in `build/eco/src`; fails with a message when a hunk does not apply |
| `make eco-patch` | Writes `eco/policy.patch` back from an edited copy in `build/eco/src` |
| `make function-engine-eco`, `make function-top-eco` | Bench, coverage and mutants of the policy revision by `signoff`, the engine's with its four policy faults |
| `make eco-cells` | Cells of the policy change, from a synthesis of the base and the patched engine |
| `make policy-cases`, `make policy-cases-check` | Regenerates `tests/policy/` from the reference model, or compares it with a fresh run |
| `make engine-policy`, `make engine-policy-views` | The policy revision as a functional ECO on the finished engine of variant `eco`, routed with the spliced check of each round (`POLICY_ROUTE_CHECK=0` gives R42's unchecked route), given a flavor ECO of its logic cells, finished as flow variant `policy` with its GDS, and its views |
| `make top-policy` | The base's top after its closure ECO, with a flavor ECO of its logic cells on the policy engine's views, finished as flow variant `policy` with the policy engine's views and GDS |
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
