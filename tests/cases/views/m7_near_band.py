#!/usr/bin/env python3
"""Breaks views_lef: an M7 wire between the first band's last track and the abstract's obstruction."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(sys.argv[2] if len(sys.argv) > 2 else "rbu")
m7 = layout.layer(70, 0)
# The band ends at 4.080 um and the obstruction starts at 4.136 um.
top.shapes(m7).insert(db.Box(4090, 1080, 4122, 204120))
top.shapes(m7).insert(db.Box(9868, 1071, 10412, 204129))
layout.write(sys.argv[1])
print(f"m7_near_band: {sys.argv[1]}")
