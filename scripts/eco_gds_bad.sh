#!/usr/bin/env bash
# ECO GDS bad cases
set -uo pipefail
cd "$(dirname "$0")/.."

base_gds=${BASE_GDS:-build/flow/final.gds}
eco_gds=${ECO_GDS:-build/eco/flow/final.gds}
eco_database=${ECO_DB:-build/eco/flow/final.odb}
build=${ECO_GDS_BUILD:-build/eco/checks/gds_bad}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
tech=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt
python=${PYTHON_EXE:-python3}
threads=${THREADS:-4}

rm -rf "$build"
mkdir -p "$build/shape" "$build/spare"
for file in "$base_gds" "$eco_gds" "$eco_database" "$tech"; do
  [ -f "$file" ] || { echo "FAIL eco-gds-bad: no $file"; exit 1; }
done

# Compare one copy, which must fail on exactly one item
expect_fail() {
  local label=$1 copy=$2 item=$3 detail=$4 log=$5
  if "$python" scripts/eco_gds_compare.py --base "$base_gds" --eco "$copy" --tech "$tech" > "$log" 2>&1; then
    tail -n 1 "$log"
    echo "FAIL eco-gds-bad: the comparison passed $label"
    return 1
  fi
  grep -e '^  [a-z]*: ' -e '^FAIL' -e ' FAIL$' -e '^  removed' -e '^  added' "$log"
  if ! grep -q "^FAIL eco-gds: $item (" "$log" || ! grep -qF -- "$detail" "$log"; then
    echo "FAIL eco-gds-bad: $label failed, but not on $item alone with '$detail'"
    return 1
  fi
  echo "eco_gds_bad: $label failed on $item as it must"
}

# Add one shape on a base layer to a copy of the ECO GDS
echo "eco_gds_bad: adding a base-layer shape to a copy of $eco_gds"
GDS="$eco_gds" OUTPUT="$build/shape/base_shape.gds" TECH="$tech" "$python" tests/cases/rev2_gds_base_shape.py \
  > "$build/shape/case.log" 2>&1 || { cat "$build/shape/case.log"; echo "FAIL eco-gds-bad: the shape case did not run"; exit 1; }
cat "$build/shape/case.log"
layer=$(sed -n 's/^eco_case: added .* on \([^ ]* [0-9]*\/[0-9]*\) to .*/\1/p' "$build/shape/case.log")
[ -n "$layer" ] || { echo "FAIL eco-gds-bad: the shape case named no layer"; exit 1; }
expect_fail "a copy with a shape on $layer" "$build/shape/base_shape.gds" layers "$layer 1 added" \
  "$build/shape/compare.log" || exit 1

# Move one spare in a copy of the ECO database and stream it as the finishing stage does
echo "eco_gds_bad: streaming a copy of $eco_database with one spare moved"
STREAM_DIR="$build/spare" DATABASE="$eco_database" CASE=tests/cases/rev2_gds_spare_moved.tcl THREADS="$threads" \
  openroad -exit -no_init -threads "$threads" scripts/eco_stream.tcl > "$build/spare/stream.log" 2>&1 \
  || { tail -n 20 "$build/spare/stream.log"; echo "FAIL eco-gds-bad: the spare case did not stream"; exit 1; }
grep -e '^eco_case:' -e '^eco_stream: wrote' -e '^gds_clear_dates:' "$build/spare/stream.log"
spare=$(sed -n 's/^eco_case: moved \([^ ]*\) .*/\1/p' "$build/spare/stream.log")
[ -n "$spare" ] || { echo "FAIL eco-gds-bad: the spare case named no cell"; exit 1; }
expect_fail "a copy with $spare moved" "$build/spare/cascabel_dfs.gds" placements "$spare moved" \
  "$build/spare/compare.log" || exit 1

echo "eco-gds-bad: both copies failed on the right item as they must"
