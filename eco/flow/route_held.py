# Cascabel-DFS revision 2 routing of the patch's nets alone

import os
import time

import odb
from openroad import Design, Tech

out_dir = os.environ["OUT_DIR"]
threads = os.environ.get("THREADS", "8")
start = time.time()


def say(text):
    print(f"route_held: {text} ({time.time() - start:.0f} s)", flush=True)


# Read the patched DEF in a scratch session, since the router crashes on one read from the database
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/lib/stage.tcl")
tcl("read_physical")
tcl(f"read_def {out_dir}/11_patch.def")
block = design.getBlock()
patch_nets = open(f"{out_dir}/patch_nets.txt").read().split()
say(f"read {out_dir}/11_patch.def, {len(patch_nets)} patch nets")

found = {}
for name in patch_nets:
    net = block.findNet(name.replace("[", "\\[").replace("]", "\\]")) or block.findNet(name)
    if net is None:
        raise SystemExit(f"route_held: no net {name} in the patched DEF")
    found[net.getName()] = net

# Hold every other net: its wires and vias become special wiring, which the router keeps
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
held = 0
held_shapes = 0
unrouted = []
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if net.getName() in found:
        if wire is not None:
            odb.dbWire_destroy(wire)
        continue
    if wire is None:
        if net.getITermCount() + net.getBTermCount() > 1:
            unrouted.append(net.getName())
        net.setSpecial()
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                box = via.getBBox()
                odb.dbSBox_create(swire, via, shape.xMin() - box.xMin(), shape.yMin() - box.yMin(), "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                                  "NONE")
            held_shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    held += 1
say(f"held {held} nets as special wiring, {held_shapes} shapes")
if unrouted:
    say(f"{len(unrouted)} held nets with two or more pins have no wire: {' '.join(unrouted[:10])}")

# Keep the patch's wires off the places where an earlier round broke a rule against a held wire.
# The router checks corner spacing between its own wires only, not against special wiring.
blockage_file = os.environ.get("BLOCKAGES", "")
if blockage_file:
    units = block.getDbUnitsPerMicron()
    margin = 0.02
    count = 0
    for line in open(blockage_file):
        layer_name, *corners = line.split()
        x1, y1, x2, y2 = (float(value) for value in corners)
        layer = tech.getDB().getTech().findLayer(layer_name)
        odb.dbObstruction_create(block, layer, round((x1 - margin) * units), round((y1 - margin) * units),
                                 round((x2 + margin) * units), round((y2 + margin) * units))
        count += 1
    say(f"{count} blockages from {blockage_file}")

# Route the patch's nets with the base's layers and adjustments
tcl(f"set_thread_count {threads}")
tcl("set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer")
tcl("set_global_routing_layer_adjustment M2 0.50")
tcl("set_global_routing_layer_adjustment M3 0.35")
tcl("set_global_routing_layer_adjustment M4-$max_routing_layer 0.20")
tcl(f"global_route -congestion_report_file {out_dir}/reports/12_congestion.rpt -verbose")
say("global route done")
tcl(f"detailed_route -output_drc {out_dir}/reports/12_route_drc.rpt -droute_end_iter 30 -verbose 1")
say("detailed route done")
antenna = tcl(f"check_antennas -report_file {out_dir}/reports/12_antenna.rpt")
say(f"antenna check: {antenna}")

# Write the scratch block, from which the patch's wiring is spliced
tcl(f"write_def {out_dir}/12_scratch.def")
with open(f"{out_dir}/12_scratch_nets.txt", "w") as handle:
    handle.write("\n".join(sorted(found)) + "\n")
say(f"wrote {out_dir}/12_scratch.def")
