"""Draws a placed database's cells coloured by unit, from the boxes that layout_boxes.tcl writes."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 400

# units, first match wins
units = [
    ("macros", None, 0xd0d0d0),
    ("pipes", ("u_pipe",), 0x3b7dd8),
    ("replay queue", ("u_backend.u_queue", "u_backend.u_replay"), 0xe3a21a),
    ("correction", ("u_backend.u_correction",), 0x2ca25f),
    ("miss registers", ("u_backend.u_miss",), 0xd64541),
    ("tlb and flush control", ("u_backend.u_tlb", "u_backend.u_flush"), 0x9b59b6),
    ("axi and registers", ("u_axi", "u_regs", "u_core_reset", "u_axi_reset"), 0x16a9b5),
    ("other", ("",), 0x7f7f7f),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rbu")
layers = {name: layout.layer(index, 0) for index, (name, _, _) in enumerate(units)}
outline = layout.layer(100, 0)

with open(boxes_path) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            x0, y0, x1, y1 = map(float, fields[1:5])
            top.shapes(outline).insert(db.DBox(x0, y0, x1, y1))
            continue
        name, kind = fields[0].replace("/", "."), fields[1]
        x0, y0, x1, y1 = map(float, fields[2:6])
        if kind == "BLOCK":
            unit = "macros"
        elif kind.startswith("CORE") and kind != "CORE":
            continue
        else:
            unit = next(u for u, prefixes, _ in units[1:] if any(name.startswith(p) for p in prefixes))
        top.shapes(layers[unit]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (name, _, colour) in enumerate(units):
    props = lay.LayerPropertiesNode()
    props.source = f"{index}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.name = name
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = "100/0"
props.frame_color = 0x000000
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
bbox = top.dbbox()
height = int(width * bbox.height() / bbox.width())
view.save_image(png_path, width, height)
