#!/usr/bin/env python3
#-------------------------------------------------------------------------------
# view_ocv_test.py  engine_view_ocv.py on a small view as write_timing_model writes it
#-------------------------------------------------------------------------------
# The good case moves each check and each clock-to-output delay (not its
# transition) by its change and gives the listed input its slew limit; the
# bad cases (a check or a delay without a change, a change without a check,
# a table in place of a scalar check, an unreadable change, a limit on the
# clock or on no pin, an input with a limit of its own) must fail.

import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "scripts" / "engine_view_ocv.py"


def check(kind, rise, fall, form="scalar"):
    return f"""      timing() {{
        related_pin : "core_clk";
        timing_type : {kind}_rising;
        rise_constraint({form}) {{
          values("{rise}");
        }}
        fall_constraint({form}) {{
          values("{fall}");
        }}
      }}"""


LIB = f"""library (demo) {{
  time_unit : "1ps";
  cell ("demo") {{
    pin("core_clk") {{
      direction : input;
      clock : true;
      capacitance : 17.0;
    }}
    bus("key") {{
      bus_type : key_bus;
      direction : input;
    pin("key[1]") {{
      direction : input;
      capacitance : 2.0;
{check("hold", "228.00", "229.00")}
{check("setup", "-192.00", "-185.50")}
    }}
    }}
    pin("take") {{
      direction : input;
      capacitance : 1.0;
{check("hold", "10.0", "11.0")}
{check("setup", "20.0", "21.0")}
    }}
    pin("done") {{
      direction : output;
      timing() {{
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          index_1("1.44000,  2.88000");
          values("580.00000,584.00000");
        }}
        rise_transition(template_1) {{
          index_1("1.44000,  2.88000");
          values("15.00000,22.00000");
        }}
        cell_fall(template_1) {{
          index_1("1.44000,  2.88000");
          values("583.00000,587.00000");
        }}
        fall_transition(template_1) {{
          index_1("1.44000,  2.88000");
          values("13.00000,19.00000");
        }}
      }}
    }}
  }}
}}
"""

TABLE = "\n".join([
    "# demo", "pin\tcheck\tedge\tchange",
    "key[1]\tsetup\trise\t28.0", "key[1]\tsetup\tfall\t49.5",
    "key[1]\thold\trise\t29.0", "key[1]\thold\tfall\t29.5",
    "take\tsetup\trise\t1.0", "take\tsetup\tfall\t2.0",
    "take\thold\trise\t3.0", "take\thold\tfall\t4.0",
    "key[1]\tmax_transition\t-\t150.0",
    "done\tdelay\trise\t6.0", "done\tdelay\tfall\t-1.0",
]) + "\n"


def run(folder, name, lib, table):
    source, changes, target = folder / f"{name}.lib", folder / f"{name}.tsv", folder / f"{name}.out.lib"
    source.write_text(lib)
    changes.write_text(table)
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(changes), str(target)],
                            capture_output=True, text=True)
    return result.returncode, target


def values(text):
    return [line.split('"')[1] for line in text.splitlines() if "values(" in line]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        code, target = run(folder, "good", LIB, TABLE)
        text = target.read_text() if code == 0 else ""
        want = ["257.00000", "258.50000", "-164.00000", "-136.00000",
                "13.00000", "15.00000", "21.00000", "23.00000",
                "586.00000,590.00000", "15.00000,22.00000", "582.00000,586.00000", "13.00000,19.00000"]
        got = values(text)
        limits = text.count("max_transition")
        key = text.split('pin("key[1]")')[1].split('pin("take")')[0] if text else ""
        ok = code == 0 and got == want and limits == 1 and "max_transition : 150.0;" in key
        print(f"view_ocv_test: good view: {'pass' if ok else 'FAIL'} (exit {code}, values {got}, {limits} limits)")
        failures += not ok
        bad = {
            "check without change": (LIB, "\n".join(l for l in TABLE.splitlines()
                                                     if not l.startswith("take\thold\tfall")) + "\n"),
            "change without check": (LIB, TABLE + "gone\tsetup\trise\t1.0\n"),
            "delay without change": (LIB, "\n".join(l for l in TABLE.splitlines()
                                                     if not l.startswith("done\tdelay\tfall")) + "\n"),
            "table constraint": (LIB.replace('rise_constraint(scalar)', 'rise_constraint(delay_template_1x1)', 1),
                                 TABLE),
            "unreadable change": (LIB, TABLE.replace("take\tsetup\trise\t1.0", "take\tsetup\trise\tone")),
            "limit on the clock": (LIB, TABLE + "core_clk\tmax_transition\t-\t150.0\n"),
            "limit without input": (LIB, TABLE + "gone\tmax_transition\t-\t150.0\n"),
            "limit of its own": (LIB.replace("capacitance : 1.0;", "capacitance : 1.0;\n      max_transition : 320;"), TABLE),
        }
        for case, (lib, table) in bad.items():
            code, _ = run(folder, case.replace(" ", "_"), lib, table)
            ok = code == 1
            print(f"view_ocv_test: {case}: {'pass' if ok else 'FAIL'} (exit {code}, 1 expected)")
            failures += not ok
    print("view_ocv_test: %s" % ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
