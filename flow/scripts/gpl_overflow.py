#!/usr/bin/env python3
"""Print the global placer's final overflow from its log."""
import re
import sys

row = re.compile(r"^\s*(\d+)\s*\|\s*([\d.]+)\s*\|")
final = None
with open(sys.argv[1], errors="replace") as handle:
    for line in handle:
        match = row.match(line)
        if match:
            final = match.group(2)
        if "GPL-1001" in line:
            break
if final is None:
    sys.exit("gpl_overflow.py: no placement iteration found")
print(f"global overflow {final}")
