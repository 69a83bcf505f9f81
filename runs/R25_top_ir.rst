..
   ---------------------------------------------------------------------------
   R25_top_ir.rst  Top IR drop: the VSS offset and a grid for 2%
   ---------------------------------------------------------------------------

R25 Top IR Drop
===============

Sign-off of R24 read a static drop of 5.7% on VDD and 10.6% on VSS against
the limit of 2%, with VSS about 20 mV above VDD over the whole die. This run
finds the cause of that offset, moves the bump sites onto the grid's
crossings, and sizes the top grid on R24's final database with its grid built
again. No top was routed with the new grid, so every figure below comes from
the reproduction described here, and none is a sign-off figure.

1 Reproduction
--------------

``scripts/grid_drop.tcl`` analyses one net of a top database with
``analyze_power_grid``. It reads the instance power of sign-off's power check
(``power/instances.tsv`` of R24's sign-off run, 21.2 mW of cells) and gives
each engine 70.502 mW, the power of the engine's own sign-off run, which makes
585.2 mW in all. It uses sign-off's sheet and cut resistances and turns each
feed point of the bumps file into a square as wide as the strap under it.
Under the GUI, offscreen, it also writes the drop on M6 and M7 in 2 um bins,
from which ``scripts/drop_map.py`` takes the drop at the engines' pins.

.. code-block:: text

   export GRID_POWER=/var/cache/menaggio/build/signoff/cls_top/power/instances.tsv
   export GRID_MACRO_MW="cls_engine 70.50212766750327" GRID_MAP_LAYERS="M6 M7" QT_QPA_PLATFORM=offscreen
   GRID_ODB=build/r24/6_final.odb GRID_NET=VDD GRID_BUMPS=build/r25/r24.bumps.toml GRID_OUT=build/r25/r24 \
     openroad -gui -no_init -no_splash -threads 1 scripts/grid_drop.tcl
   openroad -no_init -no_splash -exit -python scripts/drop_map.py build/r24/6_final.odb build/r25/r24.bumps.toml build/r25/r24

Here ``build/r24/6_final.odb`` is a copy of R24's final database and
``r24.bumps.toml`` the bumps file of commit 2cdd38e. The voltage files of
both nets equal sign-off's byte for byte. The following table gives the
reproduction's figures. The cells' drop is what sign-off judges. The engines'
pins are the worst M6 bin over the engines, which sign-off does not report.

=====  ==================================  ============  =============
Net    Worst cell                          Median cell   Engine pins
=====  ==================================  ============  =============
VDD    39.7 mV (5.67%), place9753          14.8 mV       33.2 mV
VSS    73.9 mV (10.55%), place10113        38.1 mV       51.2 mV
=====  ==================================  ============  =============

2 Cause of the VSS Offset
-------------------------

The offset comes from where the bump sites lie on the M8 straps, and not from
the vias, the engines or the layer of the sources. Both nets have 150 M6 pin
shapes on each engine and 4,952 M6 to M7 vias, and both are fed on M9.

R24's grid has M8 straps of 1.6 um at a pitch of 25 um, with VSS 3.2 um south
of VDD, at y = 6.08 + 25k um against 9.28 + 25k um. The generator centred its
50 um rows of bumps on the die at y = 16.86 + 50k um without regard to M8, and
gave each bump three points 6 um apart on its M9 strap. The southern point of
every VDD bump therefore lay on a VDD crossing, since its square from 10.06 to
11.66 um touches the via array at 8.48 to 10.08 um. The points of every VSS
bump, from 60.86 to 72.86 um, lay 4.8 um north of one VSS crossing and 8.2 um
south of the next.

In the solver's network, as sign-off's ``VSS.current.csv`` shows it, the
nodes along an M9 strap between two crossings join only the crossing to their
north. The segments from 57.47 to 72.67 um carry no current, and each VSS
bump's whole current of 10.7 to 17.5 mA flows from its northern point through
7 um of 1.6 um M9 (0.25 ohm/um) into the crossing at 80.3 um, which costs
about 19 to 31 mV. Every VDD bump has a point on a crossing instead.

Moving only the VSS points 3.2 um south, so that they stand to the VSS straps
as the VDD points stand to theirs, removes the offset. The following table
compares the two feeds on the same database and currents.

=================================  ==============  =============
Feed                               Worst cell      Median cell
=================================  ==============  =============
VSS at R24's sites                 73.9 mV         38.1 mV
VSS with its points 3.2 um south   50.4 mV         17.2 mV
VDD at R24's sites                 39.7 mV         14.8 mV
=================================  ==============  =============

3 Fix
-----

The feed points now follow the grid. ``scripts/bump_sources.py`` keeps the
50 um array of 17 columns by 7 rows centred on the die, moves it to the
nearest position where every site lies midway between a VDD and a VSS strap
on both M8 and M9, and fails unless each 16 um pad covers a crossing of its
own rail. A pad joins every M9 strap of its rail that runs under it over its
whole length, and points one strap width apart stand for that. On R24's
database the generator fails as follows, because no row position there lets
a 16 um pad cover the M8 straps of both rails.

.. code-block:: text

   bump_sources: no 50 um array of 17 x 7 pads lies over a crossing of each rail's M8 and M9 straps

``flow/scripts/top_pdn.tcl`` sets the M8 and M9 offsets so that the centred
array falls midway between a VDD and a VSS strap on both layers. The feed is
stated in the Menaggio-CLS Integration Notes, section 6.1.

4 Local Drop in the South Strip
-------------------------------

With the feed fixed, the worst cells of both nets lie in the last rows of the
south strip under the engines, where the drop rises by 10 to 30 mV over the
last one or two rows. Two causes were found.

* The key lanes' buffers at x = 296 to 318 um draw up to 0.9 mW in a bin of
  10 by 5 um, which is 18 W/mm2 against 2.8 W/mm2 over an engine. The via
  stacks from the 0.018 um rails to M5, one every 5.4 um with two or three
  cuts a level (about 20 ohm), then carry up to 0.37 mA each. With grid C of
  section 5, the worst cell of the last row there (y = 24.57 um) read 13.5 mV
  more than that of the row 1.08 um below it.
* Under each engine's key pins, 15.8 to 46.7 um from its west edge, pdngen
  cut the top's VSS M5 straps back by one row with the engine grid's halo of
  1 um. The last row's VSS rail at y = 24.83 um thus had no via over about
  30 um, and R24's worst VSS cell, place10113, lies there. With a halo of
  0.5 um the straps reach that rail, as pdngen on R24's floorplan database
  showed.

The top grid now has M5 straps every 2.7 um in the strips and a halo of
0.5 um around the engines.

5 Sizing
--------

Each grid was built on a copy of R24's ``6_final.odb``, with all its cells,
engines and routing, by ``scripts/grid_rebuild.tcl``, which strips the supply
wires and block pins and runs pdngen with the grid script. Each grid got its
own bumps file from the generator. Grids A to D and F were copies of the grid
script with other straps, kept in the build folder and not committed. Grid E
is the grid script of commit 756158b, which was run as follows.

.. code-block:: text

   GRID_ODB=build/r24/6_final.odb GRID_PDN=flow/scripts/top_pdn.tcl GRID_OUT_ODB=build/r25/6_final.odb \
     openroad -no_init -no_splash -threads 1 -exit scripts/grid_rebuild.tcl
   openroad -no_init -no_splash -exit -python scripts/bump_sources.py build/r25/6_final.odb signoff/cls_top.bumps.toml
   bump_sources: 119 bumps, 60 VDD with 960 points and 59 VSS with 944 points
   GRID_ODB=build/r25/6_final.odb GRID_NET=VDD GRID_BUMPS=signoff/cls_top.bumps.toml GRID_OUT=build/r25/grid \
     openroad -gui -no_init -no_splash -threads 1 scripts/grid_drop.tcl
   openroad -no_init -no_splash -exit -python scripts/drop_map.py build/r25/6_final.odb signoff/cls_top.bumps.toml \
     build/r25/grid --png runs/cls_top_ir.png --run R25
   openroad -no_init -no_splash -exit -python scripts/grid_tracks.py build/r25/6_final.odb

Each net's analysis took 7 to 10 minutes on one thread. The following table
lists the grids that were analysed, with drops in mV, where 14 mV is 2% of
0.7 V. The column for M8 and M9 gives the width and the pitch of each rail's
straps in um. In R24 and A the other rail lies 3.2 um away, and in B to F
midway. All grids have M7 straps of 0.544 um, and the M7 share is that of the
M7 tracks over the engines that the supply straps take.

=====  ================  ==============  =======  =====  ===========  ===========  ===========  ========
Grid   M8 and M9         M5 pitch, halo  M7       M7     Worst cell   Median cell  Engine pins  Drop
                                         pitch    share  VDD / VSS    VDD / VSS    VDD / VSS
=====  ================  ==============  =======  =====  ===========  ===========  ===========  ========
R24    1.6/25, 1.6/50    5.4, 1.0        10.8     13.1%  39.7 / 73.9  14.8 / 38.1  33.2 / 51.2  over 2%
A      1.6/25, 1.6/50    5.4, 1.0        10.8     13.1%  32.4 / 41.6  8.5 / 7.9    20.6 / --    over 2%
B      2.0/12.5          5.4, 1.0        10.8     13.1%  25.2 / 35.4  4.5 / 5.4    -- / --      over 2%
C      2.0/6.25          5.4, 1.0        10.8     13.1%  20.9 / 31.2  1.6 / 1.4    -- / --      over 2%
D      2.0/12.5          2.7, 0.5        10.8     13.1%  15.9 / 18.2  4.5 / 5.3    12.5 / 14.2  over 2%
E      2.0/6.25          2.7, 0.5        10.8     13.1%  11.3 / 12.0  1.6 / 1.3    7.8 / 7.8    within
F      2.0/6.25          2.7, 0.5        21.6     6.7%   12.8 / 13.4  1.7 / 1.5    12.2 / 12.2  within
=====  ================  ==============  =======  =====  ===========  ===========  ===========  ========

R24 is R24's grid with R24's sites, and A to F have the generator's sites.
Grid A is R24's grid with the new feed alone. Its offset is gone (median VSS
7.9 mV against 8.5 mV on VDD), but it is far from 2%. A dash marks a figure
that was not mapped.

