#!/usr/bin/env bash
# Cascabel-DFS four-state reset simulation
set -uo pipefail
cd "$(dirname "$0")/.."

patches=("$@")
dut=${DUT:-cascabel_dfs}
build=${RESET_SIM_BUILD:-build/checks/reset_sim}
kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
rtl=rtl

fail() {
  echo "reset_sim: $1"
  echo "FAIL reset-sim"
  exit 1
}

rm -rf "$build"
mkdir -p "$build"

# Patch a copy of the RTL with each patch given, in order: a change or a bad case
if [ ${#patches[@]} -gt 0 ]; then
  mkdir -p "$build/copy"
  cp -r rtl "$build/copy/rtl"
  for patch_file in "${patches[@]}"; do
    [ -f "$patch_file" ] || fail "no patch $patch_file"
    patch -d "$build/copy" -p1 --no-backup-if-mismatch < "$patch_file" >> "$build/patch.log" 2>&1 \
      || fail "patch $patch_file does not apply, see $build/patch.log"
    echo "reset_sim: RTL patched with $patch_file"
  done
  rtl=$build/copy/rtl
fi

# Collect the sources, package first
sources=("$rtl/cascabel_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = cascabel_pkg.sv ] || sources+=("$file")
done
sources+=(macros/*.sv)
# The kit models RVT cells only, so the LVT clock cells get renamed copies of them
for group in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  model="$kit_cells/asap7sc7p5t_$group.v"
  [ -f "$model" ] || fail "no cell model $model"
  sed -E 's/(_ASAP7_75t_)R\b/\1L/g' "$model" > "$build/lvt_$group.v"
  sources+=("$model" "$build/lvt_$group.v")
done
sources+=(tests/reset_sim_tb.sv)

# Compile with Icarus
echo "reset_sim: compiling ${#sources[@]} files with Icarus"
echo "reset_sim: top $dut"
if ! iverilog -g2012 -DDUT=$dut -o "$build/reset_sim.vvp" -s reset_sim_tb "${sources[@]}" > "$build/compile.log" 2>&1; then
  grep -m 10 -i error "$build/compile.log"
  fail "compile failed, see $build/compile.log"
fi

# Simulate
echo "reset_sim: simulating"
vvp -n "$build/reset_sim.vvp" > "$build/sim.log" 2>&1
status=$?
grep -e '^reset_sim:' -e '^OUTPUT' "$build/sim.log"
[ $status -eq 0 ] || fail "vvp exited with $status, see $build/sim.log"
grep -q '^reset_sim: done' "$build/sim.log" || fail "the simulation did not finish"

# Judge every control output, once every domain has left reset
grep -q '^reset_sim: domain resets core 0 half 0 qtr 0 fab 0 ring 0$' "$build/sim.log" \
  || fail "a domain never left reset"
outputs=0
unknown=0
for name in rpt_tvalid rpt_tlast ring_out_valid scan_out; do
  line=$(grep "^OUTPUT $name " "$build/sim.log") || fail "no state for $name"
  outputs=$((outputs + 1))
  case "$line" in
    *"known from the release on"*) ;;
    *UNKNOWN*) unknown=$((unknown + 1)) ;;
    *) fail "cannot read: $line" ;;
  esac
done

if [ $unknown -eq 0 ]; then
  echo "PASS reset-sim: $outputs control outputs known from the reset release on"
else
  echo "FAIL reset-sim: $unknown of $outputs control outputs unknown after reset"
  exit 1
fi
