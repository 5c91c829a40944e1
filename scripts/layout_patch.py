# Cascabel-DFS revision 2 patch picture
#
# Run as: QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_patch.py -rd gds_file=FILE
#         -rd def_file=FILE -rd tech_file=FILE -rd patch_file=FILE -rd png_file=FILE

import os
import sys
import tempfile

import pya


def fail(message):
    print("picture-patch: " + message)
    sys.exit(1)


# Check the inputs
for path in (gds_file, def_file, tech_file, patch_file):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# Read the spare cells and nets of the patch
spares = []
new_nets = []
old_nets = []
with open(patch_file) as handle:
    for number, line in enumerate(handle, 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) not in (4, 5) or fields[0] not in ("use", "net", "break", "join"):
            fail(f"{patch_file} line {number} is not a patch row: {line}")
        action, instance, pin, net = fields[:4]
        if action == "use":
            spares.append(instance)
        elif action == "net":
            new_nets.append(net)
        elif net not in old_nets:
            old_nets.append(net)
old_nets = [net for net in old_nets if net not in new_nets]
if not spares or not new_nets:
    fail(f"{patch_file} names no spare cell or no new net")
print(f"picture-patch: {patch_file}: {len(spares)} spare cells, {len(new_nets)} new nets, "
      f"{len(old_nets)} nets of 1.2 joined or broken")

# Take the spare cells and the patch's nets out of the routed DEF
print("picture-patch: reading " + def_file)
wanted_nets = set(new_nets + old_nets)
header = []
vias = []
components = {}
nets = {}
section = None
entry = []
with open(def_file) as handle:
    for line in handle:
        if section is None:
            if line.startswith(("VERSION ", "DIVIDERCHAR ", "BUSBITCHARS ", "DESIGN ", "UNITS ", "DIEAREA ")):
                header.append(line)
            elif line.startswith(("VIAS ", "COMPONENTS ", "NETS ")):
                section = line.split()[0]
            continue
        if line.startswith("END " + section):
            section = None
            continue
        if section == "VIAS":
            vias.append(line)
            continue
        entry.append(line)
        if line.rstrip().endswith(";"):
            name = entry[0].split()[1].replace("\\", "")
            if section == "COMPONENTS" and name in spares:
                components[name] = "".join(entry)
            elif section == "NETS" and name in wanted_nets:
                nets[name] = "".join(entry)
            entry = []
for name in spares:
    if name not in components:
        fail(f"spare cell {name} is not in {def_file}")
for name in wanted_nets:
    if "+ ROUTED" not in nets.get(name, ""):
        fail(f"net {name} has no routed wiring in {def_file}")

# Read them back through the LEFs of the technology file, each group alone, because
# the DEF reader places vias as cells that carry no net name
technology = pya.Technology()
technology.load(tech_file)
def_options = technology.load_layout_options
def_config = def_options.lefdef_config
units = [line.split()[3] for line in header if line.startswith("UNITS ")]
if not units:
    fail(f"{def_file} has no UNITS line")
def_config.dbu = 1.0 / float(units[0])
def_options.lefdef_config = def_config


def read_def(component_lines, net_lines):
    result = pya.Layout()
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "patch.def")
        with open(path, "w") as handle:
            handle.writelines(header)
            handle.write(f"VIAS {sum(line.lstrip().startswith('- ') for line in vias)} ;\n")
            handle.writelines(vias)
            handle.write(f"END VIAS\nCOMPONENTS {len(component_lines)} ;\n")
            handle.writelines(component_lines)
            handle.write(f"END COMPONENTS\nNETS {len(net_lines)} ;\n")
            handle.writelines(net_lines)
            handle.write("END NETS\nEND DESIGN\n")
        result.read(path, def_options)
    return result


# Flatten each group of nets into polygons
wiring = {}
for group, names in (("new", new_nets), ("old", old_nets)):
    group_layout = read_def([], [nets[name] for name in names])
    group_top = group_layout.top_cell()
    group_layout.flatten(group_top.cell_index(), -1, True)
    wiring[group] = []
    for layer_index in group_layout.layer_indexes():
        info = group_layout.get_info(layer_index)
        if info.datatype != 0 or info.layer == 235:
            continue
        for shape in group_top.shapes(layer_index).each():
            wiring[group].append(shape.dpolygon)
    if not wiring[group]:
        fail(f"the {group} nets give no shape")
print(f"picture-patch: {len(wiring['new'])} shapes on new nets, {len(wiring['old'])} on nets of 1.2")

