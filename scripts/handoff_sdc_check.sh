#!/usr/bin/env bash
# Cascabel-DFS hand-off constraints read back
set -uo pipefail
cd "$(dirname "$0")/.."

views=${VIEWS:-build/views}
sdc_dir=${SDC_DIR:-$views}
build=${READBACK_BUILD:-$views/handoff_sdc_check}
report=${SIGNOFF_REPORT:-build/signoff/cascabel_dfs/report.json}
design=${DESIGN:-cascabel_dfs}
netlist=${NETLIST:-$views/$design.v}
modes=${MODES:-func shift}
corners=${CORNERS:-SS TT FF}
threads=${THREADS:-1}
jobs=${JOBS:-3}
session_limit=${SESSION_LIMIT:-1800}
case_script=${CASE:-}
tolerance_ns=0.001
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}

rm -rf "$build"
mkdir -p "$build"

for file in "$report" "$netlist" "$views/${design}_SS.spef" "$views/${design}_FF.spef" $case_script; do
  [ -f "$file" ] || { echo "FAIL handoff-sdc: no $file"; exit 1; }
done
for mode in $modes; do
  [ -f "constraints/cascabel_dfs_$mode.sdc" ] || { echo "FAIL handoff-sdc: no constraints/cascabel_dfs_$mode.sdc"; exit 1; }
done

# Take the sign-off's figures
"$python" - "$report" > "$build/signoff_figures.txt" <<'EOF' || { echo "FAIL handoff-sdc: cannot read $report"; exit 1; }
import json, sys
figures = json.load(open(sys.argv[1]))["figures"]
for name, value in sorted(figures.items()):
    if name.startswith(("setup_slack_", "hold_slack_")):
        print(name, value)
EOF

# Take the hand-off SDC of each mode and corner, one file per corner or one for the mode, never both
for mode in $modes; do
  for corner in $corners; do
    corner_sdc=$sdc_dir/${design}_${mode}_${corner}_handoff.sdc
    mode_sdc=$sdc_dir/${design}_${mode}_handoff.sdc
    if [ -f "$corner_sdc" ] && [ -f "$mode_sdc" ]; then
      echo "FAIL handoff-sdc: both $corner_sdc and $mode_sdc exist; make views writes one form only"
      exit 1
    elif [ -f "$corner_sdc" ]; then
      sdc=$corner_sdc
    elif [ -f "$mode_sdc" ]; then
      sdc=$mode_sdc
    else
      echo "FAIL handoff-sdc: no hand-off SDC of $mode at $corner in $sdc_dir"
      exit 1
    fi
    copy=$build/${mode}_${corner}_handoff.sdc
    if [ -n "$case_script" ]; then
      sed -f "$case_script" "$sdc" > "$copy" || { echo "FAIL handoff-sdc: $case_script did not run"; exit 1; }
      changed=$(diff "$sdc" "$copy" | grep -c '^[<>]')
      echo "handoff_sdc_check: $case_script changes $changed lines of $sdc for $corner"
    else
      cp "$sdc" "$copy"
    fi
  done
done

# Time each mode and corner twice, on the hand-off SDC in OpenSTA and on the block's own SDC in
# OpenROAD, a few sessions at once. TT reads the SS parasitics, since the kit has one extraction deck.
sessions=()
for mode in $modes; do
  for corner in $corners; do
    for side in handoff block; do
      sessions+=("$mode $corner $side")
    done
  done
done
for session in "${sessions[@]}"; do
  read -r mode corner side <<< "$session"
  spef_corner=$corner
  [ "$corner" = TT ] && spef_corner=SS
  name=${mode}_${corner}_$side
  if [ "$side" = handoff ]; then
    sdc=$build/${mode}_${corner}_handoff.sdc
    command=(sta -exit -no_init -threads "$threads" scripts/handoff_sdc_check.tcl)
  else
    sdc=constraints/cascabel_dfs_$mode.sdc
    command=(openroad -exit -no_init -threads "$threads" scripts/handoff_sdc_check.tcl)
  fi
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  label=$([ "$side" = block ] && echo "the block's own SDC" || echo "the hand-off SDC")
  echo "handoff_sdc_check: timing $mode at $corner on $label (parasitics $spef_corner), log $build/$name.log"
  (
    env MODE="$mode" CORNER="$corner" SIDE="$side" SDC="$sdc" NETLIST="$netlist" \
      SPEF="$views/${design}_$spef_corner.spef" ROWS="$build/$name.tsv" \
      timeout "$session_limit" "${command[@]}" > "$build/$name.log" 2>&1
    echo $? > "$build/$name.status"
  ) &
