# Cascabel-DFS GDS view read back, for the block that DESIGN names

import fnmatch
import os
import re
import sys

import klayout.db

design = os.environ.get("DESIGN", "cascabel_dfs")
gds = os.environ["GDS"]
netlist = os.environ["NETLIST"]
die_width, die_height = (float(value) for value in os.environ["DIE_UM"].split())
macros = ["fakeram_256x64", "fakeram7_64x256", "fakeram7_64x28", "fakeregfile_64x64"]
layout_only = ["FILLER*", "TAPCELL*", "DECAP*", "VIA*"]
failures = 0


def check(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures += 1


# Read the layout
print(f"views_gds: reading {gds}", flush=True)
layout = klayout.db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
check("gds-top", tops == [design], f"top cells {tops}")
if tops != [design]:
    print("FAIL views-gds")
    sys.exit(1)
top = layout.top_cells()[0]

# Compare the outline with the die, to the database unit
box = top.dbbox()
tolerance = layout.dbu
check("gds-outline",
      abs(box.left) < tolerance and abs(box.bottom) < tolerance
      and abs(box.right - die_width) < tolerance and abs(box.top - die_height) < tolerance,
      f"bounding box {box}, die 0 0 {die_width:.3f} {die_height:.3f} um")

# Collect the masters of the netlist view
print(f"views_gds: reading the masters of {netlist}", flush=True)
masters = set()
instances = 0
instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(")
with open(netlist) as handle:
    for line in handle:
        found = instance.match(line)
        if found and found.group(1) != "module":
            masters.add(found.group(1))
            instances += 1

# Every master must have its cell, and the only others are fillers, taps and vias
cells = {cell.name for cell in layout.each_cell()} - {design}
missing = sorted(masters - cells)
extra = sorted(name for name in cells - masters
               if not any(fnmatch.fnmatch(name, pattern) for pattern in layout_only))
check("gds-cells", len(masters) > 0 and not missing and not extra,
      f"{len(cells)} cells for {len(masters)} netlist masters, missing {missing[:8]}, unexpected {extra[:8]}")

# The kit ships the macros as abstracts only, so they are empty; any other empty cell lost its layout
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
check("gds-empty", set(empty) <= set(macros),
      f"empty cells {empty}, allowed only for the macros without a layout")

placed = sum(1 for placement in top.each_inst() if not layout.cell(placement.cell_index).name.startswith("VIA"))
check("gds-instances", instances > 0 and placed >= instances,
      f"{placed} cell instances in {design}, fillers and taps included, against {instances} in the netlist")

if failures:
    print(f"FAIL views-gds: {failures} checks failed")
    sys.exit(1)
print("PASS views-gds")
