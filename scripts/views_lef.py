#!/usr/bin/env python3
"""Opens the reserved M7 bands and the signal pins in the block's abstract LEF and checks it against the GDS."""
import argparse
import re
import sys

import klayout.db as db

# GDS layer numbers of the routing layers that carry pins or bands
GDS_LAYERS = {"M4": 40, "M5": 50, "M7": 70}

# ASAP7's routing and cut layers. Obstructions on any other layer (the Vt
# implants) mean nothing to a router and are dropped.
ROUTING = re.compile(r"[MV]\d$")


def bands(die_width, args):
    """Reserved tracks as (first centre, last centre) in um from the die's west edge."""
    found = []
    start = 0.0
    while start < die_width:
        first = start + args.offset
        found.append((first, first + (args.band - 1) * args.pitch))
        start += args.period * args.pitch
    return found


def signal_pins(text, width, height):
    """Signal pins as (name, layer, edge, x0, y0, x1, y1)."""
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        if "USE SIGNAL" not in body:
            continue
        shapes = re.findall(r"LAYER (\S+) ;\n\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if len(shapes) != 1:
            sys.exit(f"FAIL views_lef: pin {name} has {len(shapes)} shapes, one expected")
        layer, *box = shapes[0]
        x0, y0, x1, y1 = (float(value) for value in box)
        edges = [edge for edge, on in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                       ("north", y1 == height)) if on]
        if len(edges) != 1:
            sys.exit(f"FAIL views_lef: pin {name} does not touch exactly one edge")
        pins.append((name, layer, edges[0], x0, y0, x1, y1))
    return pins


def pin_cuts(pins, layer, width, height, spacing):
    """Pockets around the pins of one layer, from the edge to the spacing beyond the pin's inner end."""
    pockets = []
    for _, pin_layer, edge, x0, y0, x1, y1 in pins:
        if pin_layer != layer:
            continue
        x0, y0 = max(0.0, x0 - spacing), max(0.0, y0 - spacing)
        x1, y1 = min(width, x1 + spacing), min(height, y1 + spacing)
        if edge == "west":
            pockets.append((edge, 0.0, y0, x1, y1))
        elif edge == "east":
            pockets.append((edge, x0, y0, width, y1))
        elif edge == "south":
            pockets.append((edge, x0, 0.0, x1, y1))
        else:
            pockets.append((edge, x0, y0, x1, height))
    return pockets


def blocked_around(pockets, width, height):
    """The outline less the pockets: a core rectangle and a strip along each edge with pins."""
    depth = {}
    for edge, x0, y0, x1, y1 in pockets:
        size = x1 - x0 if edge in ("west", "east") else y1 - y0
        depth[edge] = max(depth.get(edge, 0.0), size)
    core = (depth.get("west", 0.0), depth.get("south", 0.0), width - depth.get("east", 0.0),
            height - depth.get("north", 0.0))
    rects = [core]
    for edge, size in depth.items():
        along = height if edge in ("west", "east") else width
        taken = sorted((y0, y1) if edge in ("west", "east") else (x0, x1)
                       for pocket_edge, x0, y0, x1, y1 in pockets if pocket_edge == edge)
        free = []
        start = 0.0
        for low, high in taken:
            if low > start:
                free.append((start, low))
            start = max(start, high)
        if start < along:
            free.append((start, along))
        for low, high in free:
            if edge == "west":
                rects.append((0.0, low, size, high))
            elif edge == "east":
                rects.append((width - size, low, width, high))
            elif edge == "south":
                rects.append((low, 0.0, high, size))
            else:
                rects.append((low, height - size, high, height))
    return rects


