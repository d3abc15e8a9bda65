"""Layout pictures of a database: standard cells by unit, the routed M7 layer with its reserved bands, and the spare groups."""
import argparse
import collections
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("boxes", help="file written by layout_boxes.tcl")
parser.add_argument("--units", help="PNG of the cells by unit")
parser.add_argument("--m7", help="PNG of the M7 layer")
parser.add_argument("--spares", help="PNG of the spare groups over the other cells")
parser.add_argument("--width", type=int, default=300, help="pixels across the die")
parser.add_argument("--counts", help="text file for the cell count of each class")
parser.add_argument("--source", default="", help="database named in the pictures' comment")
arguments = parser.parse_args()

# Classes, colours and legend order
CLASSES = [
    ("pipe 0", 0x1f4e9c),
    ("pipe 1", 0x3b7dd8),
    ("pipe 2", 0x6fa8ef),
    ("pipe 3", 0x9dc6f5),
    ("replay queue", 0xe69b12),
    ("correction", 0x2a9d55),
    ("miss registers", 0xd23c3c),
    ("TLB control", 0x8e44ad),
    ("flush control", 0xe84393),
    ("AXI and registers", 0x17a2b8),
    ("clock tree", 0x222222),
    ("repair buffers", 0xc8c2b0),
    ("spare cells", 0xff00cc),
]
COLOURS = dict(CLASSES)

# Names that synthesis kept, first match wins. Registers that drive a module's output took the
# name of the top-level net, so they are matched by that net.
NAMED = [
    (r"u_pipe(\d)\.", None),
    (r"enq_object\[(\d+)\]", 39),
    (r"vd_tag\[(\d+)\]", 8),
    (r"u_backend\.u_queue\.|u_late_trap\.|(pending_|late_|occupancy|admit)", "replay queue"),
    (r"u_backend\.u_correction\.|u_backend\.done_|wb_", "correction"),
    (r"u_backend\.u_miss_regs\.|fill_req_", "miss registers"),
    (r"u_backend\.u_tlb_ctrl\.", "TLB control"),
    (r"u_backend\.u_flush_ctrl\.|(ready|busy)\$", "flush control"),
    (r"u_axi_slave\.|u_regs\.|u_\w+_reset_sync\.|s_axi_|heap_base|good_mask|flush_tlb|flush_fwd", "AXI and registers"),
]

# Cells that timing, hold and port repair added, by the names the tools give them
REPAIR = re.compile(r"(place|hold|input|output|wire|load_slew|rebuffer|eco_hold|split|scan_en_input)\d")

# Ports, for the logic that ends at them
PORTS = [
    (r"(ld_valid|ld_ref|byp_kill|vd_replay|vd_trap)\[(\d)\]", 1),
    (r"(ld_value)\[(\d+)\]", 64),
    (r"(ld_tag|vd_tag)\[(\d+)\]", 8),
    (r"wb_", "correction"),
    (r"fill_", "miss registers"),
    (r"s_axi_", "AXI and registers"),
]


def named_class(name):
    plain = name.replace("\\", "")
    for pattern, unit in NAMED:
        match = re.match(pattern, plain)
        if not match:
            continue
        if unit is None:
            return f"pipe {match.group(1)}"
        if isinstance(unit, int):
            return f"pipe {int(match.group(1)) // unit}"
        return unit
    return None


def port_class(name):
    plain = name.replace("\\", "")
    for pattern, unit in PORTS:
        match = re.match(pattern, plain)
        if match:
            return f"pipe {int(match.group(2)) // unit}" if isinstance(unit, int) else unit
    return None


# Database
die = core = None
insts = {}
drivers = {}
loads = collections.defaultdict(list)
fanin = collections.defaultdict(list)
m7_shapes = collections.defaultdict(list)
bands = []
with open(arguments.boxes) as handle:
    for line in handle:
        fields = line.split()
        kind = fields[0]
        if kind == "die":
            die = tuple(map(float, fields[1:5]))
        elif kind == "core":
            core = tuple(map(float, fields[1:5]))
        elif kind == "inst":
            insts[int(fields[1])] = (fields[2], fields[3], fields[4], tuple(map(float, fields[5:9])))
        elif kind == "net":
            sources = fields[1].split(",")
            sinks = fields[2:]
            for source in sources:
                for sink in sinks:
                    if not sink.startswith("port:") and not source.startswith("port:"):
                        sink_inst, sink_pin = sink.split("/", 1)
                        loads[int(source.split("/")[0])].append((int(sink_inst), sink_pin))
                        fanin[int(sink_inst)].append(int(source.split("/")[0]))
                    elif sink.startswith("port:") and not source.startswith("port:"):
                        loads[int(source.split("/")[0])].append((sink, None))
                    elif source.startswith("port:") and not sink.startswith("port:"):
                        sink_inst, sink_pin = sink.split("/", 1)
                        drivers.setdefault(source, []).append((int(sink_inst), sink_pin))
        elif kind == "m7":
            m7_shapes[fields[1]].append(tuple(map(float, fields[2:6])))
        elif kind == "band":
            bands.append((float(fields[1]), float(fields[2])))
