#!/usr/bin/env python3
#-------------------------------------------------------------------------------
# flat_timing.py  Flat timing of cls_top in every mode and corner
#-------------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT     = Path(__file__).resolve().parent.parent
SCRIPT   = ROOT / "scripts" / "flat_timing.tcl"
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")

#-------------------------------------------------------------------------------
# Kit
#-------------------------------------------------------------------------------
CORNERS  = {"slow": "SS", "typ": "TT", "fast": "FF"}
FLAVOURS = ["LVT", "SLVT", "RVT"]
GROUPS   = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
            ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")]
MACROS   = ["fakeram_256x128.lib", "fakeram_256x64.lib"]
ENGINES  = [f"u_engine{index}" for index in range(8)]
MODES    = ["func", "shift"]

# The condition on the ICG's CLK to GCLK arc stops the rising clock edge in
# OpenSTA while SE is held at 1, which leaves every gated register untimed in
# shift mode. The run-time copy drops it, as sign-off does.
ICG_CONDITION = re.compile(r'(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n')


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def number(value, where):
    try:
        return float(value)
    except ValueError:
        fail(f"{where}: unparsed number {value!r}")


def liberty(corner, work):
    tag = CORNERS[corner]
    files = []
    for flavour in FLAVOURS:
        for group, suffix in GROUPS:
            path = PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{flavour}_{tag}_nldm_{suffix}"
            if group == "SEQ":
                path = icg_copy(path, work / "liberty")
            files.append(path)
    files += [PLATFORM / "lib" / "NLDM" / name for name in MACROS]
    return files


def icg_copy(path, folder):
    if not path.is_file():
        fail(f"missing Liberty {path}")
    text, count = ICG_CONDITION.subn(r"\1", path.read_text())
    if not count:
        fail(f"{path} has no ICG arc condition to drop; the kit's Liberty has changed")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / path.name
    if not copy.is_file() or copy.read_text() != text:
        copy.write_text(text)
    return copy


#-------------------------------------------------------------------------------
# Inputs
#-------------------------------------------------------------------------------
def add_inputs(parser):
    parser.add_argument("--top", type=Path, default=ROOT / "build/signoff/cls_top",
                        help="sign-off OUT folder of cls_top")
    parser.add_argument("--engine", type=Path, default=ROOT / "build/signoff/cls_engine",
                        help="sign-off OUT folder of cls_engine")
    parser.add_argument("--top-netlist", type=Path, help="in place of TOP/layout/final.v")
    parser.add_argument("--engine-netlist", type=Path, help="in place of ENGINE/layout/final.v")
    parser.add_argument("--top-spef", help="in place of TOP/parasitics/CORNER.spef (CORNER is replaced by SS, TT or FF)")
    parser.add_argument("--engine-spef", help="in place of ENGINE/parasitics/CORNER.spef")
    parser.add_argument("--instances", nargs="+", default=ENGINES, help="engine instances that get the engine SPEF")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=["slow", "typ", "fast"])
    parser.add_argument("--unannotated-limit", type=int, default=10,
                        help="driven nets without parasitics that are tolerated")
    parser.add_argument("--jobs", type=int, choices=[1, 2], default=2, help="sta sessions at a time")
    parser.add_argument("--out", type=Path, required=True, help="folder for reports")


def resolve(args):
    for name in ["top", "engine", "top_netlist", "engine_netlist", "out"]:
        if getattr(args, name):
            setattr(args, name, getattr(args, name).resolve())
    for name in ["top_spef", "engine_spef"]:
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))


def spef(pattern, default, tag):
    return Path(pattern.replace("CORNER", tag)) if pattern else default / "parasitics" / f"{tag}.spef"


def environment(args, mode, corner, out, libs):
    tag = CORNERS[corner]
    engine_spef = spef(args.engine_spef, args.engine, tag)
    values = {
        "FLAT_LIBS":               " ".join(str(path) for path in libs),
        "FLAT_TOP_NETLIST":        str(args.top_netlist or args.top / "layout" / "final.v"),
        "FLAT_ENGINE_NETLIST":     str(args.engine_netlist or args.engine / "layout" / "final.v"),
        "FLAT_TOP_SPEF":           str(spef(args.top_spef, args.top, tag)),
        "FLAT_ENGINE_SPEFS":       " ".join(f"{instance} {engine_spef}" for instance in args.instances),
        "FLAT_SDC":                str(ROOT / "constraints" / f"cls_top.{mode}.sdc"),
        "FLAT_OUT":                str(out),
        "FLAT_UNANNOTATED_LIMIT":  str(args.unannotated_limit),
        "SIGNOFF_MODE":            mode,
        "SIGNOFF_CORNER":          tag,
        "SIGNOFF_ROLE":            corner,
    }
    return dict(os.environ, **values)


