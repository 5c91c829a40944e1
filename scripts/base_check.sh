#!/usr/bin/env bash
# Cascabel-DFS base-layer checksums
set -uo pipefail
cd "$(dirname "$0")/.."

database=${DATABASE:-build/flow/final.odb}
gds=${GDS:-build/flow/final.gds}
build=${BASE_BUILD:-build/base}
record=${BASE_RECORD:-runs/base_release.txt}
case_script=${CASE:-}
write=${WRITE:-0}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

rm -rf "$build"
mkdir -p "$build"
for file in "$database" "$gds"; do
  [ -f "$file" ] || { echo "FAIL base-check: no $file"; exit 1; }
done

# Move a cell in a copy first when a case asks for it
if [ -n "$case_script" ]; then
  echo "base_check: applying $case_script to a copy of $database"
  DATABASE="$database" OUTPUT="$build/case.odb" openroad -exit -no_init "$case_script" > "$build/case.log" 2>&1 \
    || { echo "FAIL base-check: $case_script did not run, see $build/case.log"; exit 1; }
  grep '^base_case:' "$build/case.log"
  database=$build/case.odb
fi

# List every instance, fill included
echo "base_check: listing the instances of $database"
DATABASE="$database" OUTPUT="$build/instances.txt" openroad -exit -no_init scripts/base_instances.tcl \
  > "$build/instances.log" 2>&1 || { echo "FAIL base-check: the instance list did not run, see $build/instances.log"; exit 1; }
count=$(wc -l < "$build/instances.txt")
[ "$count" -gt 0 ] || { echo "FAIL base-check: no instances listed"; exit 1; }

# Tool versions and checksums
kit=$(cd "$FLOW_HOME/platforms/asap7" && find lef gds lib/NLDM -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -d' ' -f1)
{
  echo "openroad $(openroad -version 2>&1 | head -1 | tr -s ' ' | sed 's/ $//')"
  echo "opensta $(sta -version 2>&1 | head -1)"
  echo "yosys $(yosys -V 2>&1 | head -1 | awk '{print $2}')"
  echo "klayout $(klayout -v 2>&1 | head -1 | awk '{print $2}')"
  echo "kit_files_sha256 $kit"
  echo "instances $count"
  echo "instances_sha256 $(sha256sum < "$build/instances.txt" | cut -d' ' -f1)"
  echo "gds_bytes $(stat -c %s "$gds")"
  echo "gds_sha256 $(sha256sum < "$gds" | cut -d' ' -f1)"
} > "$build/base.txt"
cat "$build/base.txt"

if [ "$write" = 1 ]; then
  cp "$build/base.txt" "$record"
  echo "base_check: wrote $record"
  exit 0
fi

# Compare with the release's record
[ -f "$record" ] || { echo "FAIL base-check: no record $record"; exit 1; }
if diff "$record" "$build/base.txt" > "$build/diff.txt"; then
  echo "PASS base-check: every tool version and checksum equals $record"
else
  cat "$build/diff.txt"
  echo "FAIL base-check: $(grep -c '^>' "$build/diff.txt") of $(wc -l < "$record") lines differ from $record"
  exit 1
fi
