#!/usr/bin/env python3
"""Breaks views_sdc: the hand-off SDC without the output delays of byp_kill[0]."""
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
kept = [line for line in lines if not (line.startswith("set_output_delay") and "{byp_kill[0]}" in line)]
if len(lines) - len(kept) != 2:
    sys.exit(f"sdc_dropped_delay: expected 2 lines for byp_kill[0], found {len(lines) - len(kept)}")
open(target, "w").write("\n".join(kept))
print(f"sdc_dropped_delay: {target}")
