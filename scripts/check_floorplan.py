#!/usr/bin/env -S openroad -no_init -no_splash -exit -python
#-------------------------------------------------------------------------------
# check_floorplan.py  Floorplan and scan rules of a placed level
#-------------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

import odb

#-------------------------------------------------------------------------------
# Targets
#-------------------------------------------------------------------------------
# The outline gives 52% at the finished engine's cell area. The tree and its
# hold repair add about 6 points after placement (R23: 3,507 to 3,949 um2), so
# a placed engine may lie that much lower.
UTILIZATION = 52.0
TOLERANCE   = 4.0
BEFORE_TREE = 8.0
TIER        = 84.0
TIER_GAP    = 0.192

# Worst local cell density: the share of the free area that cells cover in any
# 10 x 10 um window, stepped by 2 um. The engine routed globally without
# overflow with a window at 71.4% (R29), and not with one at 84.6% (R27).
WINDOW        = 10.0
WINDOW_STEP   = 2.0
LOCAL_DENSITY = 75.0

MACRO_SIZES = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0)}
HALO        = 0.5
MIN_CHANNEL = 10.5
TOP_LAYER   = {"cls_engine": "M6", "cls_top": "M7"}
PIN_LAYERS  = {"M4", "M5"}

# Wrapper instance: tier (1 is south) and column (0 to 3, west to east)
ENGINE_SLOTS = {
    "u_sa_hi":     (1, 0), "u_sa_lo":     (1, 1), "u_da_hi":     (1, 2), "u_da_lo":     (1, 3),
    "u_sp_trie":   (2, 0), "u_dp_trie":   (2, 1), "u_addr_pair": (2, 2),
    "u_final0":    (3, 0), "u_final1":    (3, 1), "u_action":    (3, 2), "u_port_pair": (3, 3),
}

ENGINES         = 8
ENGINE_CHANNEL  = 10.0
MAX_CHANNEL     = 12.0
SOUTH_STRIP     = 20.0
NORTH_STRIP     = 30.0
TOP_CHAINS      = {"core_clk": 1, "fabric_clk": 1}


