# Splices the routed nets of a metal-only edit into the edited layout

import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_wires  # noqa: E402

edited_odb = os.environ["METAL_EDITED_ODB"]
nets_file = os.environ["METAL_NETS"]
routed_odb = os.environ["METAL_ROUTED_ODB"]
result_odb = os.environ["METAL_SPLICED_ODB"]
with open(os.environ["METAL_KEPT"]) as handle:
    kept = json.load(handle)

with open(nets_file) as handle:
    changed = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]

routed = odb.dbDatabase.create()
odb.read_db(routed, routed_odb)
source = routed.getChip().getBlock()

# The edited layout takes the new wires and every other wire stays as it was.
# A wire is appended as coded, with layers, vias and pins by their ids, which
# the two databases share since the scratch layout was made from this one.
layout = odb.dbDatabase.create()
odb.read_db(layout, edited_odb)
target = layout.getChip().getBlock()
source_vias = [via.getName() for via in source.getVias()]
target_vias = [via.getName() for via in target.getVias()]
if source_vias != target_vias:
    sys.exit(f"metal splice: the router made block vias ({len(source_vias)} against {len(target_vias)})")


def decoded(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    steps = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return steps
        step = [opcode]
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            step.append(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.POINT:
            step.extend(decoder.getPoint())
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            step.extend(decoder.getPoint_ext())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            step.append(decoder.getTechVia().getName())
        elif opcode == odb.dbWireDecoder.VIA:
            step.append(decoder.getVia().getName())
        elif opcode == odb.dbWireDecoder.ITERM:
            step.append(decoder.getITerm().getName())
        elif opcode == odb.dbWireDecoder.BTERM:
            step.append(decoder.getBTerm().getName())
        steps.append(tuple(step))


layers = {layer.getName(): layer for layer in layout.getTech().getLayers()}
tech_vias = {via.getName(): via for via in layout.getTech().getVias()}
for name in changed:
    branch = name in kept
    source_net = source.findNet(f"revc_branch_{name}" if branch else name)
    target_net = target.findNet(name)
    if source_net is None or target_net is None:
        sys.exit(f"metal splice: no net {name}")
    source_wire = source_net.getWire()
    if source_wire is None:
        sys.exit(f"metal splice: {source_net.getName()} has no wire after routing")
    old = target_net.getWire()
    steps = metal_wires.groups(old) if branch else []
    if old is not None:
        odb.dbWire_destroy(old)
    wire = odb.dbWire_create(target_net)
    if branch:
        metal_wires.encode(wire, [steps[index] for index in kept[name]], layers, tech_vias, target)
        before = wire.length()
        wire.append(source_wire)
        print(f"metal splice: {name} keeps {len(kept[name])} of {len(steps)} wire steps and takes its branch "
              f"({wire.length() - before} entries)")
        continue
    wire.append(source_wire)
    if decoded(wire) != decoded(source_wire):
        sys.exit(f"metal splice: the wire of {name} differs after the copy")



def extent(wire):
    """The box around every shape of a wire, vias included."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    box = None
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            geometry = shape.shape
            edges = (geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax())
            box = edges if box is None else (min(box[0], edges[0]), min(box[1], edges[1]),
                                             max(box[2], edges[2]), max(box[3], edges[3]))
    if box is None:
        sys.exit("metal splice: a spliced wire has no shapes")
    return box


# the box of each changed net's whole wire, for the route's rule check
with open(os.environ["METAL_CHECK_BOXES"], "w") as handle:
    for name in changed:
        handle.write(f"{name} {' '.join(str(edge) for edge in extent(target.findNet(name).getWire()))}\n")

odb.write_db(layout, result_odb)
print(f"metal splice: {len(changed)} wires spliced into {result_odb}")
