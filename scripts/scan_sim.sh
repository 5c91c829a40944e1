#!/usr/bin/env bash
# Cascabel-DFS scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."

swap_case=${1:-}
database=${DATABASE:-build/checks/flow/6_place_detail.odb}
build=${SCAN_SIM_BUILD:-build/checks/scan_sim}
dut=${DUT:-cascabel_dfs}
kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

fail() {
  echo "scan_sim: $1"
  echo "FAIL scan-sim"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
rm -rf "$build"
mkdir -p "$build"

# Write the scan-inserted netlist from the placed database
echo "scan_sim: writing the netlist of $database"
netlist=$build/cascabel_dfs_placed.v
OUT_DIR=$build DATABASE=$database NETLIST=$netlist \
  openroad -exit -no_init -threads 3 scripts/scan_netlist.tcl > "$build/netlist.log" 2>&1 \
  || fail "netlist not written, see $build/netlist.log"
grep '^scan_netlist:' "$build/netlist.log"

# Take each chain's length and polarity from that netlist
python3 scripts/scan_chains.py expect "$netlist" "$build/chains.txt" || fail "a chain cannot be traced"
[ "$(wc -l < "$build/chains.txt")" -eq 8 ] || fail "expected 8 chains"

# Swap two scan inputs in a copy for a bad case
if [ -n "$swap_case" ]; then
  [ -f "$swap_case" ] || fail "no case $swap_case"
  python3 scripts/scan_chains.py swap "$netlist" "$build/chains.txt" "$swap_case" "$build/cascabel_dfs_swapped.v" \
    || fail "cannot apply $swap_case"
  netlist=$build/cascabel_dfs_swapped.v
fi

# Map LVT and SLVT cells to the kit's RVT models, which have the same function
sed -E 's/(_ASAP7_75t_)(SL|L) /\1R /' "$netlist" > "$build/netlist_sim.v"

sources=("$build/netlist_sim.v" macros/*.sv)
for group in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  model="$kit_cells/asap7sc7p5t_$group.v"
  [ -f "$model" ] || fail "no cell model $model"
  sources+=("$model")
done
sources+=(tests/scan_sim_tb.sv)

# Compile with Icarus
echo "scan_sim: compiling $(basename "$netlist") with Icarus"
if ! iverilog -g2012 -DDUT=$dut -o "$build/scan_sim.vvp" -s scan_sim_tb "${sources[@]}" > "$build/compile.log" 2>&1; then
  grep -m 10 -i error "$build/compile.log"
  fail "compile failed, see $build/compile.log"
fi

# Shift every chain
plusargs=()
while read -r _ index _ length _ invert _; do
  plusargs+=("+length$index=$length" "+invert$index=$invert")
done < "$build/chains.txt"
echo "scan_sim: simulating"
vvp -n "$build/scan_sim.vvp" "${plusargs[@]}" > "$build/sim.log" 2>&1
status=$?
grep -e '^scan_sim:' -e '^CHAIN' "$build/sim.log"
[ $status -eq 0 ] || fail "vvp exited with $status, see $build/sim.log"
grep -q '^scan_sim: done' "$build/sim.log" || fail "the simulation did not finish"

# Judge the chains
passed=$(grep -c '^CHAIN .*, PASS$' "$build/sim.log")
failed=$(grep -c '^CHAIN .*, FAIL$' "$build/sim.log")
[ $((passed + failed)) -eq 8 ] || fail "read $((passed + failed)) chain results, expected 8"
if [ "$failed" -eq 0 ]; then
  echo "PASS scan-sim: all 8 chains shift at their length"
else
  echo "FAIL scan-sim: $failed of 8 chains do not shift at their length"
  exit 1
fi
