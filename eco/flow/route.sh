#!/usr/bin/env bash
# Cascabel-DFS revision 2 routing rounds
set -uo pipefail
cd "$(dirname "$0")/../.."

out_dir=${OUT_DIR:?}
threads=${THREADS:-8}
rounds=${ROUNDS:-4}
blockages=$out_dir/12_blockages.txt
: > "$blockages"

for round in $(seq 1 "$rounds"); do
  echo "route: round $round, $(wc -l < "$blockages") blockages"

  # Route the patch's nets with every other net held, and splice their wiring into the patched DEF
  OUT_DIR=$out_dir THREADS=$threads BLOCKAGES=$([ -s "$blockages" ] && echo "$blockages") \
    openroad -python -exit eco/flow/route_held.py > "$out_dir/logs/12_route_held_$round.log" 2>&1 \
    || { tail -5 "$out_dir/logs/12_route_held_$round.log"; echo "route: the scratch session failed"; exit 1; }
  grep -e '^route_held:' -e 'Number of violations' "$out_dir/logs/12_route_held_$round.log"
  python3 eco/flow/splice_def.py "$out_dir/11_patch.def" "$out_dir/12_scratch.def" "$out_dir/12_scratch_nets.txt" \
    "$out_dir/12_route.def" || exit 1
  # Load that wiring onto the patched database, so that everything else stays as the base's database holds it
  OUT_DIR=$out_dir openroad -python -exit eco/flow/load_wires.py > "$out_dir/logs/12_load_wires_$round.log" 2>&1 \
    || { grep -E '^load_wires|Error' "$out_dir/logs/12_load_wires_$round.log"; exit 1; }
  grep '^load_wires:' "$out_dir/logs/12_load_wires_$round.log"
  OUT_DIR=$out_dir openroad -exit -no_init -threads "$threads" eco/flow/route.tcl > "$out_dir/logs/12_route_$round.log" 2>&1 \
    || { grep -E '^(route:|Error)' "$out_dir/logs/12_route_$round.log"; exit 1; }
  grep '^route:' "$out_dir/logs/12_route_$round.log"

  # Compare the router's check around the patch with the base's in the same region
  DATABASE=$out_dir/12_route.odb PATCH_NETS=$out_dir/patch_nets.txt OUTPUT=$out_dir/reports/12_drc_eco.rpt OUT_DIR=$out_dir \
    openroad -exit -no_init -threads "$threads" eco/flow/drc_region.tcl > "$out_dir/logs/12_drc_eco_$round.log" 2>&1 \
    || { tail -3 "$out_dir/logs/12_drc_eco_$round.log"; exit 1; }
  box=$(sed -n 's/^drc_region: checking \([-0-9 ]*\) of .*/\1/p' "$out_dir/logs/12_drc_eco_$round.log")
  [ -n "$box" ] || { echo "route: the check around the patch named no region"; exit 1; }
  BOX=$box DATABASE=$BASE_DB OUTPUT=$out_dir/reports/12_drc_base.rpt OUT_DIR=$out_dir \
    openroad -exit -no_init -threads "$threads" eco/flow/drc_region.tcl > "$out_dir/logs/12_drc_base_$round.log" 2>&1 \
    || { tail -3 "$out_dir/logs/12_drc_base_$round.log"; exit 1; }
  python3 eco/flow/drc_new.py "$out_dir/reports/12_drc_base.rpt" "$out_dir/reports/12_drc_eco.rpt" \
    "$out_dir/patch_nets.txt" "$out_dir/12_new_markers.txt"
  case $? in
    0) echo "route: round $round adds no router marker around the patch"; exit 0 ;;
    1) cat "$out_dir/12_new_markers.txt" >> "$blockages" ;;
    *) echo "route: the marker comparison failed"; exit 1 ;;
  esac
done
echo "route: new markers remain after $rounds rounds"
exit 1
