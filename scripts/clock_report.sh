#!/usr/bin/env bash
# Cascabel-DFS clock reports at SS and FF in both modes
set -uo pipefail
cd "$(dirname "$0")/.."

database=${DATABASE:-build/flow/7_clock.odb}
build=${CLOCK_REPORT_BUILD:-build/checks/clock_report}
corners=${CORNERS:-SS FF}
modes=${MODES:-func shift}

[ -f "$database" ] || { echo "clock_report: no database $database"; echo "FAIL clock-report"; exit 1; }
rm -rf "$build"
mkdir -p "$build"

# One OpenROAD session per corner and mode
failed=0
runs=0
for corner in $corners; do
  for mode in $modes; do
    runs=$((runs + 1))
    log=$build/${corner}_$mode.log
    echo "clock_report: $corner $mode"
    CORNER=$corner MODE=$mode DATABASE=$database OUT_DIR=$build \
      openroad -exit -no_init -threads 3 scripts/clock_report.tcl > "$log" 2>&1
    status=$?
    grep -E '^(clock_report: (divider|no |six )|  |PASS|FAIL)' "$log"
    if [ $status -ne 0 ] || ! grep -q "^PASS clock-report $corner $mode$" "$log"; then
      grep -q "^FAIL clock-report $corner $mode" "$log" || grep -m 3 -e '^Error' -e '^\[ERROR' "$log"
      failed=$((failed + 1))
    fi
  done
done

if [ $failed -eq 0 ]; then
  echo "PASS clock-report: insertion, skew and crossing arrivals within limits in all $runs corner and mode reports"
else
  echo "FAIL clock-report: $failed of $runs corner and mode reports missed a limit or did not run"
  exit 1
fi