#-------------------------------------------------------------------------------
# Sessions
#-------------------------------------------------------------------------------
def session(args, mode, corner, libs):
    out = args.out / mode / corner
    out.mkdir(parents=True, exist_ok=True)
    for name in ["summary.tsv", "crossings.tsv", "boundary_pairs.tsv", "boundary_registers.tsv"]:
        (out / name).unlink(missing_ok=True)
    started = time.time()
    with open(out / "sta.log", "w") as log:
        process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                   cwd=ROOT, env=environment(args, mode, corner, out, libs),
                                   stdout=log, stderr=subprocess.STDOUT)
        _, status, usage = os.wait4(process.pid, 0)
    result = {"mode": mode, "corner": corner, "out": out, "code": os.waitstatus_to_exitcode(status),
              "seconds": time.time() - started, "gigabytes": usage.ru_maxrss / 2**20, "figures": {}}
    lines = (out / "sta.log").read_text(errors="replace").splitlines()
    result["failures"] = [line.removeprefix("FAIL ") for line in lines if line.startswith(("FAIL", "Error"))]
    if result["code"] == 0 and "FLAT DONE" in lines and (out / "summary.tsv").is_file():
        for line in (out / "summary.tsv").read_text().splitlines():
            key, value = line.split("\t", 1)
            result["figures"][key] = value
        result["crossings"] = read_table(out / "crossings.tsv")
    elif not result["failures"]:
        result["failures"] = [f"sta stopped with code {result['code']}; see {out / 'sta.log'}"]
    return result


def read_table(path):
    lines = path.read_text().splitlines()
    names = lines[0].split("\t")
    rows = []
    for line in lines[1:]:
        values = line.split("\t")
        if len(values) != len(names):
            fail(f"{path}: unparsed line {line!r}")
        rows.append(dict(zip(names, values)))
    return rows


def run(args, pairs):
    libs = {corner: liberty(corner, args.out) for corner in {corner for _, corner in pairs}}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        return list(pool.map(lambda pair: session(args, *pair, libs[pair[1]]), pairs))


#-------------------------------------------------------------------------------
# Summary
#-------------------------------------------------------------------------------
def summary(results):
    lines = ["Flat timing of cls_top", ""]
    lines.append(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'TNS':>12} {'fail':>6} "
                 f"{'hold WNS':>10} {'TNS':>12} {'fail':>6} {'bnd setup':>10} {'bnd hold':>10} {'min':>5} {'GB':>5}")
    problems = []
    for result in results:
        label = f"{result['mode']} {result['corner']}"
        if not result["figures"]:
            lines.append(f"{result['mode']:<6} {result['corner']:<6} did not run: {result['failures'][0]}")
            problems += [f"{label}: {failure}" for failure in result["failures"]]
            continue
        figures = {key: number(value, label) for key, value in result["figures"].items()
                   if key.endswith(("_wns", "_tns", "_failing"))}
        lines.append(f"{result['mode']:<6} {result['corner']:<6} "
                     f"{figures['setup_wns']:10.1f} {figures['setup_tns']:12.1f} {figures['setup_failing']:6.0f} "
                     f"{figures['hold_wns']:10.1f} {figures['hold_tns']:12.1f} {figures['hold_failing']:6.0f} "
                     f"{figures['boundary_setup_wns']:10.1f} {figures['boundary_hold_wns']:10.1f} "
                     f"{result['seconds'] / 60:5.1f} {result['gigabytes']:5.1f}")
        for check in ["setup", "hold"]:
            if figures[f"{check}_wns"] < 0:
                problems.append(f"{label}: {check} WNS {figures[f'{check}_wns']:.1f} ps")
    lines += ["", "Times are in ps, run time in minutes, memory as peak resident size.", ""]

    for result in results:
        if not result["figures"]:
            continue
        for check in ["setup", "hold"]:
            rows = [row for row in result["crossings"] if row["check"] == check]
            for row in rows:
                row["slack"] = number(row["slack"], result["out"] / "crossings.tsv")
            rows.sort(key=lambda row: row["slack"])
            lines.append(f"Worst boundary {check} paths, {result['mode']} {result['corner']} ({len(rows)} endpoints)")
            for row in rows[:5]:
                lines.append(f"  {row['slack']:9.1f}  {row['startpoint']} -> {row['endpoint']}")
            lines.append("")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="Flat timing of cls_top through the engine netlists")
    add_inputs(parser)
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    args = parser.parse_args()
    resolve(args)

    results = run(args, [(mode, corner) for mode in args.modes for corner in args.corners])
    lines, problems = summary(results)
    lines += [f"FAIL {problem}" for problem in problems] or ["PASS"]
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
