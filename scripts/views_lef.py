#!/usr/bin/env python3
"""Opens the reserved M7 bands in the block's abstract LEF and checks the result against the GDS."""
import argparse
import re
import sys

import klayout.db as db

M7 = 70


def bands(die_width, args):
    """Reserved tracks as (first centre, last centre) in um from the die's west edge."""
    found = []
    start = 0.0
    while start < die_width:
        first = start + args.offset
        found.append((first, first + (args.band - 1) * args.pitch))
        start += args.period * args.pitch
    return found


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
    args = parser.parse_args()

    text = open(args.raw).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    obs = re.search(r"(\n  OBS\n(?:.*\n)*?  END\n)", text)
    if not size or not obs:
        sys.exit(f"FAIL views_lef: no SIZE or OBS in {args.raw}")
    width, height = float(size.group(1)), float(size.group(2))
    m7 = re.search(r"(    LAYER M7 ;\n)((?:     RECT .*\n)+)", obs.group(1))
    if not m7:
        sys.exit(f"FAIL views_lef: no M7 obstruction in {args.raw}")
    old = [tuple(float(v) for v in line.split()[1:5]) for line in m7.group(2).strip().split("\n")]
    if old != [(0.0, 0.0, width, height)]:
        sys.exit(f"FAIL views_lef: the M7 obstruction is not the whole outline: {old[:3]}")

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
    rects = "".join(f"     RECT  {x0:.3f} 0 {x1:.3f} {height:g} ;\n" for x0, x1 in gaps)
    text = text.replace(obs.group(1), obs.group(1).replace(m7.group(0), m7.group(1) + rects))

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
    metal = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == M7:
            metal.insert(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        sys.exit(f"FAIL views_lef: no M7 shape in {args.gds}")
    blocked = db.Region()
    for x0, x1 in gaps:
        blocked.insert(db.Box(round(x0 / dbu), round(0 / dbu), round(x1 / dbu), round(height / dbu)))
    outside = metal - blocked
    print(f"views_lef: {len(reserved)} bands of {args.band} tracks open, {len(gaps)} M7 obstructions, "
          f"{metal.count()} merged M7 shapes in the GDS")
    if not outside.is_empty():
        for shape in list(outside.each())[:10]:
            box = shape.bbox()
            print(f"  M7 shape outside the obstruction at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
                  f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
        sys.exit(f"FAIL views_lef: {outside.count()} M7 shapes where the abstract leaves the bands open")

    with open(args.out, "w") as handle:
        handle.write(args.first_line + "\n" + text)
    print(f"PASS views_lef: every M7 shape under the obstruction, {args.out}")


if __name__ == "__main__":
    main()
