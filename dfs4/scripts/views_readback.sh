#!/usr/bin/env bash
# Cascabel-DFS hand-off views read back, for the block that DESIGN names
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${VIEWS:-build/views}
database=${DATABASE:-build/flow/final.odb}
build=${READBACK_BUILD:-$views/readback}
corners=${CORNERS:-SS FF}
modes=${MODES:-func shift}
parts=${PARTS:-lef gds timing}
threads=${THREADS:-4}
design=${DESIGN:-cascabel_dfs}
export DESIGN=$design
lef=${LEF:-$views/$design.lef}
gds=${GDS:-$views/$design.gds}
netlist=${NETLIST:-$views/$design.v}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}

rm -rf "$build"
mkdir -p "$build"
failed=0
runs=0

# Run one read-back, show its verdicts and count it failed unless it printed its PASS line
run() {
  local name=$1 pass=$2 log=$build/$1.log
  shift 2
  runs=$((runs + 1))
  echo "views_readback: $name"
  "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(views_[a-z]+: die|PASS|FAIL)' "$log"
  if [ $status -ne 0 ] || ! grep -q "^PASS $pass" "$log"; then
    grep -q "^FAIL " "$log" || { echo "FAIL $name: no verdict (exit $status), see $log"; grep -m 3 -i -e '^Error' -e '^\[ERROR' "$log"; }
    failed=$((failed + 1))
  fi
}

for file in "$database" "$netlist"; do
  [ -f "$file" ] || { echo "FAIL views-readback: no $file"; exit 1; }
done

die=""
if [[ " $parts " == *" lef "* ]]; then
  run lef "views-lef" env DATABASE="$database" LEF="$lef" NETLIST="$netlist" THREADS="$threads" \
    openroad -exit -no_init -threads "$threads" scripts/views_lef.tcl
  die=$(sed -n 's/^views_lef: die \([0-9.]*\) x \([0-9.]*\) um$/\1 \2/p' "$build/lef.log")
fi

if [[ " $parts " == *" gds "* ]]; then
  if [ -n "$die" ]; then
    run gds "views-gds" env GDS="$gds" NETLIST="$netlist" DIE_UM="$die" "$python" dfs4/scripts/views_gds.py
  else
    echo "FAIL gds: the die size comes from the LEF read-back, which did not give it"
    runs=$((runs + 1))
    failed=$((failed + 1))
  fi
fi

# One OpenSTA session per mode and corner. LATE_FUNC_SS, EARLY_SHIFT_FF and
# the like name another view to read back, SPEF_SS another SPEF.
if [[ " $parts " == *" timing "* ]]; then
  for mode in $modes; do
    for corner in $corners; do
      late_variable=LATE_${mode^^}_$corner
      early_variable=EARLY_${mode^^}_$corner
      spef_variable=SPEF_$corner
      run "timing_${mode}_$corner" "views-timing ${mode}_$corner" env CORNER="$corner" MODE="$mode" \
        LATE="${!late_variable:-$views/${design}_${mode}_${corner}_late.lib}" \
        EARLY="${!early_variable:-$views/${design}_${mode}_${corner}_early.lib}" \
        SPEF="${!spef_variable:-$views/${design}_$corner.spef}" \
        MODEL_SDC="$views/model/${design}_${mode}_model.sdc" \
        NETLIST="$netlist" READBACK_BUILD="$build" \
        sta -exit -no_init -threads "$threads" scripts/views_timing.tcl
      sed -n '/figure  *arcs/,/^$/p' "$build/timing_${mode}_$corner.log"
    done
  done
fi

if [ $failed -eq 0 ]; then
  echo "PASS views-readback: all $runs read-backs of $views passed"
else
  echo "FAIL views-readback: $failed of $runs read-backs of $views failed"
  exit 1
fi
