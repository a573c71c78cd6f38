#!/usr/bin/env python3
# Picture of a metal-only change: the spares in use and the wires of the new nets

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(text):
    print(f"metal picture: FAIL, {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout after the change")
parser.add_argument("--changes", required=True, help="changes file of the metal-only ECO stage")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=700)
arguments = parser.parse_args()

# Read the spares in use and the nets that the change made or rewired
used = set()
nets = set()
with open(arguments.changes) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "spare":
            used.add(fields[1])
        elif fields[0] == "input":
            nets.add(fields[3])
        elif fields[0] == "output":
            nets.add(fields[2])
        elif fields[0] == "moved_pin":
            nets.update(fields[2:4])
if not used or not nets:
    fail(f"{arguments.changes} names no spare or no net")

# Read the cell sizes
sizes = {}
for path in arguments.lef:
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

# Read the die, the components and the routes of the changed nets
with open(arguments.def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, flags=re.M):
    name, master, x, y, orient = match.groups()
    placed[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
missing = sorted(used - set(placed))
if missing:
    fail(f"spare {missing[0]} is not in {arguments.def_file}")

segments = []
routed = set()
net_section = text[text.index("\nNETS"):text.index("END NETS")]
for entry in net_section.split(";"):
    match = re.match(r"\s*- (\S+)", entry)
    if not match or match.group(1).replace("\\", "") not in nets:
        continue
    routed.add(match.group(1).replace("\\", ""))
    for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        points = []
        for point in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", part):
            x, y = point.groups()
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else int(x) / units, previous[1] if y == "*" else int(y) / units))
        segments += [(start, end) for start, end in zip(points, points[1:]) if None not in start + end]
unrouted = sorted(name for name in nets - routed if not name.endswith("_tie_net"))
if unrouted:
    fail(f"net {unrouted[0]} has no route in {arguments.def_file}")

# Draw the die, macros, logic cells, intact spares, spares in use and the wires on layers of their own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("metal_change")
names = ["die", "macro", "logic", "spare", "wire", "used"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}


def box(master, x, y, orient):
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


top.shapes(layers["die"]).insert(db.DBox(*die))
for name, (master, x, y, orient) in placed.items():
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    kind = "macro" if master.startswith("fakeram") else "used" if name in used else \
        "spare" if name.startswith("spare_") else "logic"
    top.shapes(layers[kind]).insert(box(master, x, y, orient))
for (x1, y1), (x2, y2) in segments:
    top.shapes(layers["wire"]).insert(db.DBox(min(x1, x2) - 0.25, min(y1, y2) - 0.25, max(x1, x2) + 0.25, max(y1, y2) + 0.25))

# Render: logic in grey, intact spares in orange, spares in use in red, the change's wires in blue
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
colours = {"die": 0x000000, "macro": 0x707070, "logic": 0xd8d8d8, "spare": 0xf0a030, "used": 0xd01010, "wire": 0x1040e0}
for name in names:
    properties = lay.LayerProperties()
    properties.source = f"{names.index(name) + 1}/0"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = 4 if name == "used" else 3 if name == "spare" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(*die).enlarged(2, 2))
height = int(arguments.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(arguments.output, arguments.width, height)
print(f"metal picture: {len(used)} spares in use, {len(routed)} nets with {len(segments)} wire segments, {arguments.output}")
