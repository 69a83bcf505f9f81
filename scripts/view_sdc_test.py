#!/usr/bin/env python3
#-------------------------------------------------------------------------------
# view_sdc_test.py  view_sdc.py on a small SDC as write_sdc writes it
#-------------------------------------------------------------------------------
# The good case drops exactly the two clock ports' drives; the bad cases (a
# clock port driven on a line with another port, no clock at all) must fail.

import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "view_sdc.py"
DRIVE = ("set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} "
         "-input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {%s}]")
SDC = "\n".join([
    "current_design demo",
    "create_clock -name core_clk -period 800.0000 [get_ports {core_clk}]",
    "create_clock -name fabric_clk -period 2500.0000 [get_ports {fabric_clk}]",
    "set_load -pin_load 5.0000 [get_ports {y}]",
    DRIVE % "a", DRIVE % "core_clk", DRIVE % "b", DRIVE % "fabric_clk",
]) + "\n"


def run(folder, name, text):
    source, target = folder / (name + ".sdc"), folder / (name + ".out.sdc")
    source.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(target)],
                            capture_output=True, text=True)
    return result.returncode, target


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        code, target = run(folder, "good", SDC)
        drives = [l for l in target.read_text().splitlines() if l.startswith("set_driving_cell")] \
            if code == 0 else []
        ok = code == 0 and drives == [DRIVE % "a", DRIVE % "b"]
        print(f"view_sdc_test: good SDC: {'pass' if ok else 'FAIL'} (exit {code}, {len(drives)} drives kept)")
        failures += not ok
        bad = {
            "shared line": SDC.replace(DRIVE % "core_clk",
                                       DRIVE % "core_clk a"),
            "no clock": "\n".join(l for l in SDC.splitlines() if not l.startswith("create_clock")) + "\n",
        }
        for case, text in bad.items():
            code, _ = run(folder, case.replace(" ", "_"), text)
            ok = code == 1
            print(f"view_sdc_test: {case}: {'pass' if ok else 'FAIL'} (exit {code}, 1 expected)")
            failures += not ok
    print("view_sdc_test: %s" % ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
