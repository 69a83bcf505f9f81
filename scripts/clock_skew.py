#!/usr/bin/env python3
#-------------------------------------------------------------------------------
# clock_skew.py  Clock arrival and skew across the engine boundary
#-------------------------------------------------------------------------------

import argparse
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing

# Registers on port paths stay within 5% of the period or 30 ps of their
# mean on ASAP7. Both must hold here, the tighter reading of the rule.
LIMIT_PCT = 5.0
LIMIT_PS  = 30.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def owner(pin, instances):
    for instance in instances:
        if pin.startswith(instance + "/"):
            return instance
    return "top"


def spread(values):
    mean = statistics.fmean(values)
    return min(values), mean, max(values), max(abs(value - mean) for value in values)


#-------------------------------------------------------------------------------
# Arrivals
#-------------------------------------------------------------------------------
def load(args):
    if not args.reuse:
        for result in flat_timing.run(args, [("func", corner) for corner in args.corners]):
            if not result["figures"]:
                fail(f"func {result['corner']}: " + "; ".join(result["failures"]))
            print(f"func {result['corner']}: sta took {result['seconds'] / 60:.1f} min and {result['gigabytes']:.1f} GB")
    found = {}
    for corner in args.corners:
        out = args.out / "func" / corner
        for name in ["summary.tsv", "boundary_pairs.tsv", "boundary_registers.tsv"]:
            if not (out / name).is_file():
                fail(f"{out / name} is missing")
        figures = dict(line.split("\t", 1) for line in (out / "summary.tsv").read_text().splitlines())
        if "seconds" not in figures:
            fail(f"{out / 'summary.tsv'} is from a run that did not finish")
        arrivals = {row["clock_pin"]: flat_timing.number(row["arrival"], out / "boundary_registers.tsv")
                    for row in flat_timing.read_table(out / "boundary_registers.tsv")}
        pairs = {(row["launch_clock_pin"], row["capture_clock_pin"])
                 for row in flat_timing.read_table(out / "boundary_pairs.tsv")}
        found[corner] = figures, arrivals, pairs
    return found


#-------------------------------------------------------------------------------
# Limits
#-------------------------------------------------------------------------------
def measure(args, corner, figures, arrivals, pairs):
    period = flat_timing.number(figures.get("period_core_clk", ""), f"{corner} summary.tsv")
    limit = min(LIMIT_PCT / 100 * period, LIMIT_PS) if args.limit_ps is None else args.limit_ps
    lines = [f"Corner {corner}: core_clk {period:.0f} ps, limit {limit:.1f} ps", ""]
    problems = []

    unknown = {pin for pair in pairs for pin in pair} - arrivals.keys()
    if unknown:
        fail(f"{corner}: {len(unknown)} paired registers have no arrival, such as {sorted(unknown)[0]}")
    groups = {}
    for pin, time in arrivals.items():
        groups.setdefault(owner(pin, args.instances), []).append(time)
    missing = [name for name in ["top"] + list(args.instances) if name not in groups]
    if missing:
        fail(f"{corner}: no boundary register found in {' '.join(missing)}")

    lines.append(f"{'registers':<12} {'count':>6} {'min':>9} {'mean':>9} {'max':>9} {'worst off':>9} "
                 f"{'clock pin':>9} {'inside':>9}")
    means = {}
    for name in ["top"] + list(args.instances):
        low, mean, high, off = spread(groups[name])
        means[name] = mean
        pin = figures.get(f"clock_pin_{name}")
        pin = f"{float(pin):9.1f} {mean - float(pin):9.1f}" if pin else ""
        lines.append(f"{name:<12} {len(groups[name]):6d} {low:9.1f} {mean:9.1f} {high:9.1f} {off:9.1f} {pin}")
        if off > limit:
            problems.append(f"{corner}: {name} has a boundary register {off:.1f} ps from their mean, over {limit:.1f} ps")
    lines.append("")

    # Both levels count their port budgets from the mean arrival at their own
    # port registers, so the two means are held to the same limit.

    lines.append(f"{'boundary':<12} {'pairs':>6} {'min':>9} {'max':>9} {'over':>6} {'mean diff':>9}")
    for instance in args.instances:
        skews = []
        for launch, capture in pairs:
            if {owner(launch, args.instances), owner(capture, args.instances)} == {"top", instance}:
                skews.append((arrivals[capture] - arrivals[launch], launch, capture))
        if not skews:
            fail(f"{corner}: no register pair crosses the boundary of {instance}")
        difference = means[instance] - means["top"]
        over = [skew for skew in skews if abs(skew[0]) > limit]
        lines.append(f"{instance:<12} {len(skews):6d} {min(skews)[0]:9.1f} {max(skews)[0]:9.1f} {len(over):6d} {difference:9.1f}")
        if over:
            worst = max(over, key=lambda skew: abs(skew[0]))
            problems.append(f"{corner}: {len(over)} register pairs at {instance} skewed over {limit:.1f} ps, "
                            f"worst {worst[0]:.1f} ps from {worst[1]} to {worst[2]}")
        if abs(difference) > limit:
            problems.append(f"{corner}: the boundary registers of {instance} are {difference:.1f} ps from the top's on average")
    other = sum(1 for pair in pairs if "top" not in {owner(pin, args.instances) for pin in pair})
    lines += ["", f"Skew is capture minus launch arrival. {other} pairs without a top register are not judged.", ""]
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="Clock arrival at the engine boundary registers of cls_top")
    flat_timing.add_inputs(parser)
    parser.add_argument("--reuse", action="store_true", help="read the func results of an earlier flat_timing.py run in --out")
    parser.add_argument("--limit-ps", type=float, help="in place of the limit from the period")
    args = parser.parse_args()
    flat_timing.resolve(args)

    lines = ["Clock arrival at the engine boundary of cls_top (mean of early and late rise, ps)", ""]
    problems = []
    for corner, (figures, arrivals, pairs) in load(args).items():
        corner_lines, corner_problems = measure(args, corner, figures, arrivals, pairs)
        lines += corner_lines
        problems += corner_problems
    lines += [f"FAIL {problem}" for problem in problems] or ["PASS"]
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "clock_skew.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
