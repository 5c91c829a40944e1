#!/usr/bin/env bash
# Clock gate enabled fractions
set -uo pipefail
cd "$(dirname "$0")/.."

build=${GATE_BUILD:-build/gate_activity}
rtl=${GATE_RTL:-rtl}
bench=${GATE_BENCH:-tb}
spec=${GATE_SPEC:-doc/specification.rst}
period_ns=0.892857
mkdir -p "$build"

# Build the bench with a counter bound into every clock gate
sources=("$rtl/cascabel_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/cascabel_pkg.sv" ] || sources+=("$file")
done
sources+=(macros/*.sv)
kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  sed -E 's/(_ASAP7_75t_)R\b/\1L/g' "$kit_cells/asap7sc7p5t_$group.v" > "$build/lvt_$group.v"
  sources+=("$kit_cells/asap7sc7p5t_$group.v" "$build/lvt_$group.v")
done
sources+=("$bench"/*.sv tests/gate_activity.sv)

echo "gate activity: building the bench with Verilator"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module cascabel_dfs_tb \
    -Mdir "$build/obj" "${sources[@]}" >"$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "gate activity: FAIL, the bench did not build (see $build/build.log)"
  exit 1
fi

# Run the workload and count each gate's enabled edges
echo "gate activity: running test=workload"
"$build/obj/Vcascabel_dfs_tb" +test=workload +period_ns=$period_ns >"$build/workload.log" 2>&1
status=$?
last=$(grep -v -e '^\s*$' -e '^- ' -e '^GATE ' "$build/workload.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "gate activity: FAIL, the workload run did not pass (see $build/workload.log)"
  exit 1
fi

python3 scripts/gate_activity.py "$build/workload.log" "$spec"