# Take the cell and macro sizes from the LEFs that the technology file lists. The kit
# has no GDS for the SRAM macros, so they are empty cells in the final GDS.
options = technology.load_layout_options
config = options.lefdef_config
lef_files = config.lef_files
config.lef_files = []
options.lefdef_config = config
sizes = {}
for lef_file in lef_files:
    library = pya.Layout()
    library.read(lef_file, options)
    outline_index = library.find_layer(235, 0)
    for cell in library.each_cell():
        box = cell.dbbox_per_layer(outline_index) if outline_index is not None else pya.DBox()
        sizes[cell.name] = box if not box.empty() else cell.dbbox()

# Place the spare cells by name
spare_layout = read_def(list(components.values()), [])
cells = {}
for inst in spare_layout.top_cell().each_inst():
    if inst.cell.name not in sizes:
        fail(f"no LEF size for cell {inst.cell.name}")
    cells[inst.property(1)] = sizes[inst.cell.name].transformed(inst.dcplx_trans)
if sorted(cells) != sorted(spares):
    fail(f"the DEF reader placed {sorted(cells)}, not the spare cells {sorted(spares)}")

# Frame the two patch regions
regions = [
    ("Pulse extractor", pya.DBox(116.0, 18.0, 146.0, 49.0)),
    ("Register ring node", pya.DBox(112.0, 4.0, 127.0, 13.0)),
]
for name, box in cells.items():
    if not any(region.contains(box.center()) for title, region in regions):
        fail(f"spare cell {name} at {box.center()} lies outside both zoom regions")

# Load the GDS into a bare view
print("picture-patch: reading " + gds_file)
view = pya.LayoutView()
for key, value in (("background-color", "#000000"), ("grid-visible", "false"), ("text-visible", "false"),
                   ("inst-visible", "false"), ("ghost-cells-visible", "false")):
    view.set_config(key, value)
layout = view.cellview(view.load_layout(gds_file, False)).layout()
top = layout.top_cell()

# Draw an outline for every macro instance
outline = layout.layer(236, 0)
macros = [inst for inst in top.each_inst() if inst.cell.is_empty()]
for inst in macros:
    if inst.cell.name not in sizes:
        fail(f"no LEF size for macro {inst.cell.name}")
    top.shapes(outline).insert(sizes[inst.cell.name].transformed(inst.dcplx_trans))

# Copy the patch onto layers of its own
old_layer = layout.layer(1001, 0)
new_layer = layout.layer(1002, 0)
spare_layer = layout.layer(1003, 0)
for polygon in wiring["old"]:
    top.shapes(old_layer).insert(polygon)
for polygon in wiring["new"]:
    top.shapes(new_layer).insert(polygon)
for box in cells.values():
    top.shapes(spare_layer).insert(box)

# Style the layers, the block dimmed under the patch
supply = "#1==VDD||#1==VSS"
layers = [
    ("236/0", 0x16181a, "fill"),
    ("20/0", 0x0c1a38, "wire"),
    ("30/0", 0x0c2c14, "wire"),
    ("40/0", 0x2c2408, "wire"),
    (f"50/0 [!({supply})]", 0x301808, "wire"),
    (f"60/0 [!({supply})]", 0x241036, "wire"),
    (f"70/0 [!({supply})]", 0x341010, "wire"),
    (f"60/0 [{supply}]", 0x2c3866, "strap"),
    (f"70/0 [{supply}]", 0x662020, "strap"),
    ("236/0", 0x808080, "outline"),
    ("235/0", 0xa0a0a0, "outline"),
    ("1001/0", 0x30d8ff, "patch"),
    ("1002/0", 0xffe000, "patch"),
    ("1003/0", 0xff40ff, "spare"),
]
colours = {"old": 0x30d8ff, "new": 0xffe000, "spare": 0xff40ff}


def style(zoom, cell_px):
    view.clear_layers()
    for source, colour, kind in layers:
        node = pya.LayerPropertiesNode()
        node.source = source
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = {"fill": 0, "wire": 0, "strap": 2, "outline": 1, "patch": 0, "spare": 0}[kind]
        node.transparent = kind == "wire"
        node.width = {"patch": 2 if zoom else 3, "spare": 3 if not zoom else 1 if cell_px > 8 else 2}.get(kind, 1)

        # Edge large cells in black, so that neighbours stay apart
        if kind == "spare" and cell_px > 8:
            node.frame_color = 0x000000
        view.insert_layer(view.end_layers(), node)


