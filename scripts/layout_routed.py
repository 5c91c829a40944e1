# Cascabel-DFS routed layout picture
#
# Run as: klayout -zz -r scripts/layout_routed.py -rd gds_file=FILE -rd tech_file=FILE -rd png_file=FILE

import os
import sys

import pya

# List the layers from the bottom up, since the view draws the last one on top.
# The DEF reader wrote each net name as GDS property 1, which splits the supply
# straps from the signal wires. Transparent layers add up on the black
# background, so the routing density of every metal shows through the others.
supply = "#1==VDD||#1==VSS"
layers = [
    ("236/0", 0x2c3034, "fill"),
    ("20/0", 0x183470, "wire"),
    ("30/0", 0x185828, "wire"),
    ("40/0", 0x584810, "wire"),
    (f"50/0 [!({supply})]", 0x603010, "wire"),
    (f"60/0 [!({supply})]", 0x48206c, "wire"),
    (f"70/0 [!({supply})]", 0x682020, "wire"),
    (f"60/0 [{supply}]", 0x7090ff, "strap"),
    (f"70/0 [{supply}]", 0xff3838, "strap"),
    ("236/0", 0xf0f0f0, "outline"),
    ("235/0", 0xffffff, "outline"),
]

# Check the inputs
for path in (gds_file, tech_file):
    if not os.path.isfile(path):
        print(f"picture-routed: {path} is missing")
        sys.exit(1)

# Load the GDS into a bare view
print("picture-routed: reading " + gds_file)
view = pya.LayoutView()
for key, value in (("background-color", "#000000"), ("grid-visible", "false"), ("text-visible", "false"),
                   ("inst-visible", "false"), ("ghost-cells-visible", "false")):
    view.set_config(key, value)
layout = view.cellview(view.load_layout(gds_file, False)).layout()
top = layout.top_cell()

# Take the macro sizes from the LEFs that the technology file lists. The kit
# has no GDS for the SRAM macros, so they are empty cells in the final GDS.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
lef_files = config.lef_files
config.lef_files = []
options.lefdef_config = config
sizes = {}
for lef_file in lef_files:
    library = pya.Layout()
    library.read(lef_file, options)
    for cell in library.each_cell():
        sizes[cell.name] = cell.dbbox()

# Draw an outline for every macro instance
outline = layout.layer(236, 0)
macros = [inst for inst in top.each_inst() if inst.cell.is_empty()]
for inst in macros:
    if inst.cell.name not in sizes:
        print(f"picture-routed: no LEF size for macro {inst.cell.name}")
        sys.exit(1)
    top.shapes(outline).insert(sizes[inst.cell.name].transformed(inst.dcplx_trans))

# Style the layers
view.clear_layers()
for source, colour, style in layers:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = {"fill": 0, "wire": 0, "strap": 2, "outline": 1}[style]
    node.transparent = style == "wire"
    node.width = 2 if style == "outline" else 1
    view.insert_layer(view.end_layers(), node)

# Frame the die area with a small margin
die_layer = layout.find_layer(235, 0)
if die_layer is None:
    print("picture-routed: no die area on layer 235/0")
    sys.exit(1)
die = top.dbbox_per_layer(die_layer)
frame = die.enlarged(3.0, 3.0)
width_px = 1000
height_px = round(width_px * frame.height() / frame.width())

# Draw the top level only, where the routing lies
view.max_hier_levels = 1
view.save_image_with_options(png_file, width_px, height_px, 0, 2, 0, frame, False)
print(f"picture-routed: wrote {png_file}, {width_px} x {height_px} px, {frame.width() / width_px:.2f} um a pixel")
print(f"picture-routed: die {die.width():.2f} x {die.height():.2f} um, {len(macros)} macros outlined in white, "
      "signal wires M2 to M7, VDD and VSS straps on M6 (blue) and M7 (red)")