if die is None or not insts:
    raise SystemExit(f"{arguments.boxes} holds no die or no instances")

macros = {index: inst for index, inst in insts.items() if inst[2] == "BLOCK"}
cells = {index: inst for index, inst in insts.items() if inst[2] in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")}
single_stage = re.compile(r"(BUF|INV|HB|CKINV)")

# Clock tree: buffers, inverters and clock gates reached from the clock ports through each other
unit = {}
waiting = [(index, pin) for port in ("port:clk", "port:axi_clk") for index, pin in drivers.get(port, [])]
while waiting:
    index, pin = waiting.pop()
    if index not in cells or index in unit:
        continue
    master = cells[index][1]
    if not (single_stage.match(master) or (master.startswith("ICG") and pin == "CLK")):
        continue
    unit[index] = "clock tree"
    waiting += [(sink, sink_pin) for sink, sink_pin in loads[index] if isinstance(sink, int)]

for index, (name, master, _, _) in cells.items():
    if index in unit:
        continue
    if name.startswith("spare_"):
        unit[index] = "spare cells"
    elif REPAIR.match(name):
        unit[index] = "repair buffers"
    elif named_class(name):
        unit[index] = named_class(name)

# Unnamed logic takes the unit of the nearest register or port in its fan-out, so a cone is drawn
# with the register that it feeds. Repair buffers pass the search on and keep their own class.
owner = {index: unit[index] for index in unit if unit[index] not in ("clock tree", "repair buffers", "spare cells")}
frontier = list(owner)
for index in cells:
    if index not in unit:
        for sink, _ in loads[index]:
            if isinstance(sink, str) and port_class(sink[5:]):
                owner[index] = port_class(sink[5:])
                frontier.append(index)
                break
while frontier:
    following = []
    for index in frontier:
        for source in fanin[index]:
            if source in cells and source not in owner and unit.get(source) not in ("clock tree", "spare cells"):
                owner[source] = owner[index]
                following.append(source)
    frontier = following

# What feeds no register or port (tie cells, dangling logic) takes its driver's unit.
frontier = list(owner)
while frontier:
    following = []
    for index in frontier:
        for sink, _ in loads[index]:
            if isinstance(sink, int) and sink in cells and sink not in owner:
                owner[sink] = owner[index]
                following.append(sink)
    frontier = following

classes = {}
for index in cells:
    classes[index] = unit.get(index) if unit.get(index) in ("clock tree", "repair buffers", "spare cells") else owner.get(index)
unplaced = [cells[index][0] for index in cells if classes[index] is None]
if unplaced:
    raise SystemExit(f"{len(unplaced)} cells belong to no class, so the picture would leave them out: {' '.join(unplaced[:5])}")
counts = collections.Counter(classes[index] for index in cells)
summary = [f"{name:18s} {counts.get(name, 0):6d}" for name, _ in CLASSES]
print("\n".join(summary))
if arguments.counts:
    with open(arguments.counts, "w") as handle:
        handle.write("\n".join(summary) + "\n")


# Drawing
def draw(path, layers, labels, legend):
    """layers: (name, colour, fill, boxes); labels: (x, y, text); legend: (name, colour, fill)."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rbu")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "3")
    view.set_config("text-font", "0")
    view.set_config("text-lazy-rendering", "false")

    # legend to the east of the die
    x0, y0, x1, y1 = die
    step = 9.0
    top_y = y1 - 4.0
    legend_x = x1 + 6.0
    right = legend_x + 60.0
    scale = arguments.width / (x1 - x0 + 4.0)
    image_width = int((right - x0 + 2.0) * scale)
    image_height = int((y1 - y0 + 4.0) * scale)
    entries = []
    for row, (name, colour, fill) in enumerate(legend):
        y = top_y - row * step
        entries.append((name, colour, fill, [(legend_x, y - 5.0, legend_x + 6.0, y)]))
        labels.append((legend_x + 8.0, y - 2.5, name))

    texts = layout.layer(200, 0)
    specs = []
    for number, (name, colour, fill, boxes) in enumerate(list(layers) + entries):
        layer = layout.layer(number + 1, 0)
        for box in boxes:
            top.shapes(layer).insert(db.DBox(*box))
        specs.append((number + 1, colour, fill))
    outline = layout.layer(199, 0)
    top.shapes(outline).insert(db.DBox(*die))

    # The label font is a fixed bitmap of about 8 by 12 pixels above its origin, so each label gets a white
    # box of that size behind it.
    backing = layout.layer(198, 0)
    pixel = (right - x0 + 4.0) / image_width
    for x, y, text in labels:
        top.shapes(texts).insert(db.DText(text, db.DTrans(db.DVector(x, y))))
        top.shapes(backing).insert(db.DBox(x - pixel, y + 2 * pixel, x + (8 * len(text) + 2) * pixel, y + 15 * pixel))

    view.show_layout(layout, False)
    view.clear_layers()
    for number, colour, fill in specs + [(199, 0x000000, False), (198, 0xffffff, True), (200, 0xffffff, False)]:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0"
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = 0 if fill else 1
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(x0 - 2.0, y0 - 2.0, right, y1 + 2.0))
    view.save_image(path, image_width, image_height)

    # a tEXt chunk after the header says how the file was made
    target = "pictures-spares" if path == arguments.spares else "pictures"
    comment = f"Comment\0generated by make {target} (scripts/layout_picture.py) from {arguments.source}".encode()
    chunk = struct.pack(">I", len(comment)) + b"tEXt" + comment + struct.pack(">I", zlib.crc32(b"tEXt" + comment))
    with open(path, "rb") as handle:
        data = handle.read()
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    with open(path, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])


boxes = collections.defaultdict(list)
for index, name in classes.items():
    if name:
        boxes[name].append(cells[index][3])
macro_boxes = [inst[3] for inst in macros.values()]


def macro_label(name):
    plain = name.replace("\\", "")
    match = re.match(r"u_pipe(\d)\.u_tlb(\d)", plain)
    if match:
        return f"TLB {match.group(1)}.{match.group(2)}"
    match = re.search(r"u_(tag|data\d)\.", plain)
    return match.group(1) if match else plain


# one label for each TLB pair, east of it
def labels_for_macros():
    found = []
    pairs = collections.defaultdict(list)
    for name, _, _, box in macros.values():
        label = macro_label(name)
        if label.startswith("TLB"):
            pairs[label.split(".")[0]].append(box)
        else:
            found.append((box[0] + 1.0, (box[1] + box[3]) / 2.0, label))
    for label, boxes in pairs.items():
        found.append((max(box[2] for box in boxes) + 1.0, sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)), label))
    return found


# repair buffers under the units, clock tree on top, macros outlined over all
if arguments.units:
    order = ["repair buffers"] + [name for name, _ in CLASSES if name not in ("repair buffers", "clock tree")] + ["clock tree"]
    layers = [(name, COLOURS[name], True, boxes[name]) for name in order]
    layers.append(("macros", 0x000000, False, macro_boxes))
    legend = [(name, colour, True) for name, colour in CLASSES] + [("macro", 0x000000, False)]
    draw(arguments.units, layers, labels_for_macros(), legend)

# M7: bands shaded, supply straps, signal wires and pins over them, macros for orientation
if arguments.m7:
    band_boxes = [(bx0, die[1], bx1, die[3]) for bx0, bx1 in bands]
    layers = [
        ("reserved band", 0xf4c7c3, True, band_boxes),
        ("macro", 0x666666, False, macro_boxes),
        ("signal wire", 0x1f4e9c, True, m7_shapes["signal"] + m7_shapes["pin"]),
        ("supply strap", 0x2a9d55, True, m7_shapes["supply"]),
    ]
    legend = [("reserved band", 0xf4c7c3, True), ("M7 signal", 0x1f4e9c, True), ("M7 supply", 0x2a9d55, True), ("macro", 0x666666, False)]
    draw(arguments.m7, layers, labels_for_macros(), legend)
    print(f"{len(m7_shapes['signal'])} M7 signal shapes, {len(m7_shapes['supply'])} supply straps, {len(bands)} bands")

# Spares: every other cell in grey, the spare cells over it, and each group outlined with its number
if arguments.spares:
    groups = collections.defaultdict(list)
    flops = []
    for index in cells:
        match = re.match(r"spare_(\d+)_(\w+)", cells[index][0])
        if match:
            groups[match.group(1)].append(cells[index][3])
            if match.group(2).endswith("flop"):
                flops.append(cells[index][3])
    if not groups:
        raise SystemExit(f"{arguments.boxes} holds no spare cells")
    outlines = []
    labels = []
    for number, group_boxes in sorted(groups.items()):
        x0 = min(box[0] for box in group_boxes) - 0.5
        y0 = min(box[1] for box in group_boxes) - 0.5
        x1 = max(box[2] for box in group_boxes) + 0.5
        y1 = max(box[3] for box in group_boxes) + 0.5
        outlines += [(x0, y0, x1, y0 + 0.3), (x0, y1 - 0.3, x1, y1), (x0, y0, x0 + 0.3, y1), (x1 - 0.3, y0, x1, y1)]
        labels.append((x1 + 0.5, y0, number))
    others = [cells[index][3] for index in cells if classes[index] != "spare cells"]
    layers = [
        ("other cells", 0xd8d8d8, True, others),
        ("macro", 0x000000, False, macro_boxes),
        ("spare cells", 0xff00cc, True, boxes["spare cells"]),
        ("spare flops", 0x1f4e9c, True, flops),
        ("group outline", 0x000000, True, outlines),
    ]
    legend = [("other cells", 0xd8d8d8, True), ("spare cells", 0xff00cc, True), ("spare flops", 0x1f4e9c, True),
              ("group", 0x000000, False), ("macro", 0x000000, False)]
    draw(arguments.spares, layers, labels_for_macros() + labels, legend)
    print(f"{len(groups)} spare groups, {len(boxes['spare cells'])} spare cells")