class Checks:
    def __init__(self):
        self.failed = 0
        self.broken = 0

    def rule(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {name}{'  ' + detail if detail else ''}")
        if not passed:
            self.failed += 1

    def cannot(self, name, detail):
        print(f"ERROR {name}  {detail}")
        self.broken += 1


def read_config(path):
    settings = {}
    with open(path) as config:
        text = re.sub(r"\\\n", " ", config.read())
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = re.sub(r"\s+", " ", match.group(2))
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def synchronizers(netlist, modules):
    # Instances of the kept synchronizer modules, parameter variants included
    found = []
    with open(netlist) as text:
        for line in text:
            match = re.match(r"^\s*\\?(\S+)\s+\\?(\S+)\s*\($", line)
            if match and any(re.search(rf"(^|\\){module}(\\|$)", match.group(1)) for module in modules):
                found.append(match.group(2) + "/")
    return found


def pin_side(block, bterm):
    die = block.getDieArea()
    sides = set()
    layers = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layers.add(box.getTechLayer().getName())
            if box.yMin() == die.yMin():
                sides.add("south")
            if box.yMax() == die.yMax():
                sides.add("north")
            if box.xMin() == die.xMin():
                sides.add("west")
            if box.xMax() == die.xMax():
                sides.add("east")
    return sides, layers


#-------------------------------------------------------------------------------
# Rules of both levels
#-------------------------------------------------------------------------------
def check_pins(checks, block, side_of):
    wrong = []
    layers_used = set()
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not bterm.getBPins():
            unplaced.append(bterm.getName())
            continue
        sides, layers = pin_side(block, bterm)
        layers_used |= layers
        if sides != {side_of(bterm.getName())}:
            wrong.append(f"{bterm.getName()} on {sorted(sides) or 'no edge'}")
    checks.rule("pins placed", not unplaced, ", ".join(unplaced[:5]))
    checks.rule("pin sides", not wrong, "; ".join(wrong[:5]))
    checks.rule("pin layers", layers_used <= PIN_LAYERS, f"{sorted(layers_used)}")


def check_layers(checks, block, settings, level):
    top = TOP_LAYER[level]
    checks.rule("MAX_ROUTING_LAYER", settings.get("MAX_ROUTING_LAYER") == top,
                f"config {settings.get('MAX_ROUTING_LAYER')}, rule {top}")
    tech = block.getDataBase().getTech()
    layer = tech.findRoutingLayer(block.getMaxRoutingLayer())
    checks.rule("database routing layers", layer is not None and layer.getName() == top,
                f"database {layer.getName() if layer else None}")
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.getTechLayer().getRoutingLevel() > tech.findLayer(top).getRoutingLevel():
                    high.append(net.getName())
    checks.rule(f"signal shapes up to {top}", not high, ", ".join(high[:5]))
    if level == "cls_engine":
        supply = set()
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                for wire in net.getSWires():
                    for box in wire.getWires():
                        layer = box.getTechLayer() if not box.isVia() else None
                        if layer is not None:
                            supply.add(layer.getName())
        checks.rule("engine supply up to M6", supply and max(supply, key=lambda name: int(name[1:])) == "M6",
                    f"{sorted(supply)}")


def trace(start_net, port_names):
    # Follows a net through buffers and inverters to the scan inputs and ports
    found = []
    nets = [start_net]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getName() in port_names:
                found.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and master.startswith("SDF"):
                found.append(("flop", inst))
            elif inst.getMaster().isBlock():
                found.append(("macro", f"{inst.getName()}/{pin}"))
            elif re.match(r"^(BUF|INV|HB)", master):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        nets.append(output.getNet())
    return found


def check_scan(checks, block, netlist, settings):
    modules = settings.get("SCAN_EXCLUDE_MODULES", "").split()
    if not os.path.exists(netlist):
        checks.cannot("scan flops", f"{netlist} not found")
        return
    excluded = synchronizers(netlist, modules)
    plain = []
    scan = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if re.match(r"^DFF", master) and not any(inst.getName().startswith(p) for p in excluded):
            plain.append(inst.getName())
        if master.startswith("SDF"):
            scan.append(inst.getName())
    checks.rule("no plain flop outside synchronizers", not plain,
                f"{len(plain)} left, e.g. {', '.join(plain[:3])}" if plain else f"{len(scan)} scan flops")

    chains = settings.get("SCAN_CHAINS", "").split()
    if len(chains) % 3:
        checks.cannot("scan chains", "SCAN_CHAINS is not a list of clock, input and output")
        return
    outputs = {chains[i + 2] for i in range(0, len(chains), 3)}
    on_chain = set()
    for i in range(0, len(chains), 3):
        clock, scan_in, scan_out = chains[i:i + 3]
        bterm = block.findBTerm(scan_in)
        if bterm is None or bterm.getNet() is None:
            checks.rule(f"chain {scan_in}", False, "scan input unconnected")
            continue
        net = bterm.getNet()
        length = 0
        ended = False
        problem = ""
        while True:
            found = trace(net, outputs)
            flops = [item for kind, item in found if kind == "flop"]
            ports = [item for kind, item in found if kind == "port"]
            if ports and not flops:
                ended = ports == [scan_out]
                problem = "" if ended else f"ends on {ports}"
                break
            if len(flops) != 1 or ports:
                problem = f"{len(flops)} scan inputs and {ports} after {length} flops"
                break
            flop = flops[0]
            if flop.getName() in on_chain:
                problem = f"{flop.getName()} is on a chain twice"
                break
            on_chain.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
            if net is None:
                problem = f"{flop.getName()} has no output net"
                break
        checks.rule(f"chain {scan_in} to {scan_out}", ended and length > 0,
                    f"{length} flops on {clock}" if ended else problem)
    missing = len(scan) - len(on_chain)
    checks.rule("every scan flop on a chain", missing == 0, f"{missing} not on a chain" if missing else "")


def check_local_density(checks, block, macros):
    # Cell area and macro area on a grid of WINDOW_STEP squares, summed over
    # each window
    core = block.getCoreArea()
    step = WINDOW_STEP
    span = int(round(WINDOW / step))
    columns = int(math.ceil(microns(block, core.dx()) / step))
    rows = int(math.ceil(microns(block, core.dy()) / step))
    cells = [[0.0] * columns for _ in range(rows)]
    blocked = [[0.0] * columns for _ in range(rows)]

    def spread(grid, box, weight=1.0):
        x1 = microns(block, box.xMin() - core.xMin())
        x2 = microns(block, box.xMax() - core.xMin())
        y1 = microns(block, box.yMin() - core.yMin())
        y2 = microns(block, box.yMax() - core.yMin())
        for row in range(max(0, int(y1 // step)), min(rows, int(math.ceil(y2 / step)))):
            dy = min(y2, (row + 1) * step) - max(y1, row * step)
            for column in range(max(0, int(x1 // step)), min(columns, int(math.ceil(x2 / step)))):
                dx = min(x2, (column + 1) * step) - max(x1, column * step)
                if dx > 0 and dy > 0:
                    grid[row][column] += dx * dy * weight

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            spread(blocked, inst.getBBox())
        elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER") and inst.isPlaced():
            spread(cells, inst.getBBox())
    worst = (0.0, 0, 0)
    for row in range(rows - span + 1):
        for column in range(columns - span + 1):
            used = sum(cells[r][c] for r in range(row, row + span) for c in range(column, column + span))
            macro = sum(blocked[r][c] for r in range(row, row + span) for c in range(column, column + span))
            free = WINDOW * WINDOW - macro
            if free < WINDOW * WINDOW / 2:
                continue
            share = 100.0 * used / free
            if share > worst[0]:
                worst = (share, column, row)
    share, column, row = worst
    x = microns(block, core.xMin()) + column * step
    y = microns(block, core.yMin()) + row * step
    checks.rule("local cell density", share <= LOCAL_DENSITY,
                f"worst {share:.1f}% in the {WINDOW:.0f} um window at ({x:.1f}, {y:.1f}) um, "
                f"limit {LOCAL_DENSITY:.0f}%")


#-------------------------------------------------------------------------------
# Engine rules
#-------------------------------------------------------------------------------
def check_engine(checks, block, settings):
    core = block.getCoreArea()
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            match = re.match(r"^(u_\w+)[./]u_macro$", inst.getName())
            macros[match.group(1) if match else inst.getName()] = inst
    extra = sorted(set(macros) - set(ENGINE_SLOTS))
    missing = sorted(set(ENGINE_SLOTS) - set(macros))
    checks.rule("macro slots", not extra and not missing,
                f"extra {extra}, missing {missing}" if extra or missing else f"{len(macros)} macros")
    if set(macros) != set(ENGINE_SLOTS):
        return

    # Sizes, orientation and tiers
    wrong = []
    for wrapper, inst in macros.items():
        master = inst.getMaster()
        size = (microns(block, master.getWidth()), microns(block, master.getHeight()))
        expected = MACRO_SIZES.get(master.getName())
        if expected is None or abs(size[0] - expected[0]) > 1e-3 or abs(size[1] - expected[1]) > 1e-3:
            wrong.append(f"{wrapper} {master.getName()} {size[0]:.2f} x {size[1]:.2f}")
    checks.rule("macro sizes", not wrong, "; ".join(wrong))

    wrong = []
    for wrapper, inst in macros.items():
        column = ENGINE_SLOTS[wrapper][1]
        expected = "MY" if column % 2 == 0 else "R0"
        if inst.getOrient() != expected:
            wrong.append(f"{wrapper} {inst.getOrient()}, not {expected}")
    checks.rule("macro orientation", not wrong, "; ".join(wrong))

    # Tiers by the macros' north edges, since the 256x64 macro sits in the
    # north half of its slot
    rows = sorted({inst.getBBox().yMax() for inst in macros.values()})
    wrong = []
    for wrapper, inst in macros.items():
        tier = rows.index(inst.getBBox().yMax()) + 1 if len(rows) == 3 else 0
        if tier != ENGINE_SLOTS[wrapper][0]:
            wrong.append(f"{wrapper} in tier {tier}")
    # The tiers stand one gap of four M4 pitches apart (engine_macros.tcl).
    if len(rows) == 3 and any(abs(microns(block, rows[i + 1] - rows[i]) - TIER - TIER_GAP) > 1e-3 for i in range(2)):
        wrong.append(f"tiers not {TIER_GAP} um apart")
    checks.rule("macro tiers", len(rows) == 3 and not wrong, "; ".join([f"{len(rows)} tier rows"] + wrong))

    # Columns, channels and abutting backs
    wrong = []
    channels = []
    for wrapper, inst in macros.items():
        tier, column = ENGINE_SLOTS[wrapper]
        box = inst.getBBox()
        neighbour = [w for w, (t, c) in ENGINE_SLOTS.items() if t == tier and c == column + 1]
        if column == 0 and box.xMin() != core.xMin():
            wrong.append(f"{wrapper} not flush west")
        if column == 3 and box.xMax() != core.xMax():
            wrong.append(f"{wrapper} not flush east")
        if neighbour:
            space = microns(block, macros[neighbour[0]].getBBox().xMin() - box.xMax())
            if column in (0, 2):
                channels.append(space)
                if space < MIN_CHANNEL:
                    wrong.append(f"channel after {wrapper} {space:.3f} um")
            if column == 1 and space != 0:
                wrong.append(f"backs after {wrapper} {space:.3f} um apart")
    checks.rule("pairs and channels", not wrong,
                "; ".join(wrong) if wrong else f"channels {min(channels):.3f} to {max(channels):.3f} um")

    # Keep-outs
    wrong = []
    margin = int(HALO * block.getDbUnitsPerMicron()) - 1
    for wrapper, inst in macros.items():
        halo = inst.getHalo()
        if halo is None or min(-halo.xMin(), -halo.yMin(), halo.xMax(), halo.yMax()) < margin + 1:
            wrong.append(f"{wrapper} has no {HALO} um halo")
        box = inst.getBBox()
        for row in block.getRows():
            r = row.getBBox()
            if (r.xMin() < box.xMax() + margin and box.xMin() - margin < r.xMax() and
                    r.yMin() < box.yMax() + margin and box.yMin() - margin < r.yMax()):
                wrong.append(f"row {row.getName()} inside the halo of {wrapper}")
                break
    checks.rule("macro halos", not wrong, "; ".join(wrong[:5]))

    # Utilization outside the macros
    # Taps, fill and decap carry no logic and are left out.
    cells = sum(area(block, inst.getMaster()) for inst in block.getInsts()
                if not inst.getMaster().isBlock()
                and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER"))
    macro_area = sum(area(block, inst.getMaster()) for inst in macros.values())
    free = microns(block, core.dx()) * microns(block, core.dy()) - macro_area
    utilization = 100.0 * cells / free
    lowest = UTILIZATION - BEFORE_TREE
    checks.rule("utilization outside the macros", lowest <= utilization <= UTILIZATION + TOLERANCE,
                f"{utilization:.1f}% against {lowest} to {UTILIZATION + TOLERANCE}, core "
                f"{microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um")

    check_local_density(checks, block, list(macros.values()))

    check_pins(checks, block, lambda name: "south" if name.startswith("key_") else "north")


#-------------------------------------------------------------------------------
# Top rules
#-------------------------------------------------------------------------------
def check_top(checks, block):
    core = block.getCoreArea()
    engines = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "cls_engine":
            engines[inst.getName()] = inst
    names = [f"u_engine{index}" for index in range(ENGINES)]
    checks.rule("engine instances", sorted(engines) == sorted(names), f"{sorted(engines)}")
    if sorted(engines) != sorted(names):
        return
    wrong = []
    for index, name in enumerate(names):
        inst = engines[name]
        if inst.getOrient() != "R0":
            wrong.append(f"{name} {inst.getOrient()}")
        if index:
            space = microns(block, inst.getBBox().xMin() - engines[names[index - 1]].getBBox().xMax())
            if not ENGINE_CHANNEL <= space <= MAX_CHANNEL + 1e-6:
                wrong.append(f"{space:.2f} um before {name}")
        south = microns(block, inst.getBBox().yMin() - core.yMin())
        north = microns(block, core.yMax() - inst.getBBox().yMax())
        if south < SOUTH_STRIP or north < NORTH_STRIP:
            wrong.append(f"{name} leaves {south:.1f} um south and {north:.1f} um north")
    checks.rule("engine row", not wrong, "; ".join(wrong[:5]))

    def side(name):
        if name.startswith("key"):
            return "west"
        if name.startswith("result"):
            return "east"
        return "north"
    check_pins(checks, block, side)

    wrong = []
    for index, name in enumerate(names):
        inst = engines[name]
        for chain in range(4):
            bit = 4 * index + chain
            top_in = block.findBTerm(f"scan_in[{bit}]")
            found = trace(top_in.getNet(), set()) if top_in and top_in.getNet() else []
            if ("macro", f"{name}/scan_in[{chain}]") not in found:
                wrong.append(f"scan_in[{bit}] misses {name}/scan_in[{chain}]")
            out = inst.findITerm(f"scan_out[{chain}]")
            found = trace(out.getNet(), {f"scan_out[{bit}]"}) if out and out.getNet() else []
            if ("port", f"scan_out[{bit}]") not in found:
                wrong.append(f"{name}/scan_out[{chain}] misses scan_out[{bit}]")
    checks.rule("engine chains pass through", not wrong, "; ".join(wrong[:5]))


#-------------------------------------------------------------------------------
# Main
#-------------------------------------------------------------------------------
# Exits with 1 when a rule fails and with 2 when a rule can't be judged
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(os.environ.get("RESULTS_DIR", ""), "3_place.odb"))
    parser.add_argument("--config", default=os.environ.get("CHECK_CONFIG"))
    parser.add_argument("--level", default=os.environ.get("DESIGN_NAME"))
    parser.add_argument("--synth", help="synthesis netlist; default 1_2_yosys.v beside the database")
    options = parser.parse_args()
    checks = Checks()
    if options.level not in TOP_LAYER:
        checks.cannot("level", f"unknown level {options.level}")
    elif not options.config or not os.path.exists(options.config):
        checks.cannot("config", f"{options.config} not found")
    elif not os.path.exists(options.odb):
        checks.cannot("database", f"{options.odb} not found")
    else:
        settings = read_config(options.config)
        db = odb.read_db(odb.dbDatabase.create(), options.odb)
        block = db.getChip().getBlock()
        print(f"Checking {options.odb} as {options.level}")
        if options.level == "cls_engine":
            check_engine(checks, block, settings)
        else:
            check_top(checks, block)
        check_layers(checks, block, settings, options.level)
        netlist = options.synth or os.path.join(os.path.dirname(os.path.abspath(options.odb)), "1_2_yosys.v")
        check_scan(checks, block, netlist, settings)
    if checks.broken:
        print(f"check_floorplan: {checks.broken} rules could not be judged")
        sys.exit(2)
    if checks.failed:
        print(f"check_floorplan: {checks.failed} rules failed")
        sys.exit(1)
    print("check_floorplan: all rules passed")


main()
