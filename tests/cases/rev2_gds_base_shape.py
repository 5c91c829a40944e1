# One shape added on the gate layer

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

source = os.environ["GDS"]
target = os.environ["OUTPUT"]
layer_name = "GATE"

# Find the layer's number in the kit's layer map
text = ElementTree.parse(os.environ["TECH"]).getroot().findtext("reader-options/lefdef/layer-map") or ""
numbers = dict((name, (int(layer), int(datatype)))
               for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text))
if layer_name not in numbers:
    sys.exit(f"eco_case: no {layer_name} in the layer map")
layer, datatype = numbers[layer_name]

# Add a gate-sized box at the centre of the die, in the top
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
centre = top.bbox().center()
box = db.DBox(0, 0, 0.020, 0.216).moved(centre.to_dtype(layout.dbu).to_v())
top.shapes(layout.layer(layer, datatype)).insert(box)
layout.write(target)
print(f"eco_case: added {box} on {layer_name} {layer}/{datatype} to {top.name} in {target}")
