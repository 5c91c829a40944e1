# Cascabel-DFS layout picture
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd dump_file=FILE -rd png_file=FILE

import pya

colours = {
    "channelizer": 0x2f6fdf, "history": 0x1fa0a0, "header_decoder": 0xd0a020, "template_builder": 0x9040c0,
    "mask_engine": 0xd04040, "pulse_extractor": 0x40a040, "report_stream": 0x806020, "register_ring": 0xe07020,
    "status_bridge": 0xa0a0a0, "clock_reset": 0x000000, "top": 0x606060, "macro": 0x303030, "strap": 0xc03030,
    "spare": 0xff00ff,
}

# Build a layout with one layer for each unit
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("cascabel_dfs")
layers = {}
for number, name in enumerate(colours):
    layers[name] = layout.layer(number + 1, 0, name)

print("picture: reading " + dump_file)
with open(dump_file) as handle:
    for line in handle:
        fields = line.split()
        group = fields[0]
        x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        if group == "die":
            outline = layout.layer(100, 0, "die")
            top.shapes(outline).insert(pya.Box(x0, y0, x1, y1))
            continue
        box = pya.Box(x0, y0, x1, y1)
        # Enlarge spare cells by 1 um so that their clusters show at this scale
        if group == "spare":
            box = box.enlarged(1000, 1000)
        top.shapes(layers.get(group, layers["top"])).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "cascabel_dfs"

# Colour the units, macros dark, straps as thin red lines
for name, colour in colours.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{list(colours).index(name) + 1}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = {"macro": 1, "spare": 2}.get(name, 0)
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = "100/0"
props.frame_color = 0x000000
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)

view.max_hier()
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 900, 620)
print("picture: wrote " + png_file)
