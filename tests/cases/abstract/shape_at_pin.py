#!/usr/bin/env python3
"""Breaks views_lef: an M4 wire of another net in the opening in front of byp_kill[0]."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rbu")
m4 = layout.layer(40, 0)
m7 = layout.layer(70, 0)
# The pin spans y 160.176 to 160.2 um and 0.24 um in from the west edge. Its
# opening reaches 0.072 um beyond, and this wire sits in that margin.
top.shapes(m4).insert(db.Box(260, 160248, 300, 160272))
top.shapes(m7).insert(db.Box(9868, 1071, 10412, 204129))
layout.write(sys.argv[1])
print(f"shape_at_pin: {sys.argv[1]}")
