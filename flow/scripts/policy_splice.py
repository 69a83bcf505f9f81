#-------------------------------------------------------------------------------
# policy_splice.py  New wires of the policy ECO into its placed database
#-------------------------------------------------------------------------------
# The changed nets and the nets released in routing take their new wires,
# as the last round of policy_route.tcl lists them.
# Both databases come from one file, and the routed copy changed no cell, so
# layers, vias and pins have the same ids in both, and a wire's data appends
# unchanged. Each copy is compared with its route shape by shape.

import os
import sys

import odb

RESULTS = os.environ["RESULTS_DIR"]


def fail(message):
    print(f"[ERROR FLW-0961] Policy splice: {message}")
    sys.exit(1)


def read(name):
    db = odb.read_db(odb.dbDatabase.create(), os.path.join(RESULTS, name))
    if db is None or db.getChip() is None:
        fail(f"cannot read {name}")
    return db


def shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            box = shape.getBox()
            if shape.isVia():
                name = (shape.getTechVia() or shape.getVia()).getName()
            else:
                name = shape.getTechLayer().getName()
            found.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


def main():
    target_db = read("policy_placed.odb")
    source_db = read("policy_routed.odb")
    target = target_db.getChip().getBlock()
    source = source_db.getChip().getBlock()
    # The nets that the last round of policy_route.tcl routed
    path = os.path.join(RESULTS, "policy_routed_nets.txt")
    if not os.path.exists(path):
        fail("no policy_routed_nets.txt")
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        fail("policy_routed_nets.txt lists no net")

    layers = {}
    for name in names:
        routed = source.findNet(name)
        net = target.findNet(name)
        if routed is None or net is None:
            fail(f"net {name} is missing")
        if routed.getWire() is None:
            fail(f"net {name} was not routed")
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        wire = odb.dbWire.create(net)
        wire.append(routed.getWire())
        copied = shapes(wire)
        if copied != shapes(routed.getWire()):
            fail(f"the copy of net {name} differs from its route")
        for guide in list(net.getGuides()):
            odb.dbGuide.destroy(guide)
        for shape in copied:
            layers[shape[0]] = layers.get(shape[0], 0) + 1
        pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
        routed_pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in routed.getITerms()}
        if pins != routed_pins:
            fail(f"net {name} has other pins in the routed copy")
    odb.write_db(target_db, os.path.join(RESULTS, "6_1_fill.odb"))
    print(f"Policy splice: {len(names)} nets, shapes by layer and via "
          + ", ".join(f"{name} {count}" for name, count in sorted(layers.items())))


main()
