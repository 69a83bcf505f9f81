# Menaggio-CLS

Menaggio-CLS is the ingress ACL packet classifier of one 1.6 Tb/s switch
pipeline, built for the ASAP7 PDK at 1.25 GHz. It takes two 128-bit keys
(IPv4 five-tuple, DSCP, TCP flags, ingress port and tag) in every cycle and
returns, 19 cycles later on the same lane, the highest-priority matching rule
of up to 1,024 and its 32-bit action. The top level `cls_top` deals the keys
round-robin to eight copies of the hardened engine `cls_engine` (eleven SRAMs
each, 88 in all), gathers their results and holds an AHB-Lite slave through
which software writes and reads back the tables.

<img src="runs/cls_engine_place.png" width="120" alt="Placed cls_engine: three tiers of facing SRAM pairs">

The picture shows the placed engine of run R02: three tiers of facing SRAM
pairs with the trie loops in their channels, and the flop tables in the empty
north-east slot.

## Status

The design is not signed off, and neither level has a GDS yet. The top of
run R19 was built on the engine's clock-tree views, routed with no router
violations and finished, and had its first whole `signoff` run; its GDS,
which holds the engine's, and with it DRC, LVS, power and IR drop wait for
the engine. That run's failures are listed in `signoff/pending`: setup at
the slow corner from the core chain's input, which now stands beside the
chain's start, hold at the fast corner into the engines, slew, and skew at
the port registers. The top's clock tree is split between a root in each
strip, so that no branch crosses the engine row (R18, R19). The engine's
detailed routing (run R20, from R16's global route) ended with no violation
after fourteen rounds and 5.7 hours on 12 threads; its last few hundred
violations all lay in the corner of the flop tables, where the cells cover
64.5% of the area, and cost most of that time. Its finishing and GDS have
not been run. RTL freeze is not declared.

<img src="runs/cls_top_route.png" width="480" alt="Finished cls_top of run R19: eight engines in a row between the north and south strips">

The picture shows the finished top of run R19 (the flow's final image,
scaled): the eight engines in one row with their M7 straps, the north and
south strips, and the key input in the south-west corner.

## Targets

The targets of the specification are compared with the measured results in
the following table. Figures that cross an SRAM rest on the kit's typical-only
SRAM view with a 10% derate and are estimates. Run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Key to result latency | 19 cycles, fixed | 19 in every run (min = max) | R07, commit ff60475; bench of commit 526e1f5 |
| Throughput | 2,380.95 Mlookups/s (64-byte frames at 1.6 Tb/s) | 2,380.95 Mlookups/s, table writes in the free slots | R07; bench of commit 526e1f5 |
| Core clock, engine | 800 ps at SS, 0.63 V, 100 C | +6.9 ps setup and +10.0 ps hold after the clock tree; -5.3 ps setup and hold met on global-route parasitics, after repair | R16, commit e7d7942 |
| Core clock, top and engine boundary | 800 ps at SS, 0.63 V, 100 C | placed -66.5 ps; +1.7 ps setup and +10.0 ps hold after the tree; on global-route parasitics -112.0 ps setup (core reset's third stage to the key valid registers) and hold met, on the engine's clock-tree views | R19, commit ba6513e |
| Engine cells | 20,000 estimated | 17,864 synthesized, 19,288 placed | R08, R11 |
| Top cells | 12,000 estimated | 4,867 synthesized, 8,524 placed | R05, R19 |
| Engine utilization | 52% outside macros at RTL freeze | 33.8% at placement with 12 um channels (40.8% with 9 um) | R16, R08 |
| SLVT share | at most 32% of cells | engine 0.8% after the clock tree (`scripts/cell_share.py`) | R11 |
| Gated flops | at least 90% | engine 99.3% (5,154 of 5,189) after the clock tree (`scripts/cell_share.py`) | R11 |
| Action output path reserve | 100 ps of setup slack at placement | -2.7 ps | R08, commit 4375144 |
| Engine channels | at most 12 um between engines | 10 um between engines, 12 um between facing SRAMs | R13 floorplan |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20; engine 29 of 30 and 20 of 20, with one survivor that no port shows | CI run of commit 526e1f5; engine draw of the bench of that commit |
| Coverage | 90% of lines and branches | top 99.8% of lines and 99.3% of branches; engine 99.6% and 98.5% before the dense action case | CI run of commit 526e1f5; engine run of its parent |

Idle power, IR drop, skew and insertion delay are measured from the routed
design by `make own-checks` and `signoff` and are not reported yet. The
engine's outline is set by its three SRAM tiers: 52% outside the macros would
need a height of about 229 um at the placed cell area, less than the 269.28
um that the tiers and register bands take. The outlines are therefore not
frozen yet, and neither is the RTL: the key input's clock gates take their
enable straight from the key valid ports, which the top's timing does not
allow (run R17).

## Tools

The project needs the `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts (with OpenROAD and Yosys), Verilator, Icarus Verilog,
KLayout with its Python module, GNU make and Python 3 with NumPy. `.ci/run`
checks that they are installed.

## Use

| Command | What it does |
|---|---|
| `make test` | The test run of CI: model self-check, generated cases against the committed ones, the four-state reset simulation, the top's bench, mutants and coverage by `signoff`, the engine flow through placement with its floorplan check, and `signoff --early` on both levels |
| `make signoff` | Both levels to GDS, `signoff` on the engine and then on the top, and the project's own checks |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make engine-place`, `make top-place` | Synthesis, floorplan and placement of each level into `build/` |
| `make engine-final`, `make top-final` | Clock tree, routing, finishing and GDS of each level |
| `make engine-eco` | The engine's closure ECO on its routed database (`flow/scripts/engine_eco.tcl`), finished as a flow variant of its own with its GDS |
| `make engine-views` | The finished engine's LEF and its Liberty views, one corner a session |
| `make own-checks` | Scan shift through every chain of both final netlists, four-state reset, floorplan rules on the final databases, SLVT and gated-flop shares, idle against full-load power, flat timing and clock skew across the boundary |
| `make bumps` | Regenerates the top's supply feed points (`signoff/cls_top.bumps.toml`) from its final database |

Stages rerun only when the content of their inputs changes. `build/` may be a
link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Design specification, interface specification, integration notes, design review |
| `rtl/` | Verilog RTL, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| `tb/` | Top-level testbench, reset and scan-shift benches, and the simulation models of the SRAMs and the clock gate |
| `model/` | Rule-set generator, table compiler, table interpreter, linear classifier and case generator |
| `tests/cases/` | Test cases generated by `model/make_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hook scripts of both levels |
| `scripts/` | Floorplan and scan check, layout picture, reset and scan-shift simulations, flat timing, clock skew, cell shares, idle power, bump sites |
| `signoff/` | Sign-off configurations, locked limits and the open items |
| `designs/` | Design descriptions read by `signoff` |
| `runs/` | Run table, run records and layout pictures |
