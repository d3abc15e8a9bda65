#!/usr/bin/env python3
"""No shape of the block on the M7 tracks that the L2 buses reserve, read from the GDS."""
import argparse
import sys

import klayout.db as db

M7 = 70
DIE_AREA = (235, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="rbu")
    parser.add_argument("--pitch", type=float, default=0.064, help="M7 track pitch, um")
    parser.add_argument("--offset", type=float, default=0.016, help="first M7 track from the die's west edge, um")
    parser.add_argument("--band", type=int, default=64, help="reserved tracks in a band")
    parser.add_argument("--period", type=int, default=192, help="tracks from one band to the next")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"FAIL m7_bands: cannot read {args.gds}: {error}")
    if not layout.has_cell(args.top):
        sys.exit(f"FAIL m7_bands: {args.gds} has no cell {args.top}")
    top = layout.cell(args.top)

    # The die is the outline that the DEF reader draws on its own layer.
    outline = layout.find_layer(*DIE_AREA)
    if outline is None or top.shapes(outline).is_empty():
        sys.exit(f"FAIL m7_bands: no die outline on {DIE_AREA[0]}/{DIE_AREA[1]} in {args.top}")
    die = db.Region(top.shapes(outline)).bbox()
    dbu = layout.dbu

    # Each band covers its tracks with half a pitch either side, from the
    # die's west edge, as the floorplan's routing obstructions do.
    bands = db.Region()
    half = args.pitch / 2
    start = 0.0
    while die.left + start / dbu < die.right:
        x0 = die.left * dbu + start + args.offset - half
        x1 = die.left * dbu + start + args.offset + (args.band - 1) * args.pitch + half
        bands.insert(db.Box(max(die.left, round(x0 / dbu)), die.bottom, min(die.right, round(x1 / dbu)), die.top))
        start += args.period * args.pitch

    # every datatype of M7, through the whole hierarchy
    metal = db.Region()
    layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer == M7]
    if not layers:
        print(f"m7_bands: {args.gds} holds no M7 layer")
    for index in layers:
        metal.insert(top.begin_shapes_rec(index))
    metal.merge()

    inside = metal & bands
    print(f"m7_bands: {bands.count()} bands of {args.band} tracks every {args.period}, "
          f"{metal.count()} merged M7 shapes, die {die.width() * dbu:.3f} x {die.height() * dbu:.3f} um")
    if inside.is_empty():
        print("PASS m7_bands: no M7 shape on a reserved track")
        return
    for shape in list(inside.each())[:10]:
        box = shape.bbox()
        print(f"  M7 shape in a band at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
              f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
    sys.exit(f"FAIL m7_bands: {inside.count()} M7 shapes on reserved tracks, "
             f"{inside.area() * dbu * dbu:.3f} um2")


if __name__ == "__main__":
    main()
