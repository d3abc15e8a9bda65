#!/usr/bin/env python3
"""Breaks the abstract: an M7 obstruction over the fourth band (band 3, tracks 576 to 639)."""
import re
import sys

text = open(sys.argv[1]).read()
m7 = re.search(r"\n  OBS\n(?:.*\n)*?    LAYER M7 ;\n", text)
if not m7:
    sys.exit(f"band_closed: no M7 obstruction in {sys.argv[1]}")
# band 3 is left open from 36.792 to 41.000 um
text = text[:m7.end()] + "     RECT  36.792 0 41.000 205.2 ;\n" + text[m7.end():]
open(sys.argv[2], "w").write(text)
print(f"band_closed: {sys.argv[2]}")
