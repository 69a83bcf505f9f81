#!/usr/bin/env python3
#-------------------------------------------------------------------------------
# scan_shift.py  Scan chain trace and shift simulation of a netlist
#-------------------------------------------------------------------------------

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT     = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = "/opt/orfs/flow/platforms/asap7"
MODELS   = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
BENCH    = os.path.join(ROOT, "tb", "cls_scan_tb.v")
ENGINES  = 8

problems = []


def problem(message):
    problems.append(message)
    print(f"SCAN FAIL: {message}")


def stop(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def run(command, log, seconds):
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
    except FileNotFoundError:
        stop(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        stop(f"{os.path.basename(command[0])} gave no result within {seconds} s, see {log}")
    return result.returncode, time.time() - start


#-------------------------------------------------------------------------------
# Inputs
#-------------------------------------------------------------------------------
# An .odb is written out as Verilog without its physical-only cells.
WRITE_NETLIST = """
read_db {odb}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{ set signal 1 }}
    }}
    if {{!$signal}} {{ lappend physical [$master getName] }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def netlist_file(path, work, name, seconds):
    if not os.path.isfile(path):
        stop(f"netlist {path} not found")
    if not path.endswith(".odb"):
        return path
    netlist = os.path.join(work, f"{name}.v")
    script = os.path.join(work, f"{name}_write.tcl")
    with open(script, "w") as handle:
        handle.write(WRITE_NETLIST.format(odb=os.path.abspath(path), netlist=netlist))
    status, _ = run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                    os.path.join(work, f"{name}_write.log"), seconds)
    if status != 0 or not os.path.isfile(netlist):
        stop(f"openroad could not write {netlist}")
    return netlist


# Cell functions come from the kit's Liberty. Cells without a function there
# (the clock gate) take their model from tb/models.
def cell_models(work, seconds):
    libraries = []
    for flavour in ("LVT", "RVT", "SLVT"):
        found = sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_*_{flavour}_TT_nldm_2*.lib*"))
        if not found:
            stop(f"no {flavour} Liberty in {PLATFORM}/lib/NLDM")
        libraries += found
    models = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    status, _ = run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"],
                    os.path.join(work, "cells.log"), seconds)
    if status != 0:
        stop("yosys could not write the cell models")
    return models


CHAIN_LINE = re.compile(r"^(\S+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)$")


def read_chains(path):
    if not os.path.isfile(path):
        stop(f"chain list {path} not found")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = CHAIN_LINE.match(line.strip())
            if not match:
                stop(f"{path}:{number}: cannot read '{line.strip()}'")
            clock, scan_in, scan_out, length = match.groups()
            chains.append((clock, int(scan_in), int(scan_out), int(length)))
    if not chains:
        stop(f"{path} lists no chain")
    return chains


#-------------------------------------------------------------------------------
# Netlist reader
#-------------------------------------------------------------------------------
TOKEN     = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTION = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)")


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", " ", re.sub(r"//[^\n]*", " ", text), flags=re.S)


def port_directions(path, table):
    with open(path) as handle:
        text = strip_comments(handle.read())
    for module, body in re.findall(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, flags=re.S):
        ports = table.setdefault(module, {})
        for direction, msb, lsb, name in DIRECTION.findall(body):
            ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)


class Module:
    def __init__(self, name):
        self.name      = name
        self.widths    = {}
        self.ports     = {}
        self.instances = {}
        self.aliases   = {}


def read_netlist(path):
    try:
        return parse_netlist(path)
    except (IndexError, ValueError):
        stop(f"{path}: cannot read the netlist")


def parse_netlist(path):
    with open(path) as handle:
        tokens = TOKEN.findall(strip_comments(handle.read()))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            stop(f"{path}: expected '{expected}' but found '{token}' (token {position})")
        position += 1
        return token

    def bits(module):
        token = take()
        if token == "{":
            result = bits(module)
            while tokens[position] == ",":
                take(",")
                result += bits(module)
            take("}")
            return result
        if "'" in token:
            return ["constant"] * int(token.split("'")[0])
        if tokens[position] == "[":
            take("[")
            msb = int(take())
            if tokens[position] == ":":
                take(":")
                lsb = int(take())
                take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
            take("]")
            return [f"{token}[{msb}]"]
        if token in module.widths:
            msb, lsb = module.widths[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [token]

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        while take() != ";":
            pass
        while tokens[position] != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if tokens[position] == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                while True:
                    name = take()
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if keyword != "wire":
                        module.ports[name] = (keyword, msb, lsb)
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = bits(module)
                take("=")
                right = bits(module)
                take(";")
                for target, source in zip(left, right):
                    module.aliases[target] = source
            else:
                instance = take()
                pins = {}
                take("(")
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = [] if tokens[position] == ")" else bits(module)
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[instance] = (keyword, pins)
        take("endmodule")
        modules[module.name] = module
    return modules


#-------------------------------------------------------------------------------
# Chain trace
#-------------------------------------------------------------------------------
class Graph:
    def __init__(self, module, directions):
        self.module = module
        self.loads  = {}
        self.output = {}
        self.driver = {}
        for instance, (master, pins) in module.instances.items():
            ports = directions.get(master)
            if ports is None:
                stop(f"{module.name}: no model for {master} ({instance})")
            for pin, nets in pins.items():
                if pin not in ports:
                    stop(f"{module.name}: {master} has no pin {pin} ({instance})")
                direction, msb, lsb = ports[pin]
                names = [pin] if msb is None else [f"{pin}[{bit}]" for bit in
                                                   range(msb, lsb + (-1 if msb >= lsb else 1), -1 if msb >= lsb else 1)]
                if len(names) != len(nets):
                    stop(f"{module.name}: {instance}.{pin} has {len(nets)} bits, {master} {len(names)}")
                for name, net in zip(names, nets):
                    net = self.net(net)
                    if direction == "input":
                        self.loads.setdefault(net, []).append((instance, master, name))
                    else:
                        self.output[(instance, name)] = net
                        self.driver[net] = (instance, master)

    def net(self, name):
        seen = set()
        while name in self.module.aliases and name not in seen:
            seen.add(name)
            name = self.module.aliases[name]
        return name

    # Scan targets reached from a net through buffers and inverters
    def targets(self, start, ends):
        found = []
        queue = [(self.net(start), 0, 0, 0)]
        visited = set()
        while queue:
            net, inverted, buffers, inverters = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in ends:
                found.append(("port", ends[net], None, inverted, buffers, inverters))
            for instance, master, pin in self.loads.get(net, []):
                if re.match(r"(BUF|HB)", master) and pin == "A":
                    queue.append((self.output[(instance, "Y")], inverted, buffers + 1, inverters))
                elif master.startswith("INV") and pin == "A":
                    queue.append((self.output[(instance, "Y")], inverted ^ 1, buffers, inverters + 1))
                elif master.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance, master, inverted, buffers, inverters))
                elif master == "cls_engine" and pin.startswith("scan_in["):
                    found.append(("engine", instance, pin, inverted, buffers, inverters))
        return found

    # Whether a pin is fed by a port through buffers only
    def fed_by(self, instance, pin, port):
        pins = self.module.instances[instance][1]
        if len(pins.get(pin, [])) != 1:
            return False
        net = self.net(pins[pin][0])
        for _ in range(1000):
            if net not in self.driver:
                break
            source, master = self.driver[net]
            if not re.match(r"(BUF|HB)", master):
                return False
            net = self.net(self.module.instances[source][1]["A"][0])
        return net == port

    def trace(self, scan_in, ends, engine_chains=None):
        net = f"scan_in[{scan_in}]"
        flops, inverted, buffers, engines = [], 0, [0, 0], []
        seen = set()
        while True:
            found = self.targets(net, ends)
            if len(found) != 1:
                where = flops[-1] if flops else net
                return None, flops, inverted, buffers, engines, \
                    f"{len(found)} scan targets after {where} ({len(flops)} flops in)"
            kind, name, detail, step_inverted, step_buffers, step_inverters = found[0]
            inverted ^= step_inverted
            buffers[0] += step_buffers
            buffers[1] += step_inverters
            if kind == "port":
                return int(name[9:-1]), flops, inverted, buffers, engines, None
            if kind == "flop":
                if detail.startswith("SDFL"):
                    return None, flops, inverted, buffers, engines, f"falling-edge scan flop {name}"
                if name in seen:
                    return None, flops, inverted, buffers, engines, f"loop at {name}"
                seen.add(name)
                flops.append(name)
                inverted ^= 1
                net = self.output[(name, "QN")]
            else:
                chain = int(detail[8:-1])
                if engine_chains is None or chain not in engine_chains:
                    return None, flops, inverted, buffers, engines, f"{name}.{detail} has no engine chain"
                out, length, chain_inverted = engine_chains[chain]
                engines.append((name, chain, out, length))
                inverted ^= chain_inverted
                net = self.output[(name, f"scan_out[{out}]")]
                flops.extend([None] * length)


def check_chains(graph, expected, engine_chains=None):
    if "scan_out" not in graph.module.widths:
        stop(f"{graph.module.name} has no scan_out bus")
    msb, lsb = graph.module.widths["scan_out"]
    ends = {graph.net(f"scan_out[{bit}]"): f"scan_out[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)}
    traced = {}
    on_chain = 0
    for scan_in, (scan_out, length, engine) in sorted(expected.items()):
        out, flops, inverted, buffers, engines, error = graph.trace(scan_in, ends, engine_chains)
        label = f"{graph.module.name} scan_in[{scan_in}]"
        if error:
            problem(f"{label}: {error}")
            continue
        own = [flop for flop in flops if flop]
        on_chain += len(own)
        traced[scan_in] = (out, len(flops), inverted)
        via = f", through {engines[0][0]} chain {engines[0][1]}" if engines else ""
        print(f"TRACE {label} to scan_out[{out}]: {len(flops)} flops, {buffers[0]} buffers, "
              f"{buffers[1]} inverters, polarity {inverted}{via}")
        if out != scan_out:
            problem(f"{label} ends at scan_out[{out}], the chain list gives scan_out[{scan_out}]")
        if len(flops) != length:
            problem(f"{label} holds {len(flops)} flops, the chain list gives {length}")
        if inverted != length % 2:
            problem(f"{label} has polarity {inverted}, {length} inverting flops give {length % 2}")
        if engine is not None and (not engines or engines[0][0] != engine):
            problem(f"{label} does not pass through {engine}")
    scan_flops = sum(1 for master, _ in graph.module.instances.values() if master.startswith("SDF"))
    print(f"TRACE {graph.module.name}: {on_chain} of {scan_flops} scan flops on chains")
    if on_chain != scan_flops:
        problem(f"{graph.module.name}: {scan_flops - on_chain} scan flops are not on a complete chain")

    # Scan enable of flops and clock gates
    for prefix, pin in (("SDF", "SE"), ("ICG", "SE"), ("cls_engine", "scan_en")):
        cells = [name for name, (master, _) in graph.module.instances.items() if master.startswith(prefix)]
        loose = [name for name in cells if not graph.fed_by(name, pin, "scan_en")]
        if cells:
            print(f"TRACE {graph.module.name}: {len(cells) - len(loose)} of {len(cells)} {prefix} {pin} pins on scan_en")
        if loose:
            problem(f"{graph.module.name}: {pin} of {len(loose)} {prefix} cells not fed by scan_en, first {loose[0]}")
    return traced


#-------------------------------------------------------------------------------
# Main
#-------------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and shifts a pattern through them.")
parser.add_argument("--work", required=True, help="build folder")
parser.add_argument("--engine", nargs=2, required=True, metavar=("NETLIST", "CHAINS"),
                    help="engine netlist (.v or .odb) and its scan_chains.txt")
parser.add_argument("--top", nargs=2, metavar=("NETLIST", "CHAINS"),
                    help="top netlist (.v or .odb) and its scan_chains.txt, simulated with the engine")
parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
parser.add_argument("--seconds", type=int, default=1800, help="limit of each tool run")
parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulating")
options = parser.parse_args()

start = time.time()
work = os.path.abspath(options.work)
os.makedirs(work, exist_ok=True)
for tool in ("yosys", "iverilog" if options.simulator == "icarus" else "verilator"):
    if not shutil.which(tool):
        stop(f"{tool} not found")

# Netlists and models
engine_netlist = netlist_file(options.engine[0], work, "engine", options.seconds)
engine_list    = read_chains(options.engine[1])
top_netlist    = netlist_file(options.top[0], work, "top", options.seconds) if options.top else None
top_list       = read_chains(options.top[1]) if options.top else []
models         = cell_models(work, options.seconds)

# The clock gate's model serves its three flavors, which differ in timing
# alone: a closure ECO may have swapped a gate to LVT or SLVT.
for path in list(MODELS):
    name = os.path.basename(path)[:-2]
    if not re.match(r"^ICG\w*_ASAP7_75t_R$", name):
        continue
    text = open(path).read()
    for flavour in ("L", "SL"):
        twin = name[:-1] + flavour
        twin_path = os.path.join(work, f"{twin}.v")
        with open(twin_path, "w") as handle:
            handle.write(re.sub(rf"\bmodule\s+{name}\b", f"module {twin}", text))
        MODELS.append(twin_path)

directions = {}
for path in [models] + MODELS:
    port_directions(path, directions)
engine = read_netlist(engine_netlist).get("cls_engine")
if engine is None:
    stop(f"{engine_netlist} holds no module cls_engine")
directions["cls_engine"] = engine.ports

# Engine chains
expected = {scan_in: (scan_out, length, None) for _, scan_in, scan_out, length in engine_list}
if len(expected) != len(engine_list):
    stop(f"{options.engine[1]} repeats a scan_in")
engine_chains = check_chains(Graph(engine, directions), expected)
table = [(scan_in, scan_out, length) for _, scan_in, scan_out, length in engine_list]

# Top chains
# Engine e takes scan_in[4e+3:4e] and drives scan_out[4e+3:4e] in cls_top.
if options.top:
    top = read_netlist(top_netlist).get("cls_top")
    if top is None:
        stop(f"{top_netlist} holds no module cls_top")
    chains_per_engine = len(engine_list)
    expected = {scan_in: (scan_out, length, None) for _, scan_in, scan_out, length in top_list}
    for index in range(ENGINES):
        for _, scan_in, scan_out, length in engine_list:
            expected[chains_per_engine * index + scan_in] = \
                (chains_per_engine * index + scan_out, length, f"u_engine{index}")
    if len(expected) != len(top_list) + ENGINES * chains_per_engine:
        stop("the top and engine chain lists overlap")
    check_chains(Graph(top, directions), expected, engine_chains)
    table = [(scan_in, scan_out, length) for scan_in, (scan_out, length, _) in sorted(expected.items())]

tab = os.path.join(work, "chains.tab")
with open(tab, "w") as handle:
    for scan_in, scan_out, length in table:
        handle.write(f"{scan_in} {scan_out} {length} {length % 2}\n")

if options.trace_only:
    if problems:
        print(f"SCAN FAIL, {len(problems)} problems")
        sys.exit(1)
    print("SCAN TRACE PASS, not simulated")
    sys.exit(0)

# Simulation
sources = [BENCH, models] + MODELS + [engine_netlist] + ([top_netlist] if options.top else [])
define = ["SCAN_TOP"] if options.top else []
if options.simulator == "icarus":
    image = os.path.join(work, "scan.vvp")
    build = ["iverilog", "-g2012", "-s", "cls_scan_tb", "-o", image] + [f"-D{name}" for name in define] + sources
    simulate = ["vvp", "-n", image, f"+chains={tab}"]
else:
    folder = os.path.join(work, "obj_dir")
    build = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "cls_scan_tb", "-Mdir", folder,
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-COMBDLY",
             "-O1", "--x-assign", "fast", "--x-initial", "unique"] + [f"-D{name}" for name in define] + sources
    simulate = [os.path.join(folder, "Vcls_scan_tb"), f"+chains={tab}", "+verilator+seed+1", "+verilator+rand+reset+2"]

status, compile_seconds = run(build, os.path.join(work, "compile.log"), options.seconds)
if status != 0:
    stop(f"{options.simulator} build failed, see {work}/compile.log")
status, simulate_seconds = run(simulate, os.path.join(work, "scan.log"), options.seconds)
with open(os.path.join(work, "scan.log")) as handle:
    lines = handle.read().splitlines()
for line in lines:
    if line.startswith("SCAN"):
        print(line)
verdicts = [line for line in lines if re.match(r"SCAN (PASS|FAIL)", line)]
print(f"Build {compile_seconds:.0f} s, shift {simulate_seconds:.0f} s, total {time.time() - start:.0f} s")
if status != 0 or not verdicts or not verdicts[-1].startswith("SCAN PASS"):
    problem(f"shift simulation did not pass, see {work}/scan.log")
if problems:
    print(f"SCAN FAIL, {len(problems)} problems")
    sys.exit(1)
print("SCAN CHECK PASS")
