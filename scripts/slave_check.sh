#!/usr/bin/env bash
#-------------------------------------------------------------------------------
# slave_check.sh  Core-reset entry at the AHB-Lite slave alone, in Icarus
#-------------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:?usage: slave_check.sh WORK_DIR [RTL_DIR]}
rtl=$(cd "${2:-$root/rtl}" && pwd)
limit=${SLAVE_CHECK_SECONDS:-120}

for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || { echo "SLAVE FAIL: $tool not found"; exit 1; }
done
mkdir -p "$work"

iverilog -g2012 -o "$work/cls_ahb_slave_tb.vvp" -s cls_ahb_slave_tb \
  "$rtl/cls_sync.v" "$rtl/cls_clock_gate.v" "$rtl/cls_ahb_slave.v" \
  "$root"/tb/models/*.v "$root/tb/cls_ahb_slave_tb.v" \
  || { echo "SLAVE FAIL: compile error"; exit 1; }

set +e
timeout "$limit" vvp -n "$work/cls_ahb_slave_tb.vvp" > "$work/slave.log" 2>&1
status=$?
set -e
cat "$work/slave.log"

if [ $status -eq 124 ]; then
  echo "SLAVE FAIL: no verdict within $limit s"
  exit 1
fi
verdict=$(grep -E '^SLAVE (PASS|FAIL)' "$work/slave.log" | tail -n 1 || true)
if [ $status -ne 0 ] || grep -q 'SLAVE FAIL' "$work/slave.log" || [[ $verdict != "SLAVE PASS"* ]]; then
  echo "SLAVE FAIL: see $work/slave.log"
  exit 1
fi
