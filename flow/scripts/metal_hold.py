# Scratch layout for a metal-only edit: the changed nets unrouted, every other net held

import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_wires  # noqa: E402

edited_odb = os.environ["METAL_EDITED_ODB"]
base_odb = os.environ["METAL_BASE_ODB"]
nets_file = os.environ["METAL_NETS"]
scratch_odb = os.environ["METAL_SCRATCH_ODB"]
route_file = os.environ["METAL_ROUTE_NETS"]
kept_file = os.environ["METAL_KEPT"]
top_layer = os.environ["METAL_TOP_LAYER"]

with open(nets_file) as handle:
    changed = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
if not changed:
    sys.exit("metal hold: no changed nets in " + nets_file)

layout = odb.dbDatabase.create()
odb.read_db(layout, edited_odb)
block = layout.getChip().getBlock()
top_level = layout.getTech().findLayer(top_layer).getRoutingLevel()

base = odb.dbDatabase.create()
odb.read_db(base, base_odb)
base_block = base.getChip().getBlock()


def hold(net, wire, skipped=(), mirror=None):
    """Holds the wire as special wiring; with mirror, the metal shapes that it
    draws are appended to that list as (layer, box)."""
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    count = 0
    index = -1
    while paths.getNextPath(path):
        index += 1
        while paths.getNextShape(shape):
            if index in skipped:
                continue
            geometry = shape.shape
            if geometry.isVia():
                x, y = geometry.getViaXY()
                via = geometry.getTechVia() or geometry.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
                if mirror is not None:
                    for box in via.getBoxes():
                        if box.getTechLayer().getType() == "ROUTING":
                            mirror.append((box.getTechLayer(), (box.xMin() + x, box.yMin() + y,
                                                                box.xMax() + x, box.yMax() + y)))
            else:
                box = (geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax())
                odb.dbSBox_create(swire, geometry.getTechLayer(), *box, "NONE")
                if mirror is not None:
                    mirror.append((geometry.getTechLayer(), box))
            count += 1
    if not skipped:
        for layer, box in metal_wires.patch_boxes(wire):
            odb.dbSBox_create(swire, layer, *box, "NONE")
            if mirror is not None:
                mirror.append((layer, tuple(box)))
            count += 1
    return count


def top_of(wire):
    top = 0
    for group in metal_wires.groups(wire):
        shape = metal_wires.geometry(group)
        top = max(top, metal_wires.level_of(shape[2] if shape[0] == "via" else shape[1]))
    return top


# A changed net routed within the lower layers loses its wire and is routed
# again whole. One that reached higher keeps its wiring, less the low stub
# that led to a pin it lost, so no upper shape changes: a branch net then
# joins its pins anew on the lower layers, and the splice gives the net both.
route = []
kept = {}
changed_names = set(changed)
for name in changed:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"metal hold: no net {name}")
    if net.isSpecial():
        sys.exit(f"metal hold: {name} is a supply or special net")
    wire = net.getWire()
    if wire is None or top_of(wire) <= top_level:
        if wire is not None:
            odb.dbWire_destroy(wire)
        route.append(name)
        continue
    base_net = base_block.findNet(name)
    pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
    lost = []
    for iterm in base_net.getITerms():
        if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in pins:
            box = iterm.getBBox()
            lost.append((box.xMin() - 50, box.yMin() - 50, box.xMax() + 50, box.yMax() + 50))
    found = metal_wires.groups(wire)
    stub = metal_wires.landings_kept(found, metal_wires.stub_groups(found, lost, top_level), top_level)
    kept[name] = [index for index in range(len(found)) if index not in stub]
    branch = odb.dbNet_create(block, f"revc_branch_{name}")
    for iterm in list(net.getITerms()):
        iterm.disconnect()
        iterm.connect(branch)
    shapes = hold(net, wire, set(stub))
    swire = net.getFirstSWire()
    for index in kept[name]:
        group = found[index]
        point = [step for step in group if step[0] in ("point", "point_ext")]
        for step in group:
            if step[0] == "rect":
                x, y = point[-1][1:3]
                odb.dbSBox_create(swire, group[0][1], x + step[1], y + step[2], x + step[3], y + step[4], "NONE")
                shapes += 1
    odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()
    route.append(branch.getName())
    print(f"metal hold: {name} keeps {len(kept[name])} of {len(found)} wire steps ({shapes} shapes held), "
          f"{len(stub)} lead to {len(lost)} lost pins, branch {branch.getName()} joins its pins")

# The router checks spacing against special wiring, but not the corner and
# end-of-line keep-out rules of M1 to M4. The metal that each held net draws
# on the routing layers and below is therefore also laid down as a routing
# obstruction of the same shape, against which the router checks every rule.
# The scratch layout alone holds them; the splice takes only the routed nets'
# wires. METAL_MIRROR=0 leaves them out.
mirroring = os.environ.get("METAL_MIRROR", "1") != "0"

# every other signal net is held as special wiring, patches included
held = 0
held_shapes = 0
mirrored = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed_names or net.getName() in route:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes = []
    held_shapes += hold(net, wire, mirror=shapes)
    for layer, box in shapes if mirroring else ():
        if layer.getRoutingLevel() <= top_level:
            odb.dbObstruction_create(block, layer, *box)
            mirrored += 1
    odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()
    held += 1
print(f"metal hold: {len(route)} nets to route, {len(kept)} of them branches, {held} nets held with "
      f"{held_shapes} special shapes")
print(f"metal hold: {mirrored} held metal shapes up to {top_layer} mirrored as routing obstructions")

with open(route_file, "w") as handle:
    handle.writelines(f"{name}\n" for name in route)
with open(kept_file, "w") as handle:
    json.dump(kept, handle, indent=1)
odb.write_db(layout, scratch_odb)
print(f"metal hold: layout with held nets in {scratch_odb}")
