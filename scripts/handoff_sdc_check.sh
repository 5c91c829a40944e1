#!/usr/bin/env bash
# Cascabel-DFS hand-off constraints read back
set -uo pipefail
cd "$(dirname "$0")/.."

views=${VIEWS:-build/views}
sdc_dir=${SDC_DIR:-$views}
build=${READBACK_BUILD:-$views/handoff_sdc_check}
report=${SIGNOFF_REPORT:-build/signoff/cascabel_dfs/report.json}
netlist=${NETLIST:-$views/cascabel_dfs.v}
modes=${MODES:-func shift}
corners=${CORNERS:-SS TT FF}
threads=${THREADS:-3}
case_script=${CASE:-}
tolerance_ns=0.001
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}

rm -rf "$build"
mkdir -p "$build"

for file in "$report" "$netlist" "$views/cascabel_dfs_SS.spef" "$views/cascabel_dfs_FF.spef"; do
  [ -f "$file" ] || { echo "FAIL handoff-sdc: no $file"; exit 1; }
done

# Take the sign-off's figures
"$python" - "$report" > "$build/signoff_figures.txt" <<'EOF' || { echo "FAIL handoff-sdc: cannot read $report"; exit 1; }
import json, sys
figures = json.load(open(sys.argv[1]))["figures"]
for name, value in sorted(figures.items()):
    if name.startswith(("setup_slack_", "hold_slack_")):
        print(name, value)
EOF

# Copy each mode's hand-off SDC, through the case's sed script if one is given
for mode in $modes; do
  sdc=$sdc_dir/cascabel_dfs_${mode}_handoff.sdc
  [ -f "$sdc" ] || { echo "FAIL handoff-sdc: no $sdc"; exit 1; }
  if [ -n "$case_script" ]; then
    sed -f "$case_script" "$sdc" > "$build/cascabel_dfs_${mode}_handoff.sdc" || { echo "FAIL handoff-sdc: $case_script did not run"; exit 1; }
    dropped=$(diff "$sdc" "$build/cascabel_dfs_${mode}_handoff.sdc" | grep -c '^[<>]')
    echo "handoff_sdc_check: $case_script changes $dropped lines of the $mode SDC"
  else
    cp "$sdc" "$build/cascabel_dfs_${mode}_handoff.sdc"
  fi
done

# One OpenSTA session per mode and corner. TT reads the SS parasitics, since the kit has one extraction deck.
rows=()
failed=0
for mode in $modes; do
  for corner in $corners; do
    spef_corner=$corner
    [ "$corner" = TT ] && spef_corner=SS
    log=$build/${mode}_$corner.log
    echo "handoff_sdc_check: timing $mode at $corner (parasitics $spef_corner), log $log"
    env MODE="$mode" CORNER="$corner" SDC="$build/cascabel_dfs_${mode}_handoff.sdc" NETLIST="$netlist" \
      SPEF="$views/cascabel_dfs_$spef_corner.spef" \
      sta -exit -no_init -threads "$threads" scripts/handoff_sdc_check.tcl > "$log" 2>&1
    status=$?
    line=$(grep "^handoff_sdc_check: $mode $corner setup " "$log")
    warnings=$(grep -c -E '^(Warning|Error)' "$log")
    if [ $status -ne 0 ] || [ -z "$line" ] || [ "$warnings" -ne 0 ]; then
      echo "FAIL $mode-$corner: the session gave no figures or warned (exit $status, $warnings warnings), see $log"
      grep -m 3 -E '^(Warning|Error)' "$log"
      failed=$((failed + 1))
      continue
    fi
    read -r setup hold <<< "$(echo "$line" | awk '{print $5, $7}')"
    for side in setup hold; do
      measured=${!side}
      figure=$(awk -v name="${side}_slack_${mode}_${corner}_ns" '$1 == name {print $2}' "$build/signoff_figures.txt")
      rows+=("$mode $corner $side $measured ${figure:-none}")
    done
  done
done

# Compare and print the table
echo ""
printf "%-6s %-6s %-6s %12s %12s %12s\n" mode corner check "hand-off ns" "sign-off ns" "difference"
verdicts=()
for row in "${rows[@]}"; do
  read -r mode corner side measured figure <<< "$row"
  if ! [[ $measured =~ ^-?[0-9]+\.[0-9]+$ && $figure =~ ^-?[0-9]+(\.[0-9]+)?([eE]-?[0-9]+)?$ ]]; then
    printf "%-6s %-6s %-6s %12s %12s %12s\n" "$mode" "$corner" "$side" "$measured" "$figure" "-"
    verdicts+=("FAIL $mode-$corner-$side: no figure to compare (hand-off $measured, sign-off $figure)")
    failed=$((failed + 1))
    continue
  fi
  difference=$(awk -v a="$measured" -v b="$figure" 'BEGIN {printf "%.6f", a - b}')
  printf "%-6s %-6s %-6s %12s %12s %12s\n" "$mode" "$corner" "$side" "$measured" "$figure" "$difference"
  if awk -v d="$difference" -v t="$tolerance_ns" 'BEGIN {exit !(d <= t && -d <= t)}'; then
    verdicts+=("PASS $mode-$corner-$side: $difference ns from the sign-off")
  else
    verdicts+=("FAIL $mode-$corner-$side: $difference ns from the sign-off, over $tolerance_ns")
    failed=$((failed + 1))
  fi
done
echo ""
printf "%s\n" "${verdicts[@]}"

if [ $failed -eq 0 ]; then
  echo "PASS handoff-sdc"
else
  echo "FAIL handoff-sdc: $failed of $(( $(echo $modes | wc -w) * $(echo $corners | wc -w) * 2 )) comparisons missed"
  exit 1
fi
