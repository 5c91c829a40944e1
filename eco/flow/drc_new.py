#!/usr/bin/env python3
# Cascabel-DFS revision 2 router markers that the patch adds

import re
import sys


def markers(path):
    """Return each marker of a router check report as (type, layer, box, nets)."""
    found = []
    text = open(path).read()
    for block in text.split("violation type: ")[1:]:
        kind = block.split("\n")[0].strip()
        nets = tuple(sorted(re.findall(r"net:(\S+)", block)))
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        if not box:
            sys.exit(f"drc_new: a marker of {path} has no box")
        found.append((kind, box.group(5), tuple(float(value) for value in box.groups()[:4]), nets))
    return found


base_report, eco_report, patch_list, output = sys.argv[1:5]
patch_nets = set(open(patch_list).read().split())
base = set(markers(base_report))
eco = markers(eco_report)
new = [marker for marker in eco if marker not in base]
print(f"drc_new: {len(base)} markers around the patch in the base, {len(eco)} in the ECO, {len(new)} new")
with open(output, "w") as handle:
    for kind, layer, (x1, y1, x2, y2), nets in new:
        print(f"  {kind} on {layer} at ({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f}): {' '.join(nets)}")
        if not patch_nets & set(nets):
            sys.exit("drc_new: a new marker touches no patch net")
        handle.write(f"{layer} {x1} {y1} {x2} {y2}\n")
sys.exit(1 if new else 0)
