# Still-limit ECO: route the changed nets, every other wire held

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

build = os.environ.get("FLOW_BUILD", "build/eco")
threads = int(os.environ.get("ROUTE_THREADS", "4"))
changed = set(open(f"{build}/changed_nets.txt").read().split())

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/settings.tcl")
tcl("source flow/load.tcl")
tcl("source flow/cut_keepout.tcl")
tcl(f"set_thread_count {threads}")
tcl("read_kit_lefs")
tcl(f"read_def {build}/rewired.def")
block = design.getBlock()
layers = {layer.getName(): layer for layer in block.getTech().getLayers()}

# Yield the segments and vias of a wire, as its paths give them.
def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape.shape


# collect the router's patches, which the wire paths leave out
patches = {}
patch_line = re.compile(r"(?:NEW|\+ ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
with open(f"{build}/rewired.def") as def_file:
    for line in def_file:
        if line.startswith("NETS"):
            break
    name = None
    for line in def_file:
        if line.startswith("END NETS"):
            break
        stripped = line.lstrip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
        for match in patch_line.finditer(line):
            layer, x, y, x1, y1, x2, y2 = match.groups()
            x, y = int(x), int(y)
            patches.setdefault(name, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
print(f"route: {sum(len(boxes) for boxes in patches.values())} patches read")

# Turn every other net into a special net whose wires are special wires, so that the router
# keeps them as they are and routes only the changed nets.
start = time.time()
held = 0
held_shapes = 0
missing = set(changed)
for net in block.getNets():
    name = net.getName()
    if name in changed:
        missing.discard(name)
        if net.getWire() is not None:
            sys.exit(f"route: changed net {name} still has wires")
        continue
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in wire_shapes(wire):
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                origin_x = shape.xMin() - via.getBBox().xMin()
                origin_y = shape.yMin() - via.getBBox().yMin()
                odb.dbSBox_create(swire, via, origin_x, origin_y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            held_shapes += 1
        for layer, x1, y1, x2, y2 in patches.get(name, []):
            odb.dbSBox_create(swire, layers[layer], x1, y1, x2, y2, "NONE")
            held_shapes += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
if missing:
    sys.exit(f"route: changed nets not in the DEF: {sorted(missing)}")
print(f"route: {held} nets held with {held_shapes} shapes in {time.time() - start:.0f} s, {len(changed)} to route")

# Block the places where an earlier route broke a rule against a held wire, grown by a track.
avoid = f"{build}/reports/route_avoid.txt"
if os.path.exists(avoid):
    grow = 40
    for line in open(avoid):
        layer, x1, y1, x2, y2 = line.split()
        odb.dbObstruction_create(block, layers[layer], int(x1) - grow, int(y1) - grow, int(x2) + grow, int(y2) + grow)
        print(f"route: blockage on {layer} at {int(x1) / 1000:.3f} {int(y1) / 1000:.3f} um")

# Route the changed nets on M2 to M4 only. They run within one unit, tens of microns, and M5 to M7
# then keep every wire of the released layout.
tcl("set_routing_layers -signal $min_routing_layer-M4")
tcl("global_route -allow_congestion -verbose")
tcl("set keepouts [add_cut_keepouts]")
report = f"{build}/reports/route_drc.rpt"
os.makedirs(os.path.dirname(report), exist_ok=True)
if os.path.exists(report):
    os.remove(report)
tcl(f"detailed_route -output_drc {report} -verbose 1")
tcl("remove_cut_keepouts $keepouts")

# stop on a violation or an open net
if not os.path.exists(report):
    sys.exit(f"route: the router wrote no report {report}")
violations = len(re.findall(r"^\s*violation type:", open(report).read(), re.M))
unrouted = [name for name in changed if block.findNet(name).getWire() is None]
print(f"route: {violations} violations, {len(unrouted)} changed nets without wires")
if violations or unrouted:
    sys.exit(f"route: failed on {unrouted}")

# report the layers that each routed net touches
with open(f"{build}/reports/rerouted_nets.txt", "w") as listing:
    for name in sorted(changed):
        net = block.findNet(name)
        used = set()
        length = 0
        for shape in wire_shapes(net.getWire()):
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                used.update(box.getTechLayer().getName() for box in via.getBoxes())
            else:
                used.add(shape.getTechLayer().getName())
                length += max(shape.getDX(), shape.getDY())
        line = f"{name} {length / block.getDbUnitsPerMicron():.2f} um {' '.join(sorted(used))}"
        listing.write(line + "\n")
        print("route:", line)

tcl(f"write_def {build}/rerouted.def")
