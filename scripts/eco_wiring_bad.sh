#!/usr/bin/env bash
# ECO wiring bad case
set -uo pipefail
cd "$(dirname "$0")/.."

base=${BASE_DEF:-build/flow/final.def}
eco=${ECO_DEF:-build/eco/flow/final.def}
patch=${PATCH:-eco/netlist_patch.tsv}
case_file=${CASE:-tests/cases/rev2_wiring_net_moved.txt}
build=${ECO_WIRING_BUILD:-build/eco/checks/wiring_bad}

rm -rf "$build"
mkdir -p "$build"
for file in "$base" "$eco" "$patch" "$case_file"; do
  [ -f "$file" ] || { echo "FAIL eco-wiring-bad: no $file"; exit 1; }
done

# Read the case
use=$(awk '$1 == "use" {print $2}' "$case_file")
track=$(awk '$1 == "track" {print $2}' "$case_file")
[[ -n "$use" && "$track" =~ ^[0-9]+$ ]] || { echo "FAIL eco-wiring-bad: $case_file gives no use and track"; exit 1; }

# Move one wire in a copy of the ECO DEF
echo "eco_wiring_case: copying $eco with one wire of the first untouched $use net moved by $track"
awk -v use="$use" -v track="$track" -v patch="$patch" '
  BEGIN {
    FS = "\t"
    while ((getline line < patch) > 0) {
      split(line, field, "\t")
      if (field[1] == "net" || field[1] == "break" || field[1] == "join") touched[field[4]] = 1
    }
    FS = " "
  }
  function point(start) {
    for (index_ = start; index_ <= NF; index_++) if ($index_ == "(") return index_
    return 0
  }
  $1 == "NETS" { nets = 1 }
  $1 == "END" && $2 == "NETS" { nets = 0 }
  nets && $1 == "-" { name = $2; kind = "" }
  nets && !moved && kind == "" { for (word = 1; word < NF; word++) if ($word == "+" && $(word + 1) == "USE") kind = $(word + 2) }
  nets && !moved && kind == use && !(name in touched) && ($1 == "NEW" || $2 == "ROUTED") {
    first = point(1)
    second = first ? point(first + 1) : 0
    if (second && point(second + 1) == 0 && ($(second + 1) == "*" || $(second + 2) == "*")) {
      before = $0
      indent = substr($0, 1, match($0, /[^ ]/) - 1)
      if ($(second + 1) == "*") { $(first + 1) += track; direction = "east" } else { $(first + 2) += track; direction = "north" }
      $0 = indent $0
      moved = 1
      printf "eco_wiring_case: moved the wire of %s %s by %d\n  from %s\n  to   %s\n", name, direction, track, before, $0 > "/dev/stderr"
    }
  }
  { print }
  END { if (!moved) { print "eco_wiring_case: no " use " net outside the patch has a wire" > "/dev/stderr"; exit 1 } }
' "$eco" > "$build/moved.def" 2> "$build/case.log"
status=$?
cat "$build/case.log"
[ "$status" = 0 ] || { echo "FAIL eco-wiring-bad: the case did not apply"; exit 1; }
net=$(sed -n 's/^eco_wiring_case: moved the wire of \([^ ]*\) .*/\1/p' "$build/case.log")

# Compare the copy, which must fail on that net
if python3 scripts/eco_wiring_compare.py --base "$base" --eco "$build/moved.def" --patch "$patch" > "$build/compare.log" 2>&1; then
  tail -n 3 "$build/compare.log"
  echo "FAIL eco-wiring-bad: the comparison passed a copy with a wire of $net moved"
  exit 1
fi
grep -e "^$net " -e '^  changed outside' -e '^FAIL' -e '^PASS' "$build/compare.log"
if ! grep -qxF "  changed outside the patch: $net" "$build/compare.log"; then
  echo "FAIL eco-wiring-bad: the comparison failed, but did not name $net"
  exit 1
fi
echo "eco-wiring-bad: the comparison failed on $net as it must"
