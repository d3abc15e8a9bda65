#!/usr/bin/env python3
"""Writes the early twin of a block's Liberty model: clock-to-output arcs moved to the early arrival."""
import argparse
import re
import sys


def shifted(values, gap):
    numbers = [float(text) for text in values.split(",")]
    return ",".join(f"{number + gap:.5f}" for number in numbers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("late", help="Liberty model from write_timing_model")
    parser.add_argument("gaps", help="lines 'PORT rise GAP fall GAP', early minus late arrival in ps")
    parser.add_argument("out")
    parser.add_argument("--first-line", required=True)
    args = parser.parse_args()

    gaps = {}
    with open(args.gaps) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) not in (3, 5):
                sys.exit(f"FAIL early_lib: unparsed line in {args.gaps}: {line.strip()}")
            gaps[fields[0]] = {fields[i]: float(fields[i + 1]) for i in range(1, len(fields), 2)}
    if not gaps:
        sys.exit(f"FAIL early_lib: no output in {args.gaps}")

    text = open(args.late).read()
    lines = text.split("\n")
    if lines[0].startswith("/*"):
        lines = lines[1:]
    text = "\n".join(lines)
    match = re.search(r"library \((\w+)\)", text)
    if not match:
        sys.exit(f"FAIL early_lib: no library group in {args.late}")
    text = text.replace(match.group(0), f"library ({match.group(1)}_early)", 1)

    # pin("NAME") { ... } groups of the cell, one at a time
    moved = set()
    pieces = re.split(r'(\n    pin\("[^"]+"\) \{)', text)
    for index in range(1, len(pieces), 2):
        port = re.search(r'pin\("([^"]+)"\)', pieces[index]).group(1)
        body = pieces[index + 1]
        if port not in gaps:
            continue
        def move(match):
            edge = "rise" if match.group(1) == "cell_rise" else "fall"
            if edge not in gaps[port]:
                sys.exit(f"FAIL early_lib: no {edge} gap for {port}")
            moved.add(port)
            return f'{match.group(1)}{match.group(2)}values("{shifted(match.group(3), gaps[port][edge])}")'
        timings = re.split(r"(\n      timing\(\) \{)", body)
        for position in range(2, len(timings), 2):
            if re.search(r"timing_type : (rising_edge|falling_edge);", timings[position]):
                timings[position] = re.sub(r'(cell_rise|cell_fall)(\([^)]*\) \{\s*(?:index_1\([^)]*\);\s*)?)values\("([^"]*)"\)',
                                           move, timings[position])
        pieces[index + 1] = "".join(timings)
    missing = sorted(set(gaps) - moved)
    if missing:
        sys.exit(f"FAIL early_lib: no clock-to-output arc for {missing[:5]}")
    with open(args.out, "w") as handle:
        handle.write(args.first_line + "\n" + "".join(pieces))
    print(f"early_lib: {len(moved)} outputs moved, {args.out}")


if __name__ == "__main__":
    main()
