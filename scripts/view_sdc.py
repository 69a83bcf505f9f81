#!/usr/bin/env python3
"""Write the constraints that a level's timing views are written from.

write_timing_model counts the driving cell of a clock port into every arc of
the view it writes (about 25 ps with a BUFx4), so a view written from the
flow's constraints, which drive every input with a BUFx4, makes each input
check 25 ps easier for hold and each output 25 ps later than the block is.
The engine's flow constraints leave its clock port undriven for that reason;
the top's drive all inputs. This script copies an SDC as written by write_sdc
(one set_driving_cell line per port) and drops the set_driving_cell lines of
every port that a create_clock names. It fails when the input has no clock,
when a clock port's drive is given on a line with other ports, or when a line
that names a clock port cannot be read.

usage: view_sdc.py IN.sdc OUT.sdc
"""
import re
import sys

CLOCK = re.compile(r"^\s*create_clock\b.*\[get_ports\s+\{?([^}\]]+)\}?\s*\]")
DRIVE = re.compile(r"^\s*set_driving_cell\b.*\[get_ports\s+\{?([^}\]]+)\}?\s*\]\s*$")


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    source, target = argv[1], argv[2]
    with open(source) as handle:
        lines = handle.read().splitlines()
    clocks = set()
    for line in lines:
        match = CLOCK.match(line)
        if match:
            clocks.update(match.group(1).split())
    if not clocks:
        print(f"view_sdc: FAIL: no create_clock on a port in {source}", file=sys.stderr)
        return 1
    kept, dropped = [], []
    for number, line in enumerate(lines, 1):
        if re.match(r"^\s*set_driving_cell\b", line):
            match = DRIVE.match(line)
            if not match:
                if any(re.search(r"\b%s\b" % re.escape(c), line) for c in clocks):
                    print(f"view_sdc: FAIL: {source}:{number}: cannot read: {line}", file=sys.stderr)
                    return 1
                kept.append(line)
                continue
            ports = match.group(1).split()
            hit = [p for p in ports if p in clocks]
            if hit and len(ports) > 1:
                print(f"view_sdc: FAIL: {source}:{number}: clock port {hit[0]} driven with other ports",
                      file=sys.stderr)
                return 1
            if hit:
                dropped.append(hit[0])
                continue
        kept.append(line)
    with open(target, "w") as handle:
        handle.write("# Written by scripts/view_sdc.py from %s: the clock ports' driving cells\n"
                     "# are dropped for write_timing_model.\n" % source)
        handle.write("\n".join(kept) + "\n")
    for clock in sorted(clocks):
        state = "drive dropped" if clock in dropped else "no drive given"
        print(f"view_sdc: clock port {clock}: {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
