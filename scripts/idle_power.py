#!/usr/bin/env -S openroad -no_init -no_splash -exit -threads 1 -python
#-------------------------------------------------------------------------------
# idle_power.py  Idle against full-load standard-cell power
#-------------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_share import ENGINES, GATED_LIMIT, Unreadable, judge, load, measure

IDLE_LIMIT = 15.0


class Broken(Exception):
    pass


#-------------------------------------------------------------------------------
# Power reports
#-------------------------------------------------------------------------------
def read_report(path):
    if os.path.isdir(path):
        path = os.path.join(path, "report.json")
    try:
        with open(path) as text:
            report = json.load(text)
    except OSError as error:
        raise Broken(f"{path}: {error.strerror}")
    except ValueError as error:
        raise Broken(f"{path}: {error}")
    power = report.get("checks", {}).get("power")
    if power is None or power.get("status") != "pass":
        raise Broken(f"{path}: the power check did not pass ({power.get('status') if power else 'not run'})")
    figures = report.get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        raise Broken(f"{path}: power_mw or macro_power_mw missing")
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    run = re.search(r" on the run (.+?), mode ", total[0]) if total else None
    if run is None:
        raise Broken(f"{path}: the power check names no workload run")
    databases = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")}
    if len(databases) != 1:
        raise Broken(f"{path}: {len(databases)} databases among the inputs, one expected")
    return {
        "path": path,
        "run": run.group(1),
        "cells_mw": figures["power_mw"] - figures["macro_power_mw"],
        "database": next(iter(databases.items())),
    }


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


#-------------------------------------------------------------------------------
# One level
#-------------------------------------------------------------------------------
# Both runs must have measured the same final database, which also gives the
# flop count, so a stale idle run can't pass against a newer layout.
def level_figures(level, full_path, idle_path):
    full = read_report(full_path)
    idle = read_report(idle_path)
    if "test=idle" not in idle["run"]:
        raise Broken(f"{idle['path']}: power comes from the run {idle['run']}, not the idle run")
    if "idle" in full["run"]:
        raise Broken(f"{full['path']}: power comes from the run {full['run']}, not a full-load run")
    if full["database"] != idle["database"]:
        raise Broken(f"{full['path']} and {idle['path']} measured different databases")
    database, expected = full["database"]
    if not os.path.isfile(database) or digest(database) != expected:
        raise Broken(f"{database} is missing or has changed since the power runs")
    block, owners = load(database, level, [])
    counts = measure(block)
    print(f"{level}  full {full['run']}, idle {idle['run']}, {database}")
    return {"idle_mw": idle["cells_mw"], "full_mw": full["cells_mw"], "gated": counts["gated"],
            "flops": counts["flops"]}


def judge_power(name, idle_mw, full_mw):
    if full_mw <= 0 or idle_mw < 0:
        print(f"ERROR {name}  standard-cell power of {idle_mw:.4g} mW idle and {full_mw:.4g} mW at full load")
        return False
    share = 100.0 * idle_mw / full_mw
    passed = share <= IDLE_LIMIT
    print(f"{'PASS' if passed else 'FAIL'}  {name}  {idle_mw:.4g} of {full_mw:.4g} mW, {share:.1f}% (at most {IDLE_LIMIT:g}%)")
    return passed


#-------------------------------------------------------------------------------
# Main
#-------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", nargs=2, metavar=("FULL", "IDLE"), help="cls_engine power reports")
    parser.add_argument("--top", nargs=2, metavar=("FULL", "IDLE"), help="cls_top power reports")
    options = parser.parse_args()
    if not options.engine and not options.top:
        print("idle_power: give --engine, --top or both")
        sys.exit(1)

    levels = {}
    for level, reports in (("cls_engine", options.engine), ("cls_top", options.top)):
        if not reports:
            continue
        try:
            levels[level] = level_figures(level, *reports)
        except (Broken, Unreadable, RuntimeError) as error:
            print(f"ERROR {level}  {error}")
            sys.exit(1)

    passed = True
    for level, found in levels.items():
        passed &= judge_power(f"{level} idle power", found["idle_mw"], found["full_mw"])
        passed &= judge(f"{level} gated flops", found["gated"], found["flops"], GATED_LIMIT, False)

    # Whole design, every engine counted
    if len(levels) == 2:
        engine = levels["cls_engine"]
        top = levels["cls_top"]
        passed &= judge_power(f"design idle power ({ENGINES} engines)", top["idle_mw"] + ENGINES * engine["idle_mw"],
                              top["full_mw"] + ENGINES * engine["full_mw"])
        passed &= judge(f"design gated flops ({ENGINES} engines)", top["gated"] + ENGINES * engine["gated"],
                        top["flops"] + ENGINES * engine["flops"], GATED_LIMIT, False)

    print(f"idle_power: {'all limits met' if passed else 'a limit is missed'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
