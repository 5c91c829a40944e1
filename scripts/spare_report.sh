#!/usr/bin/env bash
# Cascabel-DFS spare cell report
set -uo pipefail
cd "$(dirname "$0")/.."

database=${DATABASE:-build/flow/4_place_global.odb}
build=${SPARE_REPORT_BUILD:-build/checks/spare_report}
spef_dir=${SPEF_DIR:-}
reach_limit=${REACH_LIMIT_UM:-15.0}
threads=${THREADS:-2}
patch=${PATCH:-}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

[ -f "$database" ] || { echo "spare_report: no database $database"; echo "FAIL spare-report: database missing"; exit 1; }
if [ -n "${CASE:-}" ] && [ ! -f "$CASE" ]; then
  echo "spare_report: no case $CASE"
  echo "FAIL spare-report: case missing"
  exit 1
fi
if [ -n "$patch" ] && [ ! -f "$patch" ]; then
  echo "spare_report: no patch $patch"
  echo "FAIL spare-report: patch missing"
  exit 1
fi
rm -rf "$build"
mkdir -p "$build"
start=$SECONDS
echo "spare_report: $database${CASE:+ with $CASE}${patch:+ and patch $patch}, logs in $build"

# Pick each corner's SPEF from SPEF_DIR by the views' or the sign-off's name.
# Without SPEF_DIR the block is taken as placed, before the clock tree.
declare -A spef
for corner in SS FF; do
  spef[$corner]=""
  [ -n "$spef_dir" ] || continue
  for name in cascabel_dfs_$corner.spef $corner.spef; do
    if [ -f "$spef_dir/$name" ]; then
      spef[$corner]=$spef_dir/$name
      break
    fi
  done
  if [ -z "${spef[$corner]}" ]; then
    echo "spare_report: no SPEF for $corner in $spef_dir"
    echo "FAIL spare-report: parasitics missing"
    exit 1
  fi
  echo "spare_report: $corner parasitics ${spef[$corner]}"
done

# Run one OpenROAD session at one corner
session() {
  local corner=$1 parts=$2 log=$build/$1.log
  local environment=(CORNER=$corner PARTS="$parts" DATABASE=$database OUT_DIR=$build THREADS=$threads)
  [ -n "${spef[$corner]}" ] && environment+=(SPEF=${spef[$corner]})
  [ -n "$patch" ] && environment+=(PATCH=$patch)
  echo "spare_report: $corner session, $parts"
  local session_start=$SECONDS
  env -u SPEF -u PATCH "${environment[@]}" openroad -exit -no_init -threads "$threads" scripts/spare_report.tcl > "$log" 2>&1
  local status=$?
  grep -E '^(spare_report: (applying|case|parasitics|patch|[0-9]+ |wrote)|spare-leaves: |  |PASS|FAIL)' "$log"
  if [ $status -ne 0 ] && ! grep -q '^FAIL' "$log"; then
    echo "spare_report: $corner session ended with status $status and no verdict"
    grep -m 3 -e '^Error' -e '^\[ERROR' "$log"
  fi
  echo "spare_report: $corner session took $((SECONDS - session_start)) s"
  return $status
}

# List, ties and cell places at SS, with the leaves on a routed block and the used spares with a patch
parts="list ties reach"
[ -n "$spef_dir" ] && parts+=" leaves"
[ -n "$patch" ] && parts+=" patch"
session SS "$parts"
status=$?

python3 scripts/spare_report.py reach --cells "$build/reach_cells.tsv" --clusters "$build/reach_clusters.tsv" \
  --misses "$build/reach_misses.tsv" --limit "$reach_limit" > "$build/reach.log" 2>&1
cat "$build/reach.log"

# Measure used spares, list spares left
if [ -n "$patch" ]; then
  python3 scripts/spare_report.py patch-reach --nets "$build/patch_reach.tsv" --limit "$reach_limit" \
    > "$build/patch_reach.log" 2>&1
  cat "$build/patch_reach.log"
  python3 scripts/spare_report.py left --spares "$build/patch_spares.tsv" --clusters "$build/spare_clusters.tsv" \
    --output "$build/spares_left.tsv" > "$build/left.log" 2>&1
  cat "$build/left.log"
fi

# Leaves at FF, then both corners in one list
if [ -n "$spef_dir" ] && [ -f "$build/leaves_SS.tsv" ]; then
  session FF leaves || status=$?
  python3 scripts/spare_report.py leaves --ss "$build/leaves_SS.tsv" --ff "$build/leaves_FF.tsv" \
    --output "$build/spare_leaves.tsv" > "$build/leaves.log" 2>&1
  cat "$build/leaves.log"
fi

# Every part must print its own verdict, and the leaves must be named or stated as not applicable
failed=()
checked_parts="spare-list spare-ties spare-reach spare-leaves"
[ -n "$patch" ] && checked_parts+=" spare-patch spare-used-reach spare-left"
for part in $checked_parts; do
  if grep -qh "^FAIL $part[: ]" "$build"/*.log; then
    failed+=("$part")
  elif [ $part = spare-leaves ] && [ -z "$spef_dir" ]; then
    grep -q '^spare-leaves: not applicable' "$build/SS.log" || failed+=("$part not stated")
  elif ! grep -qh "^PASS $part[: ]" "$build"/*.log; then
    failed+=("$part without a verdict")
  fi
done
if [ $status -ne 0 ] && [ ${#failed[@]} -eq 0 ]; then
  failed+=("session status $status")
fi
echo "spare_report: took $((SECONDS - start)) s"

if [ ${#failed[@]} -ne 0 ]; then
  echo "FAIL spare-report: ${failed[*]}"
  exit 1
fi
if [ -n "$patch" ]; then
  leaf_text="free leaves named at SS and FF"
  [ -z "$spef_dir" ] && leaf_text="leaves not applicable before the clock tree"
  echo "PASS spare-report: used spares connected as $patch lists and within $reach_limit um of their logic;" \
    "other spares tied and within $reach_limit um; $leaf_text; spares left in $build/spares_left.tsv"
elif [ -z "$spef_dir" ]; then
  echo "PASS spare-report: spares listed, tied and within $reach_limit um; leaves not applicable before the clock tree"
else
  echo "PASS spare-report: spares listed, tied and within $reach_limit um; free leaves named at SS and FF"
fi
exit 0
