#!/usr/bin/env -S openroad -no_init -no_splash -exit -python
#-------------------------------------------------------------------------------
# grid_tracks.py  Share of upright tracks taken by supply straps
#-------------------------------------------------------------------------------

import argparse
import sys

import odb

MASTER  = "cls_engine"
RAILS   = ("VDD", "VSS")
# A minimum-width wire on a track next to a strap wider than 33 nm keeps
# 72 nm from it (the spacing tables of M5 and M7).
SPACING = 0.072

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--layer", default="M7")
parser.add_argument("--at", type=float, help="height in um of a line across the die, in place of the engines")
args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
LAYER = args.layer
layer = database.getTech().findLayer(LAYER)
if layer is None:
    sys.exit(f"grid_tracks: no layer {LAYER}")
half = layer.getWidth() / 2 + SPACING * dbu

# Track positions across the upright layer
grid = block.findTrackGrid(layer)
if grid is None:
    sys.exit(f"grid_tracks: no {LAYER} tracks")
tracks = sorted(set(grid.getGridX()))

# Upright straps on the layer
engines = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == MASTER]
if not engines:
    sys.exit(f"grid_tracks: no {MASTER} instance")
straps = []
for rail in RAILS:
    for swire in block.findNet(rail).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == LAYER and box.getDY() > box.getDX():
                straps.append((box.xMin(), box.xMax(), box.yMin(), box.yMax()))

# Tracks over each engine, and those that a strap over its whole height takes,
# or tracks across the die at one height
if args.at is None:
    spans = [(e.xMin(), e.xMax(), e.yMin(), e.yMax()) for e in engines]
    where = f"over the {len(engines)} engines"
else:
    die = block.getDieArea()
    height = round(args.at * dbu)
    spans = [(die.xMin(), die.xMax(), height, height)]
    where = f"across the die at y = {args.at:g} um"
total = taken = 0
for left, right, low, high in spans:
    over = [x for x in tracks if left <= x <= right]
    across = [s for s in straps if s[2] <= low and s[3] >= high]
    blocked = [x for x in over if any(s[0] - half < x < s[1] + half for s in across)]
    total += len(over)
    taken += len(blocked)
widths = sorted({(s[1] - s[0]) / dbu for s in straps})
print(f"grid_tracks: {taken} of {total} {LAYER} tracks {where} taken by supply straps "
      f"({100 * taken / total:.1f}%), strap widths {', '.join(f'{w:g}' for w in widths)} um")
