#!/usr/bin/env bash
#-------------------------------------------------------------------------------
# reset_check.sh  Four-state reset simulation of cls_top in Icarus
#-------------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:?usage: reset_check.sh WORK_DIR [RTL_DIR]}
rtl=$(cd "${2:-$root/rtl}" && pwd)
limit=${RESET_CHECK_SECONDS:-300}

for tool in iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || { echo "RESET FAIL: $tool not found"; exit 1; }
done
mkdir -p "$work"

# Sources
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
        "$root/designs/cls_top.json")
sources=()
for file in $files; do
  sources+=("$rtl/${file#rtl/}")
done

# Compile and run
start=$SECONDS
iverilog -g2012 -o "$work/cls_reset_tb.vvp" -s cls_reset_tb \
  "${sources[@]}" "$root"/tb/models/*.v "$root/tb/cls_reset_tb.v" \
  || { echo "RESET FAIL: compile error"; exit 1; }

set +e
timeout "$limit" vvp -n "$work/cls_reset_tb.vvp" > "$work/reset.log" 2>&1
status=$?
set -e
grep -E 'RESET (PASS|FAIL)|Error|error' "$work/reset.log" || true
echo "Reset simulation took $((SECONDS - start)) s"

# Verdict
if [ $status -eq 124 ]; then
  echo "RESET FAIL: no verdict within $limit s"
  exit 1
fi
verdict=$(grep -E '^RESET (PASS|FAIL)' "$work/reset.log" | tail -n 1 || true)
if [ $status -ne 0 ] || grep -q 'RESET FAIL' "$work/reset.log" || [[ $verdict != "RESET PASS"* ]]; then
  echo "RESET FAIL: see $work/reset.log"
  exit 1
fi