def render(box, width_px, height_px, zoom):
    style(zoom, 0.27 * width_px / box.width())
    view.max_hier_levels = 1
    return view.get_image_with_options(width_px, height_px, 0, 2, 0, box, False)


# Render the whole block
die_layer = layout.find_layer(235, 0)
if die_layer is None:
    fail("no die area on layer 235/0")
die = top.dbbox_per_layer(die_layer)
frame = die.enlarged(3.0, 3.0)
main_width = 1000
main_height = round(main_width * frame.height() / frame.width())
main_image = render(frame, main_width, main_height, False)
print(f"picture-patch: block at {frame.width() / main_width:.2f} um a pixel")

# Render the pulse extractor tall on the left and the ring node in the rest of the row
margin = 10
caption = 24
zoom_top = main_height + caption
tall_height = 460
tall_width = round(tall_height * regions[0][1].width() / regions[0][1].height())
wide_width = main_width - tall_width - 3 * margin
wide_height = round(wide_width * regions[1][1].height() / regions[1][1].width())
panels = []
for (title, region), left, width_px, height_px in zip(
        regions, (margin, tall_width + 2 * margin), (tall_width, wide_width), (tall_height, wide_height)):
    panels.append((title, region, left, render(region, width_px, height_px, True)))
    print(f"picture-patch: {title} at {region.width() / width_px * 1000:.0f} nm a pixel")

# Lay out the canvas
canvas = pya.QImage(main_width, zoom_top + tall_height + margin, pya.QImage.Format_RGB32)
canvas.fill(pya.QColor(0, 0, 0))
painter = pya.QPainter(canvas)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.drawImage(0, 0, main_image)


def colour(value, alpha=255):
    return pya.QColor((value >> 16) & 255, (value >> 8) & 255, value & 255, alpha)


def to_pixel(box, width_px, height_px, x, y):
    return ((x - box.left) / box.width() * width_px, (box.top - y) / box.height() * height_px)


def font_of(size):
    font = pya.QFont("DejaVu Sans", 1)
    font.setPixelSize(size)
    return font


def measure(lines, size):
    metrics = pya.QFontMetrics(font_of(size))
    return max(metrics.horizontalAdvance(text) for text in lines) + 6, metrics.height() * len(lines) + 4


def label(x, y, lines, size=12, pen=0xffffff):
    font = font_of(size)
    metrics = pya.QFontMetrics(font)
    width, height = measure(lines, size)
    painter.fillRect(pya.QRectF(x, y, width, height), colour(0x000000, 200))
    painter.setFont(font)
    painter.setPen(colour(pen))
    for number, text in enumerate(lines):
        painter.drawText(pya.QPointF(x + 3, y + 2 + metrics.ascent() + number * metrics.height()), text)
    return width, height


def line_pen(value, width=1):
    pen = pya.QPen(colour(value))
    pen.setWidth(width)
    return pen


def scale_bar(box, left, top_px, width_px, height_px):
    length = max(step for step in (1, 2, 5, 10, 20, 50) if step <= 0.25 * box.width())
    bar = length / box.width() * width_px
    x = left + 12
    y = top_px + height_px - 14
    painter.setPen(line_pen(0xffffff, 2))
    painter.drawLine(pya.QLineF(x, y, x + bar, y))
    painter.drawLine(pya.QLineF(x, y - 4, x, y + 4))
    painter.drawLine(pya.QLineF(x + bar, y - 4, x + bar, y + 4))
    label(x + bar + 6, y - 9, [f"{length} um"], 12)


# Frame the regions on the block
for title, region in regions:
    x0, y0 = to_pixel(frame, main_width, main_height, region.left, region.top)
    x1, y1 = to_pixel(frame, main_width, main_height, region.right, region.bottom)
    painter.setPen(line_pen(0xffffff))
    painter.setBrush(pya.QBrush())
    painter.drawRect(pya.QRectF(x0, y0, x1 - x0, y1 - y0))
    label(x1 + 4, y0, [title])
scale_bar(frame, 12, 0, main_width, main_height - 8)


def bright_pixels(image, x, y, width, height):
    count = 0
    for row in range(int(y), int(y + height), 2):
        for column in range(int(x), int(x + width), 2):
            value = image.pixel(column, row)
            if max((value >> 16) & 255, (value >> 8) & 255, value & 255) > 150:
                count += 1
    return count


