#!/usr/bin/env python3
#-------------------------------------------------------------------------------
# pin_compare_test.py  Pin plan and pin comparison on small LEFs
#-------------------------------------------------------------------------------

import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent

# Block of 20 x 30 um
LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MACRO demo
  FOREIGN demo 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 30 ;
  PIN clock
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.988 29.7 10.012 30 ;
    END
  END clock
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.016 0 2.04 0.3 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.232 0 2.256 0.3 ;
    END
  END data[1]
  PIN result
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.7 14.988 20 15.012 ;
    END
  END result
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 5 20 6 ;
        RECT 0 15 20 16 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 20 30 ;
    LAYER M5 ;
      RECT 0 0.3 20 29.7 ;
  END
END demo
END LIBRARY
"""

# data[1] one M5 track (0.216 um) east
MOVED = LEF.replace("RECT 2.232 0 2.256 0.3 ;", "RECT 2.448 0 2.472 0.3 ;")


def run(*arguments):
    return subprocess.run([sys.executable, *[str(a) for a in arguments]], capture_output=True, text=True)


def plan(folder, name, text):
    lef = folder / f"{name}.lef"
    lef.write_text(text)
    result = run(SCRIPTS / "pin_plan.py", lef, folder / f"{name}.pins")
    return lef, folder / f"{name}.pins", result


def compare(folder, first, second):
    return run(SCRIPTS / "pin_compare.py", "--names", first, second,
               "--lef", folder / f"{first}.lef", folder / f"{second}.lef",
               "--plan", folder / f"{first}.pins", folder / f"{second}.pins")


def main():
    failures = []

    def expect(condition, message, result=None):
        if not condition:
            failures.append(message + (f"\n{result.stdout}{result.stderr}" if result else ""))

    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)

        # Plan of the base
        _, pins, result = plan(folder, "base", LEF)
        expect(result.returncode == 0, "pin_plan fails on the base LEF", result)
        text = pins.read_text() if pins.exists() else ""
        expected = ["size 20 30",
                    "clock input north M5 9.988 29.7 10.012 30",
                    "data[0] input south M5 2.016 0 2.04 0.3",
                    "result output east M4 19.7 14.988 20 15.012",
                    "VDD inout power M6 2 rectangles"]
        for line in expected:
            expect(line in text.splitlines(), f"base plan lacks {line!r}:\n{text}")
        _, again, _ = plan(folder, "again", LEF)
        expect(again.exists() and again.read_text() == text, "two plans of one LEF differ")

        # Identical pair
        plan(folder, "copy", LEF)
        result = compare(folder, "base", "copy")
        expect(result.returncode == 0 and "PASS" in result.stdout, "identical LEFs do not pass", result)

        # One pin moved
        plan(folder, "moved", MOVED)
        result = compare(folder, "base", "moved")
        expect(result.returncode == 1, "a moved pin passes", result)
        named = [line for line in result.stdout.splitlines() if "data[1]" in line]
        expect(len(named) == 3, "the moved pin data[1] is not named in the LEF and the plan", result)
        expect(not any("data[0]" in line or "clock" in line for line in result.stdout.splitlines()),
               "a pin that did not move is named", result)

        # Outline, direction and a missing pin
        plan(folder, "size", LEF.replace("SIZE 20 BY 30 ;", "SIZE 20 BY 30.216 ;"))
        result = compare(folder, "base", "size")
        expect(result.returncode == 1 and "SIZE 20 x 30 in base, 20 x 30.216 in size" in result.stdout,
               "a changed SIZE passes or is not named", result)
        plan(folder, "output", LEF.replace("DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n"
                                           "        RECT 9.988", "DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n"
                                           "      LAYER M5 ;\n        RECT 9.988"))
        result = compare(folder, "base", "output")
        expect(result.returncode == 1 and "pin clock direction input in base, output in output" in result.stdout,
               "a changed direction passes or is not named", result)
        start, end = LEF.index("  PIN result"), LEF.index("  PIN VDD")
        plan(folder, "fewer", LEF[:start] + LEF[end:])
        result = compare(folder, "base", "fewer")
        expect(result.returncode == 1 and "pin result in base only" in result.stdout,
               "a missing pin passes or is not named", result)

        # Unreadable input fails, never passes
        _, _, result = plan(folder, "broken", LEF.replace("RECT 2.016 0 2.04 0.3 ;", "RECT 2.016 0 2.04 ;"))
        expect(result.returncode != 0, "pin_plan reads a RECT of three numbers", result)
        _, _, result = plan(folder, "unknown", LEF.replace("      LAYER M4 ;\n", "      LAYER M4 ;\n        VIA 1 1 V4 ;\n"))
        expect(result.returncode != 0, "pin_plan skips a statement it does not know", result)
        (folder / "broken.pins").write_text("size 20 30\n")
        result = compare(folder, "base", "broken")
        expect(result.returncode == 2, "pin_compare passes on an unreadable LEF or plan", result)
        result = run(SCRIPTS / "pin_compare.py", "--lef", folder / "base.lef", folder / "absent.lef",
                     "--plan", folder / "base.pins", folder / "copy.pins")
        expect(result.returncode == 2, "pin_compare passes on a missing LEF", result)

    for failure in failures:
        print(f"pin_compare_test: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("pin_compare_test: PASS, identical pair passes; moved pin, SIZE, direction, missing pin and "
          "unreadable input fail")


main()