def region(boxes, dbu):
    result = db.Region()
    for x0, y0, x1, y1 in boxes:
        result.insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="abstract from write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", default="rbu")
    parser.add_argument("--first-line", required=True)
    parser.add_argument("--pitch", type=float, default=0.064, help="M7 track pitch, um")
    parser.add_argument("--offset", type=float, default=0.016, help="first M7 track from the die's west edge, um")
    parser.add_argument("--band", type=int, default=64, help="reserved tracks in a band")
    parser.add_argument("--period", type=int, default=192, help="tracks from one band to the next")
    parser.add_argument("--width", type=float, default=0.032, help="M7 wire width of the top's buses, um")
    # The technology LEF's M7 spacing table asks 0.072 um next to any shape wider than 0.032,
    # and a blockage counts as wide.
    parser.add_argument("--spacing", type=float, default=0.072, help="M7 spacing to a wide shape, um")
    # The same holds on M4 and M5, so each pin's pocket leaves a minimum wire that much room.
    parser.add_argument("--pin-spacing", type=float, default=0.072, help="M4 and M5 spacing to a wide shape, um")
    args = parser.parse_args()

    text = open(args.raw).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    obs = re.search(r"(\n  OBS\n(?:.*\n)*?  END\n)", text)
    if not size or not obs:
        sys.exit(f"FAIL views_lef: no SIZE or OBS in {args.raw}")
    width, height = float(size.group(1)), float(size.group(2))
    layers = {}
    for layer, body in re.findall(r"    LAYER (\S+) ;\n((?:     RECT .*\n)+)", obs.group(1)):
        layers[layer] = [tuple(float(v) for v in line.split()[1:5]) for line in body.strip().split("\n")]
    if "M7" not in layers:
        sys.exit(f"FAIL views_lef: no M7 obstruction in {args.raw}")
    for layer, rects in layers.items():
        if ROUTING.match(layer) and rects != [(0.0, 0.0, width, height)]:
            sys.exit(f"FAIL views_lef: the {layer} obstruction is not the whole outline: {rects[:3]}")
    dropped = [layer for layer in layers if not ROUTING.match(layer)]

    # M7 blocked between the bands, a bus wire's half width and the spacing away from
    # the outermost reserved tracks
    keep_out = args.width / 2 + args.spacing
    reserved = bands(width, args)
    gaps = []
    west = 0.0
    for first, last in reserved:
        if first - keep_out > west:
            gaps.append((west, first - keep_out))
        west = last + keep_out
    if west < width:
        gaps.append((west, width))

    # every signal pin left open from the edge, on its own layer
    pins = signal_pins(text, width, height)
    pockets = {}
    new_rects = {}
    for layer in layers:
        if not ROUTING.match(layer):
            continue
        if layer == "M7":
            if any(pin[1] == "M7" for pin in pins):
                sys.exit("FAIL views_lef: a signal pin on M7, where the bands are cut")
            new_rects[layer] = [(x0, 0.0, x1, height) for x0, x1 in gaps]
            continue
        pockets[layer] = pin_cuts(pins, layer, width, height, args.pin_spacing)
        new_rects[layer] = blocked_around(pockets[layer], width, height) if pockets[layer] else layers[layer]

    lines = ["\n  OBS\n"]
    for layer, rects in new_rects.items():
        lines.append(f"    LAYER {layer} ;\n")
        lines += [f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" for x0, y0, x1, y1 in rects]
    lines.append("  END\n")
    text = text.replace(obs.group(1), "".join(lines))

    # Every M7 shape of the layout must lie under the new obstruction or the abstract would
    # offer the top a track that the block uses.
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"FAIL views_lef: cannot read {args.gds}: {error}")
    if not layout.has_cell(args.top):
        sys.exit(f"FAIL views_lef: {args.gds} has no cell {args.top}")
    top = layout.cell(args.top)
    dbu = layout.dbu

    def shapes(layer):
        found = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == GDS_LAYERS[layer]:
                found.insert(top.begin_shapes_rec(index))
        return found.merged()

    metal = shapes("M7")
    if metal.is_empty():
        sys.exit(f"FAIL views_lef: no M7 shape in {args.gds}")
    blocked = region([(x0, 0, x1, height) for x0, x1 in gaps], dbu)
    outside = metal - blocked
    print(f"views_lef: {len(reserved)} bands of {args.band} tracks open, {len(gaps)} M7 obstructions, "
          f"{metal.count()} merged M7 shapes in the GDS")
    if not outside.is_empty():
        for shape in list(outside.each())[:10]:
            box = shape.bbox()
            print(f"  M7 shape outside the obstruction at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
                  f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
        sys.exit(f"FAIL views_lef: {outside.count()} M7 shapes where the abstract leaves the bands open")

    # Inside a pin's pocket the layout may hold only the pin and the wire that
    # leaves it, and the new obstruction must cover every other shape of the layer.
    foreign_count = 0
    for layer, layer_pockets in pockets.items():
        if not layer_pockets:
            continue
        if layer not in GDS_LAYERS:
            sys.exit(f"FAIL views_lef: no GDS layer number for {layer}")
        metal = shapes(layer)
        pin_shapes = region([pin[3:] for pin in pins if pin[1] == layer], dbu)
        open_area = region([pocket[1:] for pocket in layer_pockets], dbu)
        if not (region([(0, 0, width, height)], dbu) - open_area - region(new_rects[layer], dbu)).is_empty():
            sys.exit(f"FAIL views_lef: the {layer} obstruction and the pins' openings leave part of the outline")
        open_area -= region(new_rects[layer], dbu)
        if (pin_shapes - open_area).count():
            sys.exit(f"FAIL views_lef: an obstruction on {layer} covers part of a signal pin")
        foreign = (metal & open_area).merged().not_interacting(pin_shapes)
        print(f"views_lef: {len(layer_pockets)} pins open on {layer}, {len(new_rects[layer])} obstructions")
        for shape in list(foreign.each())[:10]:
            box = shape.bbox()
            print(f"  {layer} shape in a pin's opening at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
                  f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
        foreign_count += foreign.count()
    if foreign_count:
        sys.exit(f"FAIL views_lef: {foreign_count} shapes of other nets in the pins' openings")
    if dropped:
        print(f"views_lef: obstructions dropped on {' '.join(dropped)}")

    with open(args.out, "w") as handle:
        handle.write(args.first_line + "\n" + text)
    print(f"PASS views_lef: every M7 shape under the obstruction, every pin open, {args.out}")


if __name__ == "__main__":
    main()
