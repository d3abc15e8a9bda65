# Scratch layout for a metal-only edit: the changed nets unrouted, every other net held

import os
import sys

import odb

edited_odb = os.environ["METAL_EDITED_ODB"]
nets_file = os.environ["METAL_NETS"]
scratch_odb = os.environ["METAL_SCRATCH_ODB"]

with open(nets_file) as handle:
    changed = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
if not changed:
    sys.exit("metal hold: no changed nets in " + nets_file)

layout = odb.dbDatabase.create()
odb.read_db(layout, edited_odb)
block = layout.getChip().getBlock()

# the changed nets lose their wires
changed_nets = []
for name in changed:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"metal hold: no net {name}")
    if net.isSpecial():
        sys.exit(f"metal hold: {name} is a supply or special net")
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    changed_nets.append(net)
changed_names = set(changed)

# Every other signal net is held as special wiring, so that neither router can
# move it. Its shapes become special boxes on the same layers.
held = 0
held_shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed_names:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            geometry = shape.shape
            if geometry.isVia():
                x, y = geometry.getViaXY()
                via = geometry.getTechVia() or geometry.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
                held_shapes += 1
            else:
                odb.dbSBox_create(swire, geometry.getTechLayer(), geometry.xMin(), geometry.yMin(),
                                  geometry.xMax(), geometry.yMax(), "NONE")
                held_shapes += 1
    odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()
    held += 1
print(f"metal hold: {len(changed_nets)} nets to route, {held} nets held with {held_shapes} special shapes")

odb.write_db(layout, scratch_odb)
print(f"metal hold: layout with held nets in {scratch_odb}")
