..
   ---------------------------------------------------------------------------
   R33_top_outline_grt.rst  Top at the engine's outline, global route
   ---------------------------------------------------------------------------

R33 Top at the engine's outline, to global routing
==================================================

The engine was redesigned to its 52% outline (88.506 x 254.61 um, R29), and
the top's outline follows the engine's LEF, which gives a die of 823.708 x
316.770 um (260,926 um2 against the goal of 261,600 um2). The top had not been
built on this engine. This run takes it from synthesis to global routing on
the views of the placed engine, before the finished engine's views exist.

The placed engine's views have ideal clocks and carry the placed engine's
whole clock net at the clock pin. Every figure below on a path into or out of
an engine, and every clock figure that the engines' trunk sets, is therefore
an estimate. No stage after global routing ran.

1 Method
--------

The engine's build up to placement was copied unchanged from the main build,
whose stage keys matched this branch's. ``make -n`` with the engine's stage
keys held old (``-o``) listed only the views stage, and no other engine stage
ran. The commands, on 4 threads:

.. code-block:: text

   make engine-views ENGINE_VIEW_SOURCE=3_place FLOW_CORES=4 CLS_BUILD=...
   make top-place    ENGINE_VIEW_SOURCE=3_place FLOW_CORES=4 CLS_BUILD=...
   make top-cts      ENGINE_VIEW_SOURCE=3_place FLOW_CORES=4 CLS_BUILD=...
   make -C $FLOW_HOME ... do-5_1_grt     (the flow's own ORFS call for the top)

Stage times were 21 s for synthesis, 49 s for the floorplan, 636 s for
placement, 266 s for the checks, 93 s for the tree and 442 s for global
routing. After trial B (section 7) the top was built again from the
committed scripts. Its placement and tree databases had the same checksums
as this run's, and its global route the same wirelength, overflow and slack.

The timing figures were read as in R26, in one OpenSTA session per corner,
with the functional SDC read once the tree was built, the step's database,
and placement parasitics after the tree. For global routing the database was
routed again in the session (``pin_access``, ``global_route``), since guides
read from a file give no parasitics (GRT-0008). A port register is one that
a timing path joins to a port (362 on ``core_clk``), and its skew is its
clock arrival, midway between early and late, against the mean of all 1,583
``core_clk`` registers. The slew count is that of the timer's maximum-slew
check against the Liberty limit of 320 ps. The reading sessions ran from a
working script that is not part of the repository.

2 Floorplan and bump feed
-------------------------

The floorplan placed the engines as intended:

.. code-block:: text

   Engine u_engine0  at (21.168, 25.920) R0
   Engine u_engine7  at (713.664, 25.920) R0
   South strip 24.84 um, north strip 35.10 um, engine channels 10.422 um

``scripts/bump_sources.py`` then failed on the floorplan's database:

.. code-block:: text

   bump_sources: no 50 um array of 17 x 7 pads lies over a crossing of each rail's M8 and M9 straps

The M8 and M9 straps ended at their last crossing inside the core. Both
rails' M9 straps covered y = 1.07 to 315.64 um, and both rails' M8 straps
x = 3.90 to 818.65 um. Seven rows of 16 um pads at 50 um need
316 um, and 17 columns need 816 um, so neither fits. On the old die of
850.9 x 333.8 um there were 8.9 um to spare at each end.

Commit 61184f6 extends both layers to the die's edge and sets their offsets
so that the array, centred on the die, again lies midway between a VDD and a
VSS strap on both layers. The generator then places all 119 sites:

.. code-block:: text

   bump_sources: 119 bumps, 60 VDD with 960 points and 59 VSS with 944 points
   # 17 x 7 bumps on 50 um with 16 um pads on M9, die 823.708 x 316.770 um

The first column lies 11.854 um from the west edge and the first row 8.384 um
from the south edge, so the outer rows' pads come within 0.4 um of the north
and south edges. The file was generated from the placed database and is the
same as the one from the floorplan's database, since the grid is built at
the floorplan. Its header now names the power grid as its source. The
static drop was not analysed on this grid.

3 Placement and checks
----------------------

The placement reports at the slow corner, on the flow's SDC:

.. code-block:: text

   3_3_place_gp  slow setup WNS -39.3 ps  TNS -69.7 ps  fast hold WNS 0.1 ps
   3_5_place_dp  slow setup WNS -44.3 ps  TNS -99.5 ps  fast hold WNS -0.1 ps
   3_5_place_dp  9709 cells  1371 um2  SLVT 0.0% of cells

The check stage of ``make top-place`` passed in all three modes, and every
rule of ``scripts/check_floorplan.py`` passed, the top's rules included:

.. code-block:: text

   PASS flow: constraints, 8 macros, placement and supplies
   PASS func: constraints
   PASS shift: constraints
   PASS  engine row
   PASS  chain scan_in[32] to scan_out[32]  1581 flops on core_clk
   check_floorplan: all rules passed

``signoff run --early`` ran on the top as CI runs it, on the synthesis
netlist, and once more on the placed database, each with an output folder of
its own. On the netlist:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 14 s
   PASS  exceptions   3 of 3 items passed, 14 s
   PASS  sdc          21 of 21 items passed, 14 s
   SIGNOFF PARTIAL cls_top (not signed off): 3 passed; not applicable: lock, placement; ...

On the placed database the same three checks passed, and the tap rule too:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 8 s
   SIGNOFF PARTIAL cls_top (not signed off): 4 passed; not applicable: lock; ...

The picture ``runs/cls_top_outline_place.png`` was drawn by
``scripts/layout_picture.py`` from a DEF written from this placement. The M8
and M9 straps cover most of it.

4 Clock tree on views without a tree
------------------------------------

The tree stage stopped twice before it passed.

The first stop was in the engines' clock balance:

.. code-block:: text

   [ERROR FLW-0944] No port register latency of cls_engine: .../cls_engine_clock.txt is missing

The balance reads the latency of the engine's port registers, which the views
stage measures on the finished engine only. ORFS writes an abstract with
propagated clocks only from the tree stage on, so the placed engine's views
time every arc from an ideal clock at the pin, and 0 ps is the latency that
matches them. Commit ab6ca9c takes 0 ps for views of the floorplan or the
placement, and reads no clock file then, since one beside such views would be
left from an earlier build of the finished engine.

The second stop was in the engines' trim:

.. code-block:: text

   Clock trim: u_engine0/core_clk with 0 buffers, 0.0 ps before the latest engine
   [ERROR FLW-0955] Trim stage 1 at u_engine1/core_clk moved it by -82.42000000000007 ps

The placed engine's clock pin carries its whole clock net, 474.8 fF at the
slow corner. The trunk's lowest buffers drove two such pins, so a trim buffer
at one pin took its load off the shared net and made both engines earlier.
With these views each engine now gets a BUFx16f of its own at its clock pin,
and the trunk and the trims drive that buffer. The stage then passed:

.. code-block:: text

   Engine pin buffers: 8 for the 3_place views
   Clock trim: u_engine7/core_clk with 1 buffers, 7.8 ps before the latest engine
   Clock balance: engine port registers -267.0 ps after the top's boundary registers (8 engines, port register latency 0.0 ps, 1056 registers)
   Clock balance: 11 delay buffers ahead of the macro side, engine port registers -71.9 ps after the top's, aimed at -69.0
   [INFO RSZ-0032] Inserted 4282 hold buffers.
   worst slack max -37.81
   worst slack min 10.00

With no latency inside the engines, the balance delays the engines' trunk by
11 stages instead of the top's flops. The finished engine's views will move
that back to the top's side.

The pin buffers meet their own hazard. Each drives 475 fF, with 490.5 ps of
slew at its output and 556 ps at the engine's pin at the slow corner, which
are 8 of the slew misses in section 6. Read afresh from the balanced
database, the engines' pins arrived at 792.1 ps (late, slow corner), where
the balance's own session had measured 719.8 ps. The flow's session also
ended the tree's repair with +10.0 ps of hold, while the same database read
afresh, with the flow's SDC and both corners, gave -54.4 ps at the fast
corner on ``u_engine2/cfg_rdata[0]`` into the table sequencer. The cause of
the difference was not traced. It lies on the engines' clock pins, which the
finished engine's views replace.

5 Global routing
----------------

The first global route left 622 congestion entries after 5 extra rounds and
310 after 10 and 15, all horizontal, on four nets of repair buffers that
crossed ``u_engine1`` and ``u_engine2`` at x = 120 to 307 um. It ended
without overflow after 17 rounds:

.. code-block:: text

   Total         11486515        959258            8.35%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 575272 um
   [INFO RSZ-0038] Inserted 13 buffers in 10 nets.
   [INFO RSZ-0032] Inserted 66 hold buffers.
   worst slack max -74.17    (flow report, both corners, flow SDC)

The flow's worst path is a scan connection,
``u_table_sequencer.cfg_start[6]`` in the north strip to the scan input of
``u_key_input.g_group[1].lane0_q[15]`` in the south-west corner, through
eight buffers. The repair stayed on it at -93.0 ps for most of its rounds.
The crossing of the engine row by repair nets is the hazard that R26 names
``top_channel_crossing``.

6 Timing after the tree and after global routing
------------------------------------------------

Setup at SS and hold at FF unless noted, functional SDC:

================================  =====================  =====================
Figure                            After the tree         After global routing
================================  =====================  =====================
Setup WNS, TNS, endpoints, SS     -94.0, -2,115.8, 105   -38.8, -1,691.4, 182
Setup WNS, FF                     +89.7                  +169.4
Hold WNS, TNS, endpoints, FF      -54.4, -15,952.6, 699  +7.1, 0, 0
Hold WNS, SS                      -11.5 (46 endpoints)   -0.5 (1 endpoint)
Pins over 320 ps, SS and FF       10 and 0               12 and 7
Mean register clock, SS and FF    860.1 and 599.5 ps     777.3 and 498.2 ps
Port-register skew, SS            +59.4, 19 over 40      +104.6, 6 over 40
Port-register skew, FF            +46.1, 16 over 40      +59.5, 3 over 40
Hold buffers                      4,281                  4,347
Cells of the top                  14,677                 14,757
================================  =====================  =====================

After the tree the worst setup path ran from the key valids in the south-west
corner to the key deal at mid-row (``u_key_deal.key_take[1]``, -94.0 ps),
through four buffers and a chain of half adders, with the launching register
at 957.2 ps and the capturing one at 780.0 ps. After global routing the
worst were the west gather's clock-gate enables (-38.8 to -34.9 ps), from
``u_engine0/result_valid`` through two buffers, the lane select (15 loads),
two more buffers and an OR4, with the engine's pin at 773.9 ps and the gate's clock at
616.1 ps, and the table sequencer's read words (-35.9 ps).

The worst hold after the tree was from the engines' ``cfg_rdata`` into the
table sequencer's capture registers, with the engines' pins 144 ps before the
capture registers at the fast corner. Global routing's parasitics left hold
met at the fast corner and 1 endpoint at -0.5 ps at the slow one.

Of the 12 slew misses at SS after global routing, a reading on placement
parasitics of the routed database names 10. They are the 8 engine pin
buffers and the tree roots of the result output's lane-1 gate (355.0 ps) and
of ``u_table_sequencer.g_capture[5]`` (332.1 ps).

The worst port register was ``u_result_output.result1_data[25]``, +104.6 ps
after the mean at SS. Both result lanes' clock gates stood at x = 562 to
567 um, beside the valid registers, while lane 1's 50 data registers spread
from 564 to 792 um along the north strip, and the lane's tree root stood
116 um from its gate.

7 Trial B: result gates amid their registers
--------------------------------------------

Trial B moved each result lane's gate to the middle of its registers after
global placement (to x = 782.3 and 769.3 um) and took the top again from
placement to global routing. The checks passed again. It was not kept:

================================  =================  =================
Figure, after global routing      This run           Trial B
================================  =================  =================
Setup WNS and endpoints, SS       -38.8 ps, 182      -101.9 ps, 104
Hold WNS and endpoints, FF        +7.1 ps, 0         -31.2 ps, 24
Port-register skew, SS            +104.6 ps, 6 over  +96.1 ps, 5 over
Port-register skew, FF            +59.5 ps, 3 over   +70.4 ps, 4 over
Hold buffers                      4,347              4,797
================================  =================  =================

After its tree trial B had 145 port registers more than 40 ps from the mean
at SS, against 19. The same register stayed the worst, so the gate's place
is not the cause. Its worst setup path was the scan connection of section 5.

8 Against R26
-------------

=================================  ==================  ==================
Figure, after global routing       R26 T2              This run
=================================  ==================  ==================
Die                                850.9 x 333.8 um    823.7 x 316.8 um
Engine views                       finished (R23)      placed, ideal clock
Setup WNS, SS                      -33.1 ps            -38.8 ps
Setup TNS, SS                      -260.8 ps           -1,691.4 ps
Hold WNS, FF                       -2.2 ps             +7.1 ps
Overflow                           0                   0
Pins over 320 ps, SS and FF        2 and 0             12 and 7
Port-register skew, SS             -25.8 ps            +104.6 ps
Hold buffers, tree and route       2,871 and 13        4,282 and 66
Cells of the top                   13,557              14,757
=================================  ==================  ==================

The engines' views differ, so the comparison holds for the top's own paths
only.

9 Not checked
-------------

Nothing ran after global routing. Detailed routing, the finished engine's
views, the ``signoff`` run beyond ``--early``, the static drop on the new
grid and bump sites, scan shift, flat timing and the clock-pin slew at TT
were not run. The timing of every path across the engines' boundary rests on
the placed engine's ideal-clock views and its 475 fF clock pins, and is an
estimate. The SRAMs inside the engines have a typical view only. The
difference between the tree stage's own hold repair and a fresh reading of
its database (section 4) was not traced. The integration notes give the new
outline and bump positions, and the specification still gives the outline as
about 850 x 330 um.
