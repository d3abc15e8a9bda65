# Wires of a metal-only edit as groups of coded steps, one group per path

import odb

# dbWireDecoder.getRect takes no output arguments in the Python binding, so
# patch offsets are read from the wire's raw data: opcode 14 with the four
# values in it and the next three entries.
RECT_OPCODE = 14


def rect_offsets(wire):
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == RECT_OPCODE:
            offsets.append(tuple(wire.getData(index + step) for step in range(4)))
    return offsets


def groups(wire):
    """Each path of the wire with its steps, in order. Junctions fail, since a
    group is replayed alone."""
    rects = iter(rect_offsets(wire))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return found
        if opcode == odb.dbWireDecoder.PATH:
            found.append([("path", decoder.getLayer(), decoder.getWireType())])
            continue
        if not found:
            raise ValueError("wire does not start with a path")
        group = found[-1]
        if opcode == odb.dbWireDecoder.POINT:
            group.append(("point", *decoder.getPoint()))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            group.append(("point_ext", *decoder.getPoint_ext()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            group.append(("tech_via", decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.VIA:
            group.append(("via", decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            group.append(("rect", *next(rects)))
        elif opcode == odb.dbWireDecoder.ITERM:
            group.append(("iterm", decoder.getITerm()))
        elif opcode == odb.dbWireDecoder.BTERM:
            group.append(("bterm", decoder.getBTerm()))
        else:
            raise ValueError(f"wire step {opcode} (junction, short or rule) cannot be replayed alone")


def encode(wire, kept, layers, tech_vias, block):
    """Replays groups into an empty wire; layers, vias and terms are looked up by name in its database."""
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for group in kept:
        for step in group:
            kind = step[0]
            if kind == "path":
                encoder.newPath(layers[step[1].getName()], step[2])
            elif kind == "point":
                encoder.addPoint(step[1], step[2])
            elif kind == "point_ext":
                encoder.addPoint(step[1], step[2], step[3])
            elif kind == "tech_via":
                encoder.addTechVia(tech_vias[step[1].getName()])
            elif kind == "via":
                encoder.addVia(block.findVia(step[1].getName()))
            elif kind == "rect":
                encoder.addRect(*step[1:])
            elif kind == "iterm":
                encoder.addITerm(block.findInst(step[1].getInst().getName()).findITerm(step[1].getMTerm().getName()))
            elif kind == "bterm":
                encoder.addBTerm(block.findBTerm(step[1].getName()))
    encoder.end()


def level_of(layer):
    return layer.getRoutingLevel()


def geometry(group):
    """Layers and centre-line points of a group: ('wire', layer, points) or ('via', bottom, top, point)."""
    layer = group[0][1]
    points = [step[1:3] for step in group if step[0] in ("point", "point_ext")]
    for step in group:
        if step[0] in ("tech_via", "via"):
            via = step[1]
            return ("via", via.getBottomLayer(), via.getTopLayer(), points[-1])
    return ("wire", layer, points)


def touches(point, geometry_of, layer):
    kind = geometry_of[0]
    if kind == "via":
        _, bottom, top, at = geometry_of
        return layer in (bottom.getName(), top.getName()) and tuple(at) == tuple(point)
    _, wire_layer, points = geometry_of
    if wire_layer.getName() != layer:
        return False
    if len(points) == 1:
        return tuple(points[0]) == tuple(point)
    (x1, y1), (x2, y2) = points[0], points[-1]
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


def ends(geometry_of):
    """(layer name, point) pairs by which a group meets others."""
    if geometry_of[0] == "via":
        _, bottom, top, at = geometry_of
        return [(bottom.getName(), tuple(at)), (top.getName(), tuple(at))]
    _, layer, points = geometry_of
    return [(layer.getName(), tuple(point)) for point in points]


def stub_groups(found, lost_boxes, top_level):
    """Indices of the low groups that reach the lost pins without passing above top_level."""
    shapes = [geometry(group) for group in found]

    def low(shape):
        return level_of(shape[2] if shape[0] == "via" else shape[1]) <= top_level

    def on_lost_pin(shape):
        for _, (x, y) in ends(shape):
            for x0, y0, x1, y1 in lost_boxes:
                if x0 <= x <= x1 and y0 <= y <= y1:
                    return True
        return False

    stub = {index for index, shape in enumerate(shapes) if low(shape) and on_lost_pin(shape)}
    queue = list(stub)
    while queue:
        index = queue.pop()
        for layer, point in ends(shapes[index]):
            for other, shape in enumerate(shapes):
                if other in stub or not low(shape):
                    continue
                if touches(point, shape, layer) or any(touches(end, shapes[index], end_layer)
                                                        for end_layer, end in ends(shape)):
                    stub.add(other)
                    queue.append(other)
    return stub


def landings_kept(found, stub, top_level):
    """The stub less the low pieces at the foot of a kept via that climbs above top_level, so the
    upper wiring keeps the landing that it stands on (and its area patch)."""
    shapes = [geometry(group) for group in found]
    feet = []
    for index, shape in enumerate(shapes):
        if index in stub or shape[0] != "via":
            continue
        _, bottom, top, at = shape
        if level_of(bottom) <= top_level < level_of(top):
            feet.append((bottom.getName(), tuple(at)))
    return {index for index in stub if not any(end in feet for end in ends(shapes[index]))}


def patch_boxes(wire):
    """The area patches of a wire as (layer, box)."""
    rects = iter(rect_offsets(wire))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    found = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return found
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            point = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()) if opcode == odb.dbWireDecoder.POINT else tuple(decoder.getPoint_ext()[:2])
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = next(rects)
            found.append((layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()
        elif opcode == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
