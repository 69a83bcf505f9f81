#!/usr/bin/env python3
#-------------------------------------------------------------------------------
# pin_compare.py  Pins of two revisions of a block
#-------------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from pin_plan import LefError, number, read_lef, shape_text  # noqa: E402


def lef_differences(first, second, names):
    found = []
    if first.name != second.name:
        found.append(f"macro {first.name} in {names[0]}, {second.name} in {names[1]}")
    if first.size != second.size:
        found.append(f"SIZE {number(first.size[0])} x {number(first.size[1])} in {names[0]}, "
                     f"{number(second.size[0])} x {number(second.size[1])} in {names[1]}")

    for name in sorted(set(first.pins) | set(second.pins)):
        if name not in second.pins:
            found.append(f"pin {name} in {names[0]} only")
            continue
        if name not in first.pins:
            found.append(f"pin {name} in {names[1]} only")
            continue
        one, other = first.pins[name], second.pins[name]
        if one.direction != other.direction:
            found.append(f"pin {name} direction {one.direction} in {names[0]}, {other.direction} in {names[1]}")
        if one.use != other.use:
            found.append(f"pin {name} use {one.use} in {names[0]}, {other.use} in {names[1]}")
        for shape in sorted(one.shapes - other.shapes):
            found.append(f"pin {name} {shape_text(shape)} in {names[0]} only")
        for shape in sorted(other.shapes - one.shapes):
            found.append(f"pin {name} {shape_text(shape)} in {names[1]} only")

    for shape in sorted(first.obstructions - second.obstructions):
        found.append(f"obstruction {shape_text(shape)} in {names[0]} only")
    for shape in sorted(second.obstructions - first.obstructions):
        found.append(f"obstruction {shape_text(shape)} in {names[1]} only")
    return found


# Lines of a pin plan by their first word, comments apart
def read_plan(path):
    lines, comments = {}, []
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            comments.append(line)
            continue
        words = line.split()
        if len(words) < 3:
            raise LefError(f"{path}:{line_number}: unreadable plan line {line!r}")
        if words[0] in lines:
            raise LefError(f"{path}:{line_number}: {words[0]} listed twice")
        lines[words[0]] = line
    if "size" not in lines or len(lines) < 2:
        raise LefError(f"{path}: no size or no ports")
    return lines, comments


def plan_differences(first, second, names):
    found = []
    (lines, comments), (other_lines, other_comments) = first, second
    if comments != other_comments:
        found.append(f"plan comments differ: {comments} in {names[0]}, {other_comments} in {names[1]}")
    for key in sorted(set(lines) | set(other_lines)):
        if lines.get(key) != other_lines.get(key):
            found.append(f"plan line of {key}: {lines.get(key, 'none')!r} in {names[0]}, "
                         f"{other_lines.get(key, 'none')!r} in {names[1]}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Fails when two revisions' pins or pin plans differ.")
    parser.add_argument("--lef", nargs=2, metavar="LEF", required=True)
    parser.add_argument("--plan", nargs=2, metavar="PLAN", required=True)
    parser.add_argument("--names", nargs=2, default=["first", "second"])
    args = parser.parse_args()

    try:
        first, second = read_lef(args.lef[0]), read_lef(args.lef[1])
        plans = read_plan(args.plan[0]), read_plan(args.plan[1])
    except (OSError, LefError) as error:
        print(f"pin_compare: FAIL, {error}")
        sys.exit(2)

    found = lef_differences(first, second, args.names) + plan_differences(*plans, args.names)
    for line in found:
        print(f"pin_compare: {line}")
    if found:
        print(f"pin_compare: FAIL, {len(found)} differences between {args.names[0]} and {args.names[1]} "
              f"of {first.name}")
        sys.exit(1)
    print(f"pin_compare: PASS, {first.name} has the same {len(first.pins)} pins, size "
          f"{number(first.size[0])} x {number(first.size[1])} um and obstructions in "
          f"{args.names[0]} and {args.names[1]}")


if __name__ == "__main__":
    main()
