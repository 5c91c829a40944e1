#!/usr/bin/env bash
# Cascabel-DFS clock reports at SS and FF in both modes
set -uo pipefail
cd "$(dirname "$0")/.."

database=${DATABASE:-build/flow/7_clock.odb}
build=${CLOCK_REPORT_BUILD:-build/checks/clock_report}
corners=${CORNERS:-SS FF}
modes=${MODES:-func shift}
spef_dir=${SPEF_DIR:-}
report=$build/crossing_report.txt

[ -f "$database" ] || { echo "clock_report: no database $database"; echo "FAIL clock-report"; exit 1; }
rm -rf "$build"
mkdir -p "$build"

# Pick each corner's SPEF: SPEF_SS or SPEF_FF first, then the views' or the sign-off's name in SPEF_DIR
declare -A spef
for corner in $corners; do
  given=SPEF_$corner
  spef[$corner]=${!given:-}
  if [ -z "${spef[$corner]}" ] && [ -n "$spef_dir" ]; then
    for name in cascabel_dfs_$corner.spef $corner.spef; do
      if [ -f "$spef_dir/$name" ]; then
        spef[$corner]=$spef_dir/$name
        break
      fi
    done
    if [ -z "${spef[$corner]}" ]; then
      echo "clock_report: no SPEF for $corner in $spef_dir"
      echo "FAIL clock-report: parasitics missing"
      exit 1
    fi
  fi
  echo "clock_report: $corner parasitics ${spef[$corner]:-placement estimate}"
done

# One OpenROAD session per corner and mode; the first also lists the asynchronous pairs
failed=0
runs=0
async_pairs=$build/async_pairs.tsv
for corner in $corners; do
  for mode in $modes; do
    runs=$((runs + 1))
    log=$build/${corner}_$mode.log
    echo "clock_report: $corner $mode"
    environment=(CORNER=$corner MODE=$mode DATABASE=$database OUT_DIR=$build)
    [ -n "${spef[$corner]}" ] && environment+=(SPEF=${spef[$corner]})
    [ $runs -eq 1 ] && environment+=(ASYNC_PAIRS=$async_pairs)
    start=$SECONDS
    env -u SPEF -u ASYNC_PAIRS "${environment[@]}" openroad -exit -no_init -threads 3 scripts/clock_report.tcl > "$log" 2>&1
    status=$?
    grep -E '^(clock_report: (divider|no |six |parasitics|[0-9]+ )|  |PASS|FAIL)' "$log"
    if [ $status -ne 0 ] || ! grep -q "^PASS clock-report $corner $mode$" "$log"; then
      grep -q "^FAIL clock-report $corner $mode" "$log" || grep -m 3 -e '^Error' -e '^\[ERROR' "$log"
      failed=$((failed + 1))
    fi
    echo "clock_report: $corner $mode took $((SECONDS - start)) s"
  done
done

# Write the hand-off report from the run summaries, the pair listings and the asynchronous crossings
listed=1
python3 scripts/crossing_report.py --build "$build" --database "$database" --configuration signoff/cascabel_dfs.common.toml \
  --corners "$corners" --modes "$modes" --limit "${CROSSING_LIMIT_PS:-60.0}" > "$report" || listed=0
grep '^crossing_report:' "$report"
echo "clock_report: wrote $report"

echo >> "$report"
if [ $failed -eq 0 ] && [ $listed -eq 1 ]; then
  echo "PASS clock-report: insertion, skew and crossing arrivals within limits in all $runs corner and mode reports" \
    | tee -a "$report"
  exit 0
fi
if [ $failed -ne 0 ]; then
  echo "FAIL clock-report: $failed of $runs corner and mode reports missed a limit or did not run" | tee -a "$report"
fi
if [ $listed -eq 0 ]; then
  echo "FAIL clock-report: the crossing report is incomplete" | tee -a "$report"
fi
exit 1
