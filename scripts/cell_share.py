#!/usr/bin/env -S openroad -no_init -no_splash -exit -threads 1 -python
#-------------------------------------------------------------------------------
# cell_share.py  SLVT and gated-flop shares of the final levels
#-------------------------------------------------------------------------------

import argparse
import os
import re
import sys

import odb

#-------------------------------------------------------------------------------
# Limits
#-------------------------------------------------------------------------------
SLVT_LIMIT  = 32.0
GATED_LIMIT = 90.0
ENGINES     = 8

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
KIT_LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
)]

# Taps, fill and decap carry no logic, and fill is placed in every VT, so
# they are left out of the cell count.
PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
THROUGH  = re.compile(r"^(BUF|INV|HB|CKBUF|CKINV)")
TIE_HIGH = re.compile(r"^TIEHI")


class Unreadable(Exception):
    pass


#-------------------------------------------------------------------------------
# Input
#-------------------------------------------------------------------------------
# A damaged database aborts the reader instead of raising an error, so it is
# read once in a child process first.
def readable(path):
    child = os.fork()
    if child == 0:
        quiet = os.open(os.devnull, os.O_WRONLY)
        os.dup2(quiet, 1)
        os.dup2(quiet, 2)
        odb.read_db(odb.dbDatabase.create(), path)
        os._exit(0)
    _, status = os.waitpid(child, 0)
    return status == 0


# Returns the block with the objects that own it, which must outlive it
def load(path, top, lefs):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} not found")
    if path.endswith(".odb"):
        if not readable(path):
            raise Unreadable(f"{path} is not a readable database")
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        owners = (db,)
    elif path.endswith(".v"):
        from openroad import Design, Tech
        tech = Tech()
        for lef in KIT_LEFS + lefs:
            if not os.path.isfile(lef):
                raise Unreadable(f"LEF {lef} not found")
            tech.readLef(lef)
        design = Design(tech)
        design.readVerilog(path)
        design.link(top)
        db = tech.getDB()
        owners = (tech, design)
    else:
        raise Unreadable(f"{path} is neither a .odb database nor a .v netlist")
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None or block.getName() != top:
        raise Unreadable(f"{path} holds no block {top}")
    return block, owners


#-------------------------------------------------------------------------------
# Counts
#-------------------------------------------------------------------------------
def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL]


def input_net(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0].getNet() if len(inputs) == 1 else None


def enable_tied_high(gate):
    enable = gate.findITerm("ENA")
    net = enable.getNet() if enable else None
    if net is None:
        return True
    drivers = [iterm.getInst().getMaster().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
    return any(TIE_HIGH.match(name) for name in drivers)


def clock_source(clock_pin):
    # Walks back through buffers and inverters to a clock gate or a port
    net = clock_pin.getNet()
    for _ in range(64):
        if net is None:
            return "ungated", "unconnected"
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
        if ports:
            return "ungated", ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return "ungated", f"net {net.getName()} with {len(drivers)} drivers"
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            if enable_tied_high(inst):
                return "ungated", f"{inst.getName()} with its enable tied high"
            return "gated", inst.getName()
        if not THROUGH.match(master):
            return "ungated", f"{master} {inst.getName()}"
        net = input_net(inst)
    return "ungated", "a buffer loop"


def measure(block):
    cells = standard_cells(block)
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    flops = 0
    gated = 0
    ungated = {}
    for inst in cells:
        clock_pin = inst.findITerm("CLK")
        if clock_pin is None or inst.getMaster().getName().startswith("ICG"):
            continue
        flops += 1
        kind, source = clock_source(clock_pin)
        if kind == "gated":
            gated += 1
        else:
            ungated.setdefault(source, []).append(inst.getName().replace("\\", ""))
    return {"cells": len(cells), "slvt": slvt, "flops": flops, "gated": gated, "ungated": ungated}


#-------------------------------------------------------------------------------
# Report
#-------------------------------------------------------------------------------
def judge(name, part, whole, limit, at_most):
    if whole == 0:
        print(f"ERROR {name}  nothing to count")
        return False
    share = 100.0 * part / whole
    passed = share <= limit if at_most else share >= limit
    bound = "at most" if at_most else "at least"
    print(f"{'PASS' if passed else 'FAIL'}  {name}  {part} of {whole}, {share:.1f}% ({bound} {limit:g}%)")
    return passed


def report(level, counts):
    passed = judge(f"{level} SLVT cells", counts["slvt"], counts["cells"], SLVT_LIMIT, True)
    passed &= judge(f"{level} gated flops", counts["gated"], counts["flops"], GATED_LIMIT, False)
    for source, flops in sorted(counts["ungated"].items(), key=lambda entry: -len(entry[1])):
        print(f"      {len(flops):6d} ungated from {source}, e.g. {', '.join(flops[:3])}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", help="final cls_engine database (.odb) or netlist (.v)")
    parser.add_argument("--top", help="final cls_top database (.odb) or netlist (.v)")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for a netlist, such as cls_engine.lef")
    options = parser.parse_args()
    if not options.engine and not options.top:
        print("cell_share: give --engine, --top or both")
        sys.exit(1)

    counts = {}
    owners = []
    for level, path in (("cls_engine", options.engine), ("cls_top", options.top)):
        if not path:
            continue
        try:
            block, owner = load(path, level, options.lef)
        except (Unreadable, RuntimeError) as error:
            print(f"ERROR {level}  {error}")
            sys.exit(1)
        owners.append(owner)
        print(f"{level}  {path}")
        counts[level] = measure(block)

    passed = all([report(level, found) for level, found in counts.items()])

    # Whole design, every engine counted
    if len(counts) == 2:
        engine = counts["cls_engine"]
        top = counts["cls_top"]
        passed &= judge(f"design SLVT cells ({ENGINES} engines)", top["slvt"] + ENGINES * engine["slvt"],
                        top["cells"] + ENGINES * engine["cells"], SLVT_LIMIT, True)
        passed &= judge(f"design gated flops ({ENGINES} engines)", top["gated"] + ENGINES * engine["gated"],
                        top["flops"] + ENGINES * engine["flops"], GATED_LIMIT, False)

    print(f"cell_share: {'all limits met' if passed else 'a limit is missed'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
