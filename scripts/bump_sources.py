#!/usr/bin/env -S openroad -no_init -no_splash -exit -python
#-------------------------------------------------------------------------------
# bump_sources.py  Supply feed points of the top at its bump sites
#-------------------------------------------------------------------------------

import argparse
import sys

import odb

#-------------------------------------------------------------------------------
# Bump array
#-------------------------------------------------------------------------------
# Bumps stand on a 50 um grid centred on the die, alternating between VDD and
# VSS along both axes. A bump's 16 um pad joins every M9 strap of its rail that
# runs under it, over the pad's whole length, which points one strap width
# apart stand for. Each pad must cover a crossing of its rail's M8 and M9
# straps. A pad beside the crossing feeds the grid through several um of M9
# strap, which in R24 put VSS 20 mV above VDD over the whole die.
PITCH  = 50.0
PAD    = 16.0
LAYER  = "M9"
ACROSS = "M8"
RAILS  = ("VDD", "VSS")


def straps(block, net_name, layer, upright):
    """(centre, low edge, high edge, start, end) of each strap, across and along it."""
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"bump_sources: net {net_name} not found")
    found = set()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer:
                continue
            if upright and box.getDY() > box.getDX():
                found.add(((box.xMin() + box.xMax()) / 2, box.xMin(), box.xMax(), box.yMin(), box.yMax()))
            if not upright and box.getDX() > box.getDY():
                found.add(((box.yMin() + box.yMax()) / 2, box.yMin(), box.yMax(), box.xMin(), box.xMax()))
    if not found:
        sys.exit(f"bump_sources: no {layer} straps on {net_name}")
    return sorted(found)


def under(found, centre, span):
    """Straps that run under a pad along their whole width and across its whole span."""
    half = PAD / 2
    return [s for s in found
            if s[1] >= centre - half and s[2] <= centre + half and s[3] <= span - half and s[4] >= span + half]


def place(count, length, found, others):
    """First site of a row or column of count sites: the midpoint between a VDD and
    a VSS strap nearest to the centred site, where every pad covers a strap of
    each rail and lies on the straps that cross them."""
    nominal = (length - (count - 1) * PITCH) / 2
    low = max(s[3] for rail in RAILS for s in others[rail]) + PAD / 2
    high = min(s[4] for rail in RAILS for s in others[rail]) - PAD / 2
    across = (max(s[3] for rail in RAILS for s in found[rail]) + min(s[4] for rail in RAILS for s in found[rail])) / 2
    both = sorted((s[0], rail) for rail in RAILS for s in found[rail])
    middles = [(a[0] + b[0]) / 2 for a, b in zip(both, both[1:]) if a[1] != b[1]]
    for first in sorted(middles, key=lambda middle: abs(middle - nominal)):
        if abs(first - nominal) > PITCH / 2:
            break
        sites = [first + index * PITCH for index in range(count)]
        if sites[0] >= low and sites[-1] <= high and \
           all(under(found[rail], site, across) for rail in RAILS for site in sites):
            return first
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("out")
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu

    # Straps of each rail, in um
    def scaled(found):
        return [tuple(value / dbu for value in strap) for strap in found]
    columns = {rail: scaled(straps(block, rail, LAYER, True)) for rail in RAILS}
    rows = {rail: scaled(straps(block, rail, ACROSS, False)) for rail in RAILS}

    # Sites centred on the die, each pad over one crossing of each rail
    count_x = int((width - PAD) // PITCH) + 1
    count_y = int((height - PAD) // PITCH) + 1
    first_x = place(count_x, width, columns, rows)
    first_y = place(count_y, height, rows, columns)
    if first_x is None or first_y is None:
        sys.exit(f"bump_sources: no {PITCH:g} um array of {count_x} x {count_y} pads lies over a crossing "
                 f"of each rail's {ACROSS} and {LAYER} straps")

    sources = {rail: [] for rail in RAILS}
    for column in range(count_x):
        x = first_x + column * PITCH
        for row in range(count_y):
            y = first_y + row * PITCH
            rail = RAILS[(row + column) % 2]
            landing = under(columns[rail], x, y)
            if not landing or not under(rows[rail], y, x):
                sys.exit(f"bump_sources: the {rail} pad at ({x:.3f}, {y:.3f}) covers no crossing of its "
                         f"{ACROSS} and {LAYER} straps")
            for strap in landing:
                step = strap[2] - strap[1]
                points = int(PAD / step + 1e-6)
                for index in range(points):
                    sources[rail].append((strap[0], y + (index - (points - 1) / 2) * step))

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/bump_sources.py from the top's power grid, which is built at floorplan.\n")
        out.write(f"# {count_x} x {count_y} bumps on {PITCH:g} um with {PAD:g} um pads on {LAYER}, "
                  f"die {width:.3f} x {height:.3f} um\n")
        out.write("[power.sources]\n")
        for rail in RAILS:
            points = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in sources[rail])
            out.write(f"{rail} = [{points}]\n")
    sites = {rail: sum(1 for column in range(count_x) for row in range(count_y)
                       if RAILS[(row + column) % 2] == rail) for rail in RAILS}
    print(f"bump_sources: {count_x * count_y} bumps, {sites['VDD']} VDD with {len(sources['VDD'])} points "
          f"and {sites['VSS']} VSS with {len(sources['VSS'])} points")


main()
