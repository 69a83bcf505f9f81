#-------------------------------------------------------------------------------
# eco_changes.py  Cells an ECO moved, resized, added and removed
#-------------------------------------------------------------------------------
# openroad -python scripts/eco_changes.py --start BASE.odb --final ECO.odb

import argparse
import os
import sys

import odb


def fail(message):
    print(f"ECO CHANGES FAIL: {message}")
    sys.exit(1)


def block(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"cannot read {path}")
    return db.getChip().getBlock()


def cells(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        found[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient(),
                                 master.isFiller())
    return found


# Supply wires
# The grid's wires below the frozen layers are not compared by the sign-off's
# frozen check, so each shape of the supply nets is compared here.
def supply_shapes(block):
    found = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        shapes = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getName() if via else "via"
                else:
                    layer = box.getTechLayer().getName()
                shapes.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        found[net.getName()] = sorted(shapes)
    return found


def main():
    parser = argparse.ArgumentParser(description="Lists the cells that an ECO changed against its start.")
    parser.add_argument("--start", required=True, help="database the ECO started from")
    parser.add_argument("--final", required=True, help="database the ECO wrote")
    parser.add_argument("--max-moved", type=int, default=300, help="the specification's limit of moved cells")
    parser.add_argument("--max-added", type=int, default=100, help="the specification's limit of added cells")
    options = parser.parse_args()

    if os.path.realpath(options.start) == os.path.realpath(options.final):
        fail(f"start and final are the same file {options.start}")
    start_block = block(options.start)
    final_block = block(options.final)
    if start_block.getName() != final_block.getName():
        fail(f"the start is block {start_block.getName()}, the final block {final_block.getName()}")
    start = cells(start_block)
    final = cells(final_block)
    if not start:
        fail(f"{options.start} holds no cell")

    # Fill is counted apart, since it follows the cells around it.
    lists = {"added": [], "removed": [], "resized": [], "moved": []}
    fill = {"added": 0, "removed": 0, "moved": 0}
    for name, (master, location, orient, filler) in sorted(final.items()):
        if name not in start:
            if filler:
                fill["added"] += 1
            else:
                lists["added"].append(f"{name} {master}")
            continue
        old_master, old_location, old_orient, _ = start[name]
        if filler:
            if (old_master, old_location, old_orient) != (master, location, orient):
                fill["moved"] += 1
            continue
        if old_master != master:
            lists["resized"].append(f"{name} {old_master} -> {master}")
        if old_location != location or old_orient != orient:
            lists["moved"].append(f"{name} {master} ({old_location[0]} {old_location[1]}) -> "
                                  f"({location[0]} {location[1]})")
    for name, (master, _, _, filler) in sorted(start.items()):
        if name not in final:
            if filler:
                fill["removed"] += 1
            else:
                lists["removed"].append(f"{name} {master}")

    for kind in ("added", "removed", "resized", "moved"):
        print(f"{kind} {len(lists[kind])}")
        for item in lists[kind]:
            print(f"  {kind} {item}")
    print(f"fill: {fill['added']} added, {fill['removed']} removed, {fill['moved']} changed")

    problems = []
    start_supply = supply_shapes(start_block)
    final_supply = supply_shapes(final_block)
    if not start_supply or not any(start_supply.values()):
        problems.append(f"{options.start} has no supply wires")
    for name in sorted(set(start_supply) | set(final_supply)):
        before, after = start_supply.get(name, []), final_supply.get(name, [])
        if before != after:
            problems.append(f"supply net {name}: {len(before)} shapes in the start, {len(after)} in the final, "
                            f"{len(set(before) ^ set(after))} differ")
        else:
            print(f"supply {name}: {len(after)} shapes unchanged")
    if len(lists["moved"]) > options.max_moved:
        problems.append(f"{len(lists['moved'])} cells moved, at most {options.max_moved}")
    if len(lists["added"]) > options.max_added:
        problems.append(f"{len(lists['added'])} cells added, at most {options.max_added}")
    if problems:
        fail("; ".join(problems))
    print(f"ECO CHANGES PASS: {len(lists['added'])} added, {len(lists['removed'])} removed, "
          f"{len(lists['resized'])} resized, {len(lists['moved'])} moved")


main()
