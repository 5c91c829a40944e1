#!/usr/bin/env bash
# Cascabel-DFS bench runs
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/bench
period_ns=0.892857
mkdir -p "$build/logs"

# take the runs from design.json when it lists them
runs=()
if [ -f design.json ]; then
  mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
fi
if [ ${#runs[@]} -eq 0 ]; then
  runs=(
    "+test=workload"
    "+test=ages"
    "+test=subchannels"
    "+test=shared"
    "+test=errors"
    "+test=reset_core"
    "+test=reset_fab"
    "+test=reset_ring"
    "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+11"
    "+test=reset_ring +verilator+rand+reset+2 +verilator+seed+5"
  )
fi

# build the bench as the sign-off does
sources=(rtl/cascabel_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/cascabel_pkg.sv ] || sources+=("$file")
done
sources+=(macros/*.sv)

# kit cells instantiated in the RTL: the project's models, else the kit's own
if compgen -G "sim/cells/*.v" >/dev/null; then
  sources+=(sim/cells/*.v)
else
  kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
  # The kit models RVT cells only, so the LVT clock cells get renamed copies of them
  for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    sed -E 's/(_ASAP7_75t_)R\b/\1L/g' "$kit_cells/asap7sc7p5t_$group.v" > "$build/lvt_$group.v"
    sources+=("$kit_cells/asap7sc7p5t_$group.v" "$build/lvt_$group.v")
  done
fi
sources+=(tb/*.sv)

echo "bench: building with Verilator"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module cascabel_dfs_tb \
    -Mdir "$build/obj" "${sources[@]}" >"$build/logs/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/logs/build.log"
  echo "bench: build failed, see $build/logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# run each entry from the project's root
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$(echo "$name" | tr -c 'A-Za-z0-9_=,.\n' '_').log"
  start=$EPOCHREALTIME
  # shellcheck disable=SC2086
  "$build/obj/Vcascabel_dfs_tb" $plusargs +period_ns=$period_ns >"$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { print b - a }')
  # Verilator's own closing lines start with "- " and are not the bench's
  last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'run %-60s PASS %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'run %-60s FAIL %6.2f s (%s)\n' "$name" "$seconds" "$log"
    grep -m 5 -e 'ERROR' -e '%Error' "$log" | sed 's/^/    /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
