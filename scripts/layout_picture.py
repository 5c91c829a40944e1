# Cascabel-DFS layout picture
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd def_file=FILE -rd lef_files=A,B -rd png_file=FILE

import pya

# Read the DEF with its LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split(",")
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_via_geometry = True
options.lefdef_config = config
print("picture: reading " + def_file)

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Show outlines, macros and the upper straps only, so the floorplan reads at a small size
colours = {"OUTLINE": 0x808080, "M4": 0x3070ff, "M5": 0xd0a000, "M6": 0x20a040, "M7": 0xc03030}
layout = view.cellview(0).layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name
    if not name:
        continue
    key = name.split(".")[0].split(" ")[0]
    if key not in colours or name.endswith("PIN") or ".PIN" in name or "LABEL" in name:
        continue
    props = pya.LayerPropertiesNode()
    props.source = str(info)
    props.fill_color = colours[key]
    props.frame_color = colours[key]
    props.dither_pattern = 1 if key == "OUTLINE" else 2
    props.transparent = key != "OUTLINE"
    view.insert_layer(view.end_layers(), props)

# Render and save
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 800, 560)
print("picture: wrote " + png_file)