done
wait

# Judge each session by its exit, its warnings and its rows file
failed=0
for session in "${sessions[@]}"; do
  read -r mode corner side <<< "$session"
  name=${mode}_${corner}_$side
  status=$(cat "$build/$name.status" 2>/dev/null || echo none)
  warnings=$(grep -c -E '^(Warning|Error|\[(WARNING|ERROR))' "$build/$name.log")
  if [ "$status" != 0 ] || [ "$warnings" -ne 0 ] || ! tail -1 "$build/$name.tsv" 2>/dev/null | grep -qx end; then
    echo "FAIL $mode-$corner-$side: the session gave no full rows or warned (exit $status, $warnings warnings), see $build/$name.log"
    grep -m 3 -E '^(Warning|Error|\[(WARNING|ERROR))' "$build/$name.log"
    rm -f "$build/$name.tsv"
    failed=$((failed + 1))
  fi
done

# Compare the worst slacks with the sign-off's
rows=()
for mode in $modes; do
  for corner in $corners; do
    line=$(awk -F'\t' '$1 == "worst" {print $2, $3}' "$build/${mode}_${corner}_handoff.tsv" 2>/dev/null)
    read -r setup hold <<< "${line:-none none}"
    line=$(awk -F'\t' '$1 == "worst" {print $2, $3}' "$build/${mode}_${corner}_block.tsv" 2>/dev/null)
    read -r block_setup block_hold <<< "${line:-none none}"
    for side in setup hold; do
      measured=${!side}
      block_side=block_$side
      figure=$(awk -v name="${side}_slack_${mode}_${corner}_ns" '$1 == name {print $2}' "$build/signoff_figures.txt")
      rows+=("$mode $corner $side $measured ${figure:-none} ${!block_side}")
    done
  done
done

# The block's own SDC is listed for reference only
echo ""
echo "Worst slacks, hand-off SDC against the sign-off"
echo ""
printf "%-6s %-6s %-6s %12s %12s %12s %12s\n" mode corner check "hand-off ns" "sign-off ns" "difference" "block ns"
verdicts=()
for row in "${rows[@]}"; do
  read -r mode corner side measured figure block_figure <<< "$row"
  if ! [[ $measured =~ ^-?[0-9]+\.[0-9]+$ && $figure =~ ^-?[0-9]+(\.[0-9]+)?([eE]-?[0-9]+)?$ ]]; then
    printf "%-6s %-6s %-6s %12s %12s %12s %12s\n" "$mode" "$corner" "$side" "$measured" "$figure" "-" "$block_figure"
    verdicts+=("FAIL $mode-$corner-$side: no figure to compare (hand-off $measured, sign-off $figure)")
    failed=$((failed + 1))
    continue
  fi
  difference=$(awk -v a="$measured" -v b="$figure" 'BEGIN {printf "%.6f", a - b}')
  printf "%-6s %-6s %-6s %12s %12s %12s %12s\n" "$mode" "$corner" "$side" "$measured" "$figure" "$difference" "$block_figure"
  if awk -v d="$difference" -v t="$tolerance_ns" 'BEGIN {exit !(d <= t && -d <= t)}'; then
    verdicts+=("PASS $mode-$corner-$side: $difference ns from the sign-off")
  else
    verdicts+=("FAIL $mode-$corner-$side: $difference ns from the sign-off, over $tolerance_ns")
    failed=$((failed + 1))
  fi
done
echo ""
printf "%s\n" "${verdicts[@]}"

