#!/usr/bin/env python3
"""Stream the final DEF to GDS with KLayout, merging the cells' own GDS."""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt, read in place")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells without GDS, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The .lyt names its LEFs relative to the DEF's folder. They are given
    # here with absolute paths, so the vias are found wherever the DEF is.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"stream.py: {args.def_file} has no cell {args.top}")
    top_index = layout.cell(args.top).cell_index()

    # LEF abstracts give way to the cells' GDS; the DEF's vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    errors = []
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            errors.append(f"cell {cell.name} has no GDS")
        elif cell.is_empty():
            print(f"stream.py: {cell.name} has no GDS and stays an empty black box")
        if cell.name != args.top and cell.parent_cells() == 0:
            errors.append(f"orphan cell {cell.name}")
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
    print(f"stream.py: {merged.cells()} cells, {vias} via cells")
    if vias == 0:
        errors.append("no via cells, so the LEF vias were not found")
    if errors:
        print("\n".join(errors))
        sys.exit(f"stream.py: {len(errors)} error(s)")
    merged.write(args.out)
    print(f"stream.py: wrote {args.out}")


if __name__ == "__main__":
    main()