Grid E is committed. It keeps R24's M7, 13.1% of the M7 tracks over the
engines before and after, and leaves 2.0 to 2.7 mV below the limit at the
cells and 6.2 mV at the engines' pins. Grid F halves M7 to 6.7% of the tracks
and still meets 2%, with 0.6 mV to spare at the worst cell. It is the choice
if the top's signals need more of M7 over the engines, where R24 routed
811 um of signal wire.

M5 in the strips now takes 17.3% of its tracks across the die at y = 13 um,
against 8.5% in R24. M8 and M9 each cover 64% of their layer, against 12.8%
and 6.4% in R24. The committed grid gave the figures of the following table,
the same as grid E's. The picture ``runs/cls_top_ir.png`` maps both nets of
this run, with the drop on M6 in 2 um bins and at the cells' pins, and each
rail's bump pads outlined. Over the engines, the columns of higher drop are
the solver's load points on the engines' M6 pins.

=====  ============================================  ============  ==============
Net    Worst cell                                    Median cell   Engine pins
=====  ============================================  ============  ==============
VDD    11.3 mV (1.62%), place9798 (308.1, 24.6 um)   1.6 mV        7.8 mV (1.11%)
VSS    12.0 mV (1.71%), place9801 (308.0, 24.3 um)   1.3 mV        7.8 mV (1.11%)
=====  ============================================  ============  ==============

6 Not Checked
-------------

* No top was routed with grid E. Sign-off's ``ir`` check needs a top built
  from the floorplan with the new grid. Until then ``make bumps-check`` fails
  on R24's database, whose grid the generator rejects.
* DRC of the new M8 and M9 straps and their vias was not run (2 um straps
  1.125 um apart, V7 arrays between 0.544 um and 2 um straps, V8 arrays at a
  cut pitch of 0.114 um), nor of the M5 straps 0.5 um from the engines.
* The denser M5 straps and their stacks take more of M3 to M5 in the strips,
  and the south strip was not routed with them.
* The currents are R24's. The next top's placement, with its own buffers in
  the south strip, moves the local drop there.
* The solver loads each engine at nodes on its pins and not over its area.
  The engine's own drop from its M6 pins, 3.2 mV (0.46%) in its sign-off,
  comes on top of the engine-pin figures.
* Current density was not checked, since ASAP7 gives no limits.