# Compare each clock pair and port group, the block's own SDC against the hand-off SDC. A row with
# paths on one side only is a miss, as is any line that the comparison cannot read.
row_count=0
row_largest=0.000
row_missed=0
for mode in $modes; do
  for corner in $corners; do
    echo ""
    echo "Clock pairs and port groups, $mode at $corner: worst slack on the block's own SDC and on the hand-off SDC,"
    echo "and the hand-off's minus the block's"
    echo ""
    block=$build/${mode}_${corner}_block.tsv
    handoff=$build/${mode}_${corner}_handoff.tsv
    if [ ! -f "$block" ] || [ ! -f "$handoff" ]; then
      echo "FAIL $mode-$corner: no rows to compare, since a session failed"
      failed=$((failed + 1))
      continue
    fi
    awk -F'\t' -v block="$block" -v mode="$mode" -v corner="$corner" -v bound="$tolerance_ns" '
      function fail_line(text) {
        unparsed++
        print "unparsed: " text
      }
      FNR == 1 { side = (FILENAME == block) ? "block" : "handoff" }
      $1 == "row" && NF == 8 && ($5 == "none" || $5 ~ /^-?[0-9]+\.[0-9]+$/) {
        key = $2 "\t" $3 "\t" $4
        if (!(key in seen)) {
          seen[key] = 1
          order[++keys] = key
        }
        slack[side, key] = $5
        next
      }
      $1 == "worst" || $1 == "end" { next }
      { fail_line(FILENAME ": " $0) }
      END {
        printf "%-12s %-12s %-6s %14s %14s %14s  %s\n", "from", "to", "check", "block ns", "hand-off ns", "difference ps", "verdict"
        largest = 0
        for (i = 1; i <= keys; i++) {
          key = order[i]
          split(key, field, "\t")
          a = ((("block", key) in slack) ? slack["block", key] : "missing")
          b = ((("handoff", key) in slack) ? slack["handoff", key] : "missing")
          difference = "-"
          verdict = "ok"
          if (a == "missing" || b == "missing") {
            verdict = "MISS, no row"
          } else if (a == "none" && b == "none") {
            verdict = "ok, no paths"
          } else if (a == "none" || b == "none") {
            verdict = "MISS, paths on one side only"
          } else {
            d = (b - a) * 1000
            difference = sprintf("%.3f", d)
            if (d < 0) d = -d
            if (d > largest) largest = d
            if (d > bound * 1000) verdict = "MISS, over the bound"
          }
          printf "%-12s %-12s %-6s %14s %14s %14s  %s\n", field[1], field[2], field[3], a, b, difference, verdict
          if (verdict ~ /^MISS/) {
            missed++
            if (field[2] == "-") {
              name = field[1] " inputs"
            } else if (field[1] == "-") {
              name = field[2] " outputs"
            } else {
              name = field[1] " to " field[2]
            }
            names = names (missed > 1 ? ", " : "") name " " field[3]
          }
        }
        print ""
        if (keys == 0) {
          print "FAIL " mode "-" corner ": no rows"
        } else if (missed + unparsed > 0) {
          printf "FAIL %s-%s: %d of %d rows missed, unparsed lines %d (%s)\n", mode, corner, missed, keys, unparsed, names
        } else {
          printf "PASS %s-%s: %d rows within %.0f ps, largest difference %.3f ps\n", mode, corner, keys, bound * 1000, largest
        }
        printf "rows %d missed %d unparsed %d largest %.3f\n", keys, missed, unparsed, largest > "/dev/stderr"
      }
    ' "$block" "$handoff" 2> "$build/${mode}_${corner}_count.txt"
    read -r _ keys _ missed _ unparsed _ largest < "$build/${mode}_${corner}_count.txt"
    if ! [[ ${keys:-} =~ ^[0-9]+$ && ${missed:-} =~ ^[0-9]+$ && ${unparsed:-} =~ ^[0-9]+$ && ${largest:-} =~ ^[0-9]+\.[0-9]+$ ]]; then
      echo "FAIL $mode-$corner: the comparison gave no count"
      failed=$((failed + 1))
      continue
    fi
    row_count=$((row_count + keys))
    row_largest=$(awk -v a="$row_largest" -v b="$largest" 'BEGIN {printf "%.3f", (b > a) ? b : a}')
    row_missed=$((row_missed + missed))
    if [ "$keys" -eq 0 ] || [ "$missed" -ne 0 ] || [ "$unparsed" -ne 0 ]; then
      failed=$((failed + 1))
    fi
  done
done

echo ""
if [ $failed -eq 0 ]; then
  echo "PASS handoff-sdc: ${#rows[@]} worst slacks and $row_count rows within 1 ps, largest row difference $row_largest ps"
else
  echo "FAIL handoff-sdc: $failed failures, $row_missed of $row_count rows missed, largest row difference $row_largest ps"
  exit 1
fi
