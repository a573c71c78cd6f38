#!/usr/bin/env python3
# Picture of a functional ECO's cells on the die

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(text):
    print(f"eco picture: FAIL, {text}")
    sys.exit(1)


# Read each cell's size from the LEF files
def cell_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Read the die and the placed components of a DEF
def components(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, flags=re.M):
        name, master, x, y, orient = match.groups()
        placed[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return die, placed


parser = argparse.ArgumentParser()
parser.add_argument("--before", help="DEF of the release layout, which the removed cells are drawn from")
parser.add_argument("--after", required=True, help="DEF of the layout after the ECO")
parser.add_argument("--changes", help="the patch stage's list of added and removed cells, if any were removed")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--prefix", required=True, help="name prefix of the ECO's cells")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=700)
arguments = parser.parse_args()

sizes = cell_sizes(arguments.lef)
die, after = components(arguments.after)
removed = []
before = {}
if arguments.changes:
    if not arguments.before:
        fail("--changes needs --before, the layout that the removed cells come from")
    _, before = components(arguments.before)
    with open(arguments.changes) as handle:
        removed = [line.split()[1] for line in handle if line.startswith("removed ")]
added = [name for name in after if name.startswith(arguments.prefix)]
if not added:
    fail(f"no cell named {arguments.prefix}* in {arguments.after}")

# Draw the die, the macros, the logic cells, the ECO's cells and the removed cells on layers of their own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "logic", "added", "removed"], 1)}


def box(master, x, y, orient):
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


top.shapes(layers["die"]).insert(db.DBox(*die))
for name, (master, x, y, orient) in after.items():
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    kind = "macro" if master.startswith("fakeram") else "added" if name.startswith(arguments.prefix) else "logic"
    top.shapes(layers[kind]).insert(box(master, x, y, orient))
for name in removed:
    if name not in before:
        fail(f"removed cell {name} is not in {arguments.before}")
    master, x, y, orient = before[name]
    top.shapes(layers["removed"]).insert(box(master, x, y, orient))

# Render, the ECO's cells in red over the release's cells in grey, the removed ones in blue
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
colours = {"die": 0x000000, "macro": 0x707070, "logic": 0xd0d0d0, "added": 0xd01010, "removed": 0x1030d0}
for name, index in layers.items():
    properties = lay.LayerProperties()
    properties.source = f"{list(layers).index(name) + 1}/0"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = 3 if name in ("added", "removed") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(*die).enlarged(2, 2))
height = int(arguments.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(arguments.output, arguments.width, height)
print(f"eco picture: {len(added)} added and {len(removed)} removed cells drawn, {arguments.output}")
