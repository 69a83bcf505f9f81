#!/usr/bin/env python3
"""Apply the input checks' changes of engine_view_ocv.tcl to a timing view.

write_timing_model writes each input's setup and hold check as a scalar for
rising and for falling data, timed without the SDC's derates and with the
BUFx4 drive. engine_view_ocv.tcl measures how much each check moves with the
derates (and, for setup, with the input slew that the top may deliver) and
writes the change as a table (pin, check, edge, change in ps), with a row
(pin, max_transition, -, ps) for the slew that each input's setup was timed
at, and rows (pin, delay, edge, ps) for each output's clock-to-output delay.
This script adds each change to its check, each delay change to every entry
of the output's cell_rise or cell_fall table, and gives each listed input its
slew as its max_transition, so that the top's timing holds the edge at the
engine's pins to what the view assumes.

It fails when a check or a clock-to-output delay of the view has no change in
the table, when a change or a limit of the table finds no check, delay or
input, when an input already has a max_transition, when a check is not a
scalar, and when a line of the table, of a check or of a delay cannot be
read.

usage: engine_view_ocv.py VIEW.lib CHANGES.tsv OUT.lib
"""
import re
import sys

PIN    = re.compile(r'^(\s*)pin\("?([^")]+)"?\)\s*\{\s*$')
KIND   = re.compile(r'^\s*timing_type\s*:\s*(setup_rising|hold_rising|rising_edge)\s*;\s*$')
DELAY  = re.compile(r'^\s*cell_(rise|fall)\s*\(([^)]*)\)\s*\{\s*$')
LIST   = re.compile(r'^(\s*values\s*\(\s*")([-+0-9.eE, ]+)("\s*\)\s*;\s*)$')
OTHER  = re.compile(r'^\s*timing_type\s*:\s*(setup|hold|recovery|removal)_\w+\s*;\s*$')
EDGE   = re.compile(r'^\s*(rise|fall)_constraint\s*\(([^)]*)\)\s*\{\s*$')
VALUE  = re.compile(r'^(\s*values\s*\(\s*")([-+0-9.eE]+)("\s*\)\s*;\s*)$')
DIRECT = re.compile(r'^\s*direction\s*:\s*(\w+)\s*;\s*$')
LIMIT  = re.compile(r'^\s*max_transition\s*:')
CLOCK  = re.compile(r'^\s*clock\s*:\s*true\s*;\s*$')


def fail(message):
    print(f"engine_view_ocv: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_changes(path):
    changes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#") or line == "pin\tcheck\tedge\tchange":
                continue
            fields = line.split("\t")
            if len(fields) != 4 or not (fields[1] in ("setup", "hold", "delay") and fields[2] in ("rise", "fall") or
                                        fields[1] == "max_transition" and fields[2] == "-"):
                fail(f"{path}:{number}: cannot read: {line}")
            try:
                value = float(fields[3])
            except ValueError:
                fail(f"{path}:{number}: cannot read the change: {line}")
            key = (fields[0], fields[1], fields[2])
            if key in changes:
                fail(f"{path}:{number}: {fields[0]} {fields[1]} {fields[2]} is given twice")
            changes[key] = value
    if not changes:
        fail(f"{path} gives no change")
    return changes


def main(argv):
    if len(argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    source, table, target = argv[1:]
    changes = read_changes(table)
    with open(source) as handle:
        lines = handle.read().splitlines()

    out, used = [], set()
    pin = indent = check = edge = None
    direction = None
    clock = False
    depth = 0
    pin_depth = None
    for number, line in enumerate(lines, 1):
        match = PIN.match(line)
        if match and pin is None:
            pin, indent, pin_depth = match.group(2), match.group(1), depth
            direction, clock = None, False
        elif pin is not None:
            if DIRECT.match(line):
                direction = DIRECT.match(line).group(1)
            if CLOCK.match(line):
                clock = True
            if LIMIT.match(line):
                fail(f"{source}:{number}: pin {pin} has a max_transition of its own")
            kind = KIND.match(line)
            if kind:
                check = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "delay"}[kind.group(1)]
            elif OTHER.match(line):
                fail(f"{source}:{number}: pin {pin} has a check this script does not move: {line.strip()}")
            match = EDGE.match(line)
            if match and check in ("setup", "hold"):
                if match.group(2).strip() != "scalar":
                    fail(f"{source}:{number}: {pin} {check} {match.group(1)} is a table, not a scalar")
                edge = match.group(1)
            match = DELAY.match(line)
            if match and check == "delay":
                edge = match.group(1)
            if check == "delay" and edge and "values" in line:
                match = LIST.match(line)
                key = (pin, check, edge)
                if not match:
                    fail(f"{source}:{number}: cannot read the delays of {pin} {edge}: {line.strip()}")
                if key not in changes:
                    fail(f"{source}:{number}: {pin} delay {edge} has no change in {table}")
                numbers = [float(value) + changes[key] for value in match.group(2).split(",")]
                line = match.group(1) + ",".join(f"{value:.5f}" for value in numbers) + match.group(3)
                used.add(key)
                edge = None
            match = VALUE.match(line)
            if match and check in ("setup", "hold") and edge:
                key = (pin, check, edge)
                if key not in changes:
                    fail(f"{source}:{number}: {pin} {check} {edge} has no change in {table}")
                value = float(match.group(2)) + changes[key]
                line = f"{match.group(1)}{value:.5f}{match.group(3)}"
                used.add(key)
                edge = None
            elif "values" in line and check in ("setup", "hold") and edge:
                fail(f"{source}:{number}: cannot read the value of {pin} {check} {edge}: {line.strip()}")
        depth += line.count("{") - line.count("}")
        if pin is not None and depth == pin_depth:
            # The pin's group closes: an input gets the slew that its setup
            # checks were timed at.
            key = (pin, "max_transition", "-")
            if key in changes:
                if direction != "input" or clock:
                    fail(f"{source}:{number}: {pin} is no data input, and gets no max_transition")
                out.append(f"{indent}  max_transition : {changes[key]:.1f};")
                used.add(key)
            pin = check = edge = None
        if pin is not None and line.strip().startswith("timing()"):
            check = edge = None
        out.append(line)

    unused = sorted(set(changes) - used)
    if unused:
        fail(f"{len(unused)} changes of {table} find no check in {source}, first {unused[0]}")
    with open(target, "w") as handle:
        handle.write("\n".join(out) + "\n")
    setup = [changes[key] for key in used if key[1] == "setup"]
    hold = [changes[key] for key in used if key[1] == "hold"]
    limits = [changes[key] for key in used if key[1] == "max_transition"]
    delays = [changes[key] for key in used if key[1] == "delay"]
    if not setup or not hold or not delays:
        fail(f"{source} has no setup check, hold check or clock-to-output delay to move")
    print(f"engine_view_ocv: {len(setup) + len(hold)} checks and {len(delays)} delays moved in {target}: "
          f"setup by {min(setup):.1f} to {max(setup):.1f} ps, hold by {min(hold):.1f} to {max(hold):.1f} ps, "
          f"delays by {min(delays):.1f} to {max(delays):.1f} ps; "
          f"{len(limits)} inputs limited to {min(limits, default=0):.0f} to {max(limits, default=0):.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
