#!/usr/bin/env python3
# ECO GDS comparison

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

VIA_PREFIX = "VIA_"
LISTED = 10


def fail_now(message):
    print(f"FAIL eco-gds: {message}", flush=True)
    sys.exit(1)


def read_layer_map(tech_file, top_metal):
    """Name every layer of the kit's LEF/DEF layer map and pick the routing and via layers."""
    try:
        root = ElementTree.parse(tech_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail_now(f"cannot read the layer map in {tech_file}: {error}")
    text = root.findtext("reader-options/lefdef/layer-map") or ""
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        fail_now(f"no layer map entries in {tech_file}")
    names = {}
    routing = set()
    top = int(top_metal[1:])
    for name, layer, datatype in entries:
        key = (int(layer), int(datatype))
        names.setdefault(key, name)
        base_name = name.split(".")[0]
        match = re.fullmatch(r"([MV])(\d+)", base_name)
        if match and (1 <= int(match.group(2)) <= top if match.group(1) == "M" else 1 <= int(match.group(2)) < top):
            routing.add(key)
    expected = {f"M{number}" for number in range(1, top + 1)} | {f"V{number}" for number in range(1, top)}
    missing = expected - {names[key].split(".")[0] for key in routing}
    if missing:
        fail_now(f"the layer map in {tech_file} has no {', '.join(sorted(missing))}")
    return names, routing


def read_gds(path):
    started = time.time()
    print(f"eco_gds: reading {path}", flush=True)
    if not os.path.isfile(path):
        fail_now(f"no {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail_now(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail_now(f"{path} has {len(tops)} top cells")
    print(f"eco_gds: {path}: top {tops[0].name}, {layout.cells()} cells, {time.time() - started:.1f} s", flush=True)
    return layout, tops[0]


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def cell_content(layout, cell):
    """Shapes by layer and child placements of one cell definition, as sorted text."""
    shapes = {}
    for index in layout.layer_indexes():
        listed = sorted(shape.to_s() for shape in cell.shapes(index).each())
        if listed:
            shapes[layer_key(layout, index)] = listed
    children = sorted(f"{instance.cell.name} {instance.cplx_trans} {instance.is_regular_array()} "
                      f"{instance.a if instance.is_regular_array() else ''} "
                      f"{instance.b if instance.is_regular_array() else ''} "
                      f"{instance.na if instance.is_regular_array() else ''} "
                      f"{instance.nb if instance.is_regular_array() else ''}"
                      for instance in cell.each_inst())
    return shapes, children


def placements(layout, top):
    """Every placement in the top other than a via, with the instance name the DEF reader attached."""
    found = Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(VIA_PREFIX):
            continue
        array = ""
        if instance.is_regular_array():
            array = f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
        found[(str(instance.property(1) or ""), name, f"{instance.dcplx_trans}{array}")] += 1
    return found


def routing_region(layout, top, index):
    """The top's own shapes on one layer and the flattened shapes of its via placements."""
    cells = [cell.cell_index() for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and not cell.name.startswith(VIA_PREFIX)]
    iterator = top.begin_shapes_rec(index)
    iterator.unselect_cells(cells)
    iterator.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    region = db.Region(iterator)
    region.merged_semantics = False

    # Count texts apart, since a region drops them, walking the vias only when one holds a text
    texts = Counter()
    if any(not cell.shapes(index).is_empty() and any(True for _ in cell.shapes(index).each(db.Shapes.STexts))
           for cell in layout.each_cell() if cell.name.startswith(VIA_PREFIX)):
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_cells(cells)
        iterator.shape_flags = db.Shapes.STexts
        for item in iterator.each():
            texts[f"{item.shape().text.transformed(item.trans())}"] += 1
    else:
        for shape in top.shapes(index).each(db.Shapes.STexts):
            texts[f"{shape.text}"] += 1
    return region, texts


def net_names(layout, top, index, region):
    """Nets that the DEF reader attached to the top's own shapes in a region."""
    names = set()
    for polygon in region.each():
        for shape in top.shapes(index).each_touching(polygon.bbox()):
            if shape.polygon == polygon and shape.property(1) is not None:
                names.add(str(shape.property(1)))
    return names


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Compare the ECO GDS with the base GDS.")
    parser.add_argument("--base", required=True, help="GDS of the base")
    parser.add_argument("--eco", required=True, help="GDS after the ECO")
    parser.add_argument("--tech", required=True, help="KLayout technology of the kit, for its layer map")
    parser.add_argument("--top-metal", default="M7", help="highest routing layer of the block")
    arguments = parser.parse_args()
    started = time.time()
    failures = {}

    # Read the layer map and both layouts
    names, routing = read_layer_map(arguments.tech, arguments.top_metal)
    print("eco_gds: routing and via layers from the kit's map: "
          + " ".join(f"{names[key]}={key[0]}/{key[1]}" for key in sorted(routing)), flush=True)
    base, base_top = read_gds(arguments.base)
    eco, eco_top = read_gds(arguments.eco)
    if base_top.name != eco_top.name:
        failures["top"] = f"top {eco_top.name} instead of {base_top.name}"
    if abs(base.dbu - eco.dbu) > 1e-12:
        fail_now(f"database unit {eco.dbu} instead of {base.dbu}")

    def layer_name(key):
        return names.get(key, f"{key[0]}/{key[1]}")

    # Compare the cell definitions other than vias and the top
    print("eco_gds: comparing cell definitions", flush=True)
    def definitions(layout, top):
        return {cell.name: cell for cell in layout.each_cell()
                if cell.cell_index() != top.cell_index() and not cell.name.startswith(VIA_PREFIX)}
    base_cells = definitions(base, base_top)
    eco_cells = definitions(eco, eco_top)
    differing = []
    for name in sorted(set(base_cells) | set(eco_cells)):
        if name not in eco_cells or name not in base_cells:
            differing.append((name, "only in the base" if name in base_cells else "only in the ECO"))
            continue
        base_shapes, base_children = cell_content(base, base_cells[name])
        eco_shapes, eco_children = cell_content(eco, eco_cells[name])
        layers = sorted(key for key in set(base_shapes) | set(eco_shapes)
                        if base_shapes.get(key) != eco_shapes.get(key))
        if layers or base_children != eco_children:
            detail = ", ".join(layer_name(key) for key in layers) or "child placements"
            differing.append((name, f"differs on {detail}"))
    print(f"eco_gds: {len(set(base_cells) | set(eco_cells))} cell definitions, {len(differing)} differ")
    for name, detail in differing[:LISTED]:
        print(f"  definition {name}: {detail}")
    if differing:
        failures["definitions"] = f"{len(differing)} cell definitions differ, first {differing[0][0]}"

    # Compare every placement in the top other than vias
    print("eco_gds: comparing placements", flush=True)
    base_places = placements(base, base_top)
    eco_places = placements(eco, eco_top)
    removed = base_places - eco_places
    added = eco_places - base_places
    print(f"eco_gds: {sum(base_places.values())} placements in the base, {sum(eco_places.values())} in the ECO, "
          f"{sum(removed.values())} removed, {sum(added.values())} added")
    for label, group in (("removed", removed), ("added", added)):
        for (instance, cell, trans), count in sorted(group.items())[:LISTED]:
            print(f"  {label} {instance or 'unnamed'} {cell} {trans}" + (f" times {count}" if count > 1 else ""))
    if removed or added:
        moved = sorted({key[0] for key in removed} & {key[0] for key in added} - {""})
        failures["placements"] = (f"{sum(removed.values())} removed and {sum(added.values())} added"
                                  + (f", {', '.join(moved[:LISTED])} moved" if moved else ""))

    # Accept a via definition that the base lacks only on routing and via layers
    print("eco_gds: checking via definitions", flush=True)
    base_vias = {cell.name: cell for cell in base.each_cell() if cell.name.startswith(VIA_PREFIX)}
    eco_vias = {cell.name: cell for cell in eco.each_cell() if cell.name.startswith(VIA_PREFIX)}
    rejected = []
    new_count = 0
    for name in sorted(eco_vias):
        eco_shapes, eco_children = cell_content(eco, eco_vias[name])
        if name in base_vias and (eco_shapes, eco_children) == cell_content(base, base_vias[name]):
            continue
        new_count += 1
        outside = sorted(layer_name(key) for key in eco_shapes if key not in routing)
        state = "redefined" if name in base_vias else "new"
        print(f"  {state} via {name}: layers {' '.join(layer_name(key) for key in sorted(eco_shapes))}"
              + (f", {len(eco_children)} child placements" if eco_children else ""))
        if outside or eco_children:
            rejected.append(f"{name} on {', '.join(outside) or 'child placements'}")
    print(f"eco_gds: {len(base_vias)} via definitions in the base, {len(eco_vias)} in the ECO, {new_count} new or "
          f"redefined, {len(rejected)} rejected")
    if rejected:
        failures["vias"] = f"via definitions off the routing and via layers: {'; '.join(rejected[:LISTED])}"

    # Flatten the vias into their layers and compare them, with the top's own shapes, by layer
    print("eco_gds: comparing the top's shapes and flattened vias by layer", flush=True)
    base_layers = {layer_key(base, index): index for index in base.layer_indexes()}
    eco_layers = {layer_key(eco, index): index for index in eco.layer_indexes()}
    rows = []
    changed_nets = set()
    area_unit = eco.dbu * eco.dbu
    for key in sorted(set(base_layers) | set(eco_layers)):
        layer_started = time.time()
        empty = (db.Region(), Counter())
        before, before_texts = routing_region(base, base_top, base_layers[key]) if key in base_layers else empty
        after, after_texts = routing_region(eco, eco_top, eco_layers[key]) if key in eco_layers else empty
        before_count = before.count() + sum(before_texts.values())
        after_count = after.count() + sum(after_texts.values())
        if before_count == 0 and after_count == 0:
            continue
        lost = before.not_in(after)
        gained = after.not_in(before)
        lost_count = lost.count() + sum((before_texts - after_texts).values())
        gained_count = gained.count() + sum((after_texts - before_texts).values())

        # Count a repeated copy of a shape, which the membership test alone does not see
        surplus = (after.count() - gained.count()) - (before.count() - lost.count())
        gained_count += max(surplus, 0)
        lost_count += max(-surplus, 0)
        lost_area = gained_area = 0.0
        if lost_count or gained_count:
            lost.merged_semantics = True
            gained.merged_semantics = True
            lost_area = lost.area() * area_unit
            gained_area = gained.area() * area_unit
            if key in eco_layers:
                changed_nets |= net_names(eco, eco_top, eco_layers[key], gained)
            if key in base_layers:
                changed_nets |= net_names(base, base_top, base_layers[key], lost)
        kind = "routing" if key in routing else "base"
        result = "same"
        if lost_count or gained_count:
            result = "changed" if kind == "routing" else "FAIL"
            if kind != "routing":
                failures.setdefault("layers", [])
                failures["layers"].append(f"{layer_name(key)} {key[0]}/{key[1]} {gained_count} added "
                                          f"{lost_count} removed")
        rows.append([layer_name(key), f"{key[0]}/{key[1]}", kind, before_count, after_count, lost_count,
                     gained_count, f"{lost_area:.4f}", f"{gained_area:.4f}", result])
        print(f"eco_gds: layer {layer_name(key)}: {before_count} and {after_count} shapes, {result}, "
              f"{time.time() - layer_started:.1f} s", flush=True)
    print()
    print(table(["Layer", "GDS", "Kind", "Base shapes", "ECO shapes", "Removed", "Added", "Removed um2",
                 "Added um2", "Result"], rows))
    if changed_nets:
        listed = sorted(changed_nets)
        print(f"eco_gds: {len(listed)} nets on changed wires: {' '.join(listed[:40])}"
              + (" and more" if len(listed) > 40 else ""))
    if "layers" in failures:
        failures["layers"] = "base layers changed: " + "; ".join(failures["layers"])

    # Report the verdict
    elapsed = time.time() - started
    print()
    for item, detail in failures.items():
        print(f"  {item}: {detail}")
    changed_layers = [row[0] for row in rows if row[-1] == "changed"]
    if failures:
        print(f"FAIL eco-gds: {', '.join(failures)} ({elapsed:.0f} s)")
        return 1
    print(f"PASS eco-gds: {len(base_cells)} cell definitions and {sum(base_places.values())} placements equal, "
          f"{new_count} new vias on routing and via layers, routing changed on "
          f"{' '.join(changed_layers) or 'no layer'} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