def leader_start(spot, side, number, count):
    if side in ("left", "right"):
        edge = spot.right if side == "left" else spot.left
        return pya.DPoint(edge, spot.bottom + 2 + (number + 0.5) * (spot.height() - 4) / count)
    edge = spot.bottom if side == "below" else spot.top
    return pya.DPoint(spot.left + (number + 1) * spot.width() / (count + 1), edge)


def place_names(image, left, region, names, placed):
    centres = {}
    box = pya.DBox()
    for name in names:
        x, y = to_pixel(region, image.width(), image.height(), cells[name].center().x, cells[name].center().y)
        centres[name] = pya.DPoint(x, y)
        box += pya.DBox(x - 4, y - 4, x + 4, y + 4)
    width, height = measure(names, 11)
    candidates = []
    for gap in (8, 24, 48, 80):
        for shift in (0, -30, 30, -60, 60, -90, 90):
            candidates += [(box.right + gap, box.center().y - height / 2 + shift, "right"),
                           (box.left - gap - width, box.center().y - height / 2 + shift, "left"),
                           (box.center().x - width / 2 + shift, box.top + gap, "below"),
                           (box.center().x - width / 2 + shift, box.bottom - gap - height, "above")]

    # Take the spot that hides the least patch wiring and no other name
    best = None
    for x, y, side in candidates:
        if x < 4 or y < 4 or x + width > image.width() - 4 or y + height > image.height() - 30:
            continue
        spot = pya.DBox(x, y, x + width, y + height)
        if any(spot.overlaps(other) for other in placed) or spot.overlaps(box):
            continue
        crossed = 0
        for number, name in enumerate(names):
            start = leader_start(spot, side, number, len(names))
            steps = max(1, int(start.distance(centres[name]) / 3))
            for step in range(steps):
                point = start + (centres[name] - start) * (step / steps)
                crossed += bright_pixels(image, point.x, point.y, 1, 1)
        cost = bright_pixels(image, x, y, width, height) + crossed + 0.6 * spot.center().distance(box.center())
        if best is None or cost < best[0]:
            best = (cost, spot, side)
    if best is None:
        fail(f"no room for the names of {names[0]} and its neighbours")
    spot, side = best[1:]
    placed.append(spot)

    # Draw a leader from each name to its cell
    painter.setPen(line_pen(colours["spare"]))
    for number, name in enumerate(names):
        start = leader_start(spot, side, number, len(names))
        painter.drawLine(pya.QLineF(left + start.x, zoom_top + start.y,
                                    left + centres[name].x, zoom_top + centres[name].y))
    label(left + spot.left, zoom_top + spot.bottom, names, 11, colours["spare"])


# Draw the zoom panels
for title, region, left, image in panels:
    width, height = label(left - 3, main_height + 4, [title], 14)
    label(left - 3 + width, main_height + 6, [f"x {region.left:.0f} to {region.right:.0f} um, "
                                             f"y {region.bottom:.0f} to {region.top:.0f} um"], 12, 0xa0a0a0)
    painter.drawImage(left, zoom_top, image)
    painter.setPen(line_pen(0xa0a0a0))
    painter.setBrush(pya.QBrush())
    painter.drawRect(pya.QRectF(left, zoom_top, image.width(), image.height()))

    # Name the spare cells by cluster
    placed = []
    clusters = {}
    for name, box in cells.items():
        if region.contains(box.center()):
            clusters.setdefault(name.rsplit("_", 1)[0], []).append((-box.top, box.left, name))
    for cluster, members in sorted(clusters.items()):
        place_names(image, left, region, [member[-1] for member in sorted(members)], placed)
    scale_bar(region, left, zoom_top, image.width(), image.height())

# Add the legend under the ring node
legend_x = panels[1][2]
legend_y = zoom_top + panels[1][3].height() + 14
for key, text in (("spare", "Spare cells used by the patch"), ("new", "New nets of the patch"),
                  ("old", "Nets of 1.2 that the patch joins or breaks, rerouted")):
    painter.fillRect(pya.QRectF(legend_x, legend_y + 3, 14, 14), colour(colours[key]))
    width, height = label(legend_x + 18, legend_y, [text], 13)
    legend_y += height + 4
painter.end()

# Write the picture with a palette, which keeps the file small
picture = canvas.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.AvoidDither)
if not picture.save(png_file):
    fail(f"cannot write {png_file}")
print(f"picture-patch: wrote {png_file}, {picture.width()} x {picture.height()} px, {os.path.getsize(png_file)} bytes")
