#!/usr/bin/env python3
# Cascabel-DFS revision 2 DEF splice

import sys


def net_entries(path):
    """Return the file's lines, and each NETS entry's name with its line span."""
    lines = open(path).read().split("\n")
    entries = {}
    inside = False
    name = None
    first = 0
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if name is None and line.startswith("    - "):
            name = line.split()[1]
            first = number
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (first, number + 1)
            name = None
    return lines, entries


patched_def, scratch_def, net_list, output = sys.argv[1:5]
names = open(net_list).read().split()
patched_lines, patched = net_entries(patched_def)
scratch_lines, scratch = net_entries(scratch_def)
print(f"splice_def: {len(patched)} nets in {patched_def}, {len(scratch)} routed in {scratch_def}")

# Replace the patch's nets in the patched DEF with their routed entries
missing = [name for name in names if name not in patched or name not in scratch]
if missing:
    sys.exit(f"splice_def: nets missing from a DEF: {' '.join(missing)}")
replace = {patched[name][0]: (patched[name][1], scratch[name]) for name in names}
result = []
number = 0
while number < len(patched_lines):
    if number in replace:
        end, (first, last) = replace[number]
        entry = scratch_lines[first:last]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"splice_def: {patched_lines[number].split()[1]} has no routing in {scratch_def}")
        result.extend(entry)
        number = end
        continue
    result.append(patched_lines[number])
    number += 1
open(output, "w").write("\n".join(result))
print(f"splice_def: {len(names)} nets spliced into {output}")
