#!/usr/bin/env python3
#-------------------------------------------------------------------------------
# engine_abstract.py  Edge strips free of blockage in the engine abstract
#-------------------------------------------------------------------------------

import re
import sys

# The abstract blocks every used layer over the whole engine, its edge pins
# included, and the top's router found no access point on them (DRT-0073).
# The M5 and M6 blockages stop 0.3 um short of the north and south edges,
# where the pins are. Probes on the top's floorplan failed with notches in the
# M5 blockage alone and passed with these strips. The engine's M5 straps end
# at its core, 1.08 um inside the edges, so no supply shape lies in the strips.
LAYERS = ("M5", "M6")
DEPTH  = 0.3


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: engine_abstract.py ENGINE.lef")
    path = sys.argv[1]
    text = open(path).read()

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"engine_abstract: no SIZE in {path}")
    width, height = size.group(1), size.group(2)
    if not re.search(r"^\s*OBS\s*$", text, re.M):
        sys.exit(f"engine_abstract: no OBS in {path}")
    obs = re.search(r"^\s*OBS\s*$", text, re.M).start()

    # Edge pins on M5 must exist, or the view is not the placed engine's
    pins = [p for p in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text[:obs], re.M | re.S)
            if p[0] not in ("VDD", "VSS") and re.search(r"LAYER M5 ;", p[1])]
    if not pins:
        sys.exit(f"engine_abstract: no M5 signal pins in {path}")

    # Strips at the edges
    for layer in LAYERS:
        whole = re.compile(rf"(^\s*LAYER {layer} ;\n\s*RECT\s+)0 0 {re.escape(width)} {re.escape(height)} ;", re.M)
        found = whole.search(text, obs)
        if not found:
            sys.exit(f"engine_abstract: no whole-engine {layer} blockage in {path}")
        inner = f"0 {DEPTH:g} {width} {float(height) - DEPTH:.3f} ;"
        text = text[:found.start()] + found.group(1) + inner + text[found.end():]

    open(path, "w").write(text)
    print(f"engine_abstract: {', '.join(LAYERS)} blockages end {DEPTH:g} um from the north and south edges, "
          f"{len(pins)} M5 signal pins")


main()
