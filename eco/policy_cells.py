#!/usr/bin/env python3
#------------------------------------------------------------------------------
# policy_cells.py  Cells and flops of the policy change by module
#------------------------------------------------------------------------------

import json
import sys


def counts(path):
    stat    = json.load(open(path))
    modules = {name.lstrip("\\"): data for name, data in stat["modules"].items()}
    modules["whole engine"] = stat["design"]
    return {name: (data["num_cells"],
                   sum(count for cell, count in data["num_cells_by_type"].items()
                       if cell.startswith("DFF")))
            for name, data in modules.items()}


def main():
    if len(sys.argv) != 3:
        print("usage: policy_cells.py BASE.json POLICY.json", file=sys.stderr)
        return 2
    base, policy = counts(sys.argv[1]), counts(sys.argv[2])
    if set(base) != set(policy):
        print(f"policy_cells: the modules differ: {sorted(set(base) ^ set(policy))}", file=sys.stderr)
        return 1
    width = max(len(name) for name in base)
    print(f"{'Module':<{width}}  {'Base':>7}  {'Policy':>7}  {'Cells':>6}  {'Flops':>6}")
    for name in sorted(base, key=lambda name: (name == "whole engine", name)):
        (was, was_flops), (now, now_flops) = base[name], policy[name]
        if now != was or name == "whole engine":
            print(f"{name:<{width}}  {was:7d}  {now:7d}  {now - was:+6d}  {now_flops - was_flops:+6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
