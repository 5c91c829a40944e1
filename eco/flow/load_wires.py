# Cascabel-DFS revision 2 patch wiring onto the patched database

import os
import re
import sys

import odb
from openroad import Design, Tech

out_dir = os.environ["OUT_DIR"]


def net_entries(path, names):
    """Return the NETS entries of the named nets in a DEF, as text."""
    entries = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if current is None and line.startswith("    - "):
            name = line.split()[1]
            current = name if name in names else ""
            if current:
                entries[current] = []
        if current:
            entries[current].append(line)
        if current is not None and line.rstrip().endswith(";"):
            current = None
    return {name: "".join(lines) for name, lines in entries.items()}


# Open the patched database, whose every other net keeps the wiring of 1.2
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/lib/stage.tcl")
tcl(f"read_db {out_dir}/11_patch.odb")
block = design.getBlock()
db_tech = block.getDb().getTech()
names = open(f"{out_dir}/12_scratch_nets.txt").read().split()
routed = net_entries(f"{out_dir}/12_route.def", set(names))
missing = [name for name in names if name not in routed]
if missing:
    sys.exit(f"load_wires: nets missing from 12_route.def: {' '.join(missing)}")

# Encode each patch net's routing statements as a new wire
token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)|(\S+)")
for name in names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"load_wires: no net {name} in the patched database")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    text = routed[name]
    if "+ ROUTED" not in text:
        continue
    routing = text[text.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.split()
        if not words:
            continue
        layer = db_tech.findLayer(words[0])
        if layer is None:
            sys.exit(f"load_wires: {name} names no layer {words[0]}")
        encoder.newPath(layer, "ROUTED")
        x = y = None
        for match in token.finditer(statement[statement.index(words[0]) + len(words[0]):]):
            px, py, extension, rx1, ry1, rx2, ry2, word = match.groups()
            if px is not None:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                if extension is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, int(extension))
            elif rx1 is not None:
                encoder.addRect(int(rx1), int(ry1), int(rx2), int(ry2))
            else:
                via = db_tech.findVia(word)
                if via is not None:
                    encoder.addTechVia(via)
                    continue
                via = block.findVia(word)
                if via is None:
                    sys.exit(f"load_wires: {name} names an unknown word {word}")
                encoder.addVia(via)
    encoder.end()
print(f"load_wires: {len(names)} patch nets take their routed wiring from 12_route.def")

# Write the database and DEF, and compare the patch's entries with the routed ones
tcl(f"write_db {out_dir}/12_route.odb")
tcl(f"write_def {out_dir}/12_route_check.def")
written = net_entries(f"{out_dir}/12_route_check.def", set(names))
differ = [name for name in names if written.get(name) != routed[name]]
if differ:
    sys.exit(f"load_wires: {len(differ)} nets differ from 12_route.def once written: {' '.join(differ[:10])}")
print(f"load_wires: wrote {out_dir}/12_route.odb; the {len(names)} nets read back exactly as routed")
