#!/usr/bin/env python3
#-------------------------------------------------------------------------------
# idle_config.py  Sign-off configuration for the idle power run
#-------------------------------------------------------------------------------

import re
import sys
from pathlib import Path

IDLE = {
    "workload": '"+test=idle"',
    "from_ns":  '"idle_from_ns"',
    "to_ns":    '"idle_to_ns"',
}


# The name LEVEL.idle keeps the level's pending rows off the idle run, whose
# power check would otherwise be marked open or be asked to drop the row.
def main():
    if len(sys.argv) != 3 or not sys.argv[2].endswith(".idle.toml"):
        print("usage: idle_config.py signoff/LEVEL.toml OUT/LEVEL.idle.toml")
        sys.exit(1)
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        text = source.read_text()
    except OSError as error:
        print(f"idle_config: {source}: {error.strerror}")
        sys.exit(1)

    # The level's own [power] table, up to the next table
    tables = list(re.finditer(r"^\[power\][ \t]*\n((?:(?!\[).*\n?)*)", text, re.M))
    if len(tables) != 1 or not re.search(r"^workload\s*=", tables[0][1], re.M):
        print(f"idle_config: {source} has no single [power] table with a workload")
        sys.exit(1)
    kept = [line for line in tables[0][1].splitlines()
            if not re.match(rf"^({'|'.join(IDLE)})\s*=", line) and line.strip()]
    power = ["[power]", *(f"{key:<8} = {value}" for key, value in IDLE.items()), *kept, ""]
    text = text[:tables[0].start()] + "\n".join(power) + "\n" + text[tables[0].end():]

    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"idle_config: wrote {target}")


main()
