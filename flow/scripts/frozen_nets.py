#-------------------------------------------------------------------------------
# frozen_nets.py  Signal nets with wires on given layers
#-------------------------------------------------------------------------------
# openroad -python frozen_nets.py DATABASE OUT LAYER...

import sys

import odb

WIRE = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
        odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA)


def wire_layers(net):
    found = set()
    wire = net.getWire()
    if wire is None:
        return found
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            return found
        if step in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if step == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            found.update(layer.getName() for layer in (via.getTopLayer(), via.getBottomLayer()))
        elif step in WIRE:
            found.add(decoder.getLayer().getName())


def main():
    if len(sys.argv) < 4:
        print("usage: openroad -python frozen_nets.py DATABASE OUT LAYER...", file=sys.stderr)
        sys.exit(2)
    database, out, layers = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    db = odb.read_db(odb.dbDatabase.create(), database)
    if db is None or db.getChip() is None:
        print(f"frozen_nets: cannot read {database}", file=sys.stderr)
        sys.exit(1)
    block = db.getChip().getBlock()
    names = sorted(net.getName() for net in block.getNets()
                   if not net.isSpecial() and wire_layers(net) & layers)
    with open(out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in names))
    print(f"{len(names)} signal nets with wires on {' '.join(sorted(layers))}")


main()
