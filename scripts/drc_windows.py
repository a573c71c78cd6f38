#!/usr/bin/env python3
"""DRC window census"""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db


def window_cell(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        layer_box = region.bbox().to_dtype(layout.dbu)
        # Skip layers that run across the die, such as the supply straps
        if layer_box.width() > 2 * die.width() / columns or layer_box.height() > 2 * die.height() / rows:
            continue
        xs.append(layer_box.center().x)
        ys.append(layer_box.center().y)
    if not xs:
        raise ValueError(f"{path}: no shapes to place the window by")

    # Start from the median centre of the layers, then take the neighbouring grid cell that holds the most metal
    # A window's GDS holds every shape that touches it whole, so long wires and cells reach into the cells beside it.
    width = die.width() / columns
    height = die.height() / rows
    first_column = math.floor(sorted(xs)[len(xs) // 2] / width)
    first_row = math.floor(sorted(ys)[len(ys) // 2] / height)
    regions = [db.Region(top.begin_shapes_rec(index)) for index in layout.layer_indexes()]
    best = None
    for column in range(max(0, first_column - 1), min(columns, first_column + 2)):
        for row in range(max(0, first_row - 1), min(rows, first_row + 2)):
            box = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
            cell = db.Region(box.to_itype(layout.dbu))
            area = sum((region & cell).area() for region in regions)
            if best is None or area > best[0]:
                best = (area, column, row)
    return best[1], best[2], die


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um")
    args = parser.parse_args()

    seen = {}
    total = None
    for folder in args.folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda p: int(re.search(r"window(\d+)\.gds$", p).group(1)))
        if not paths:
            print(f"drc windows: FAIL, no window GDS in {folder}")
            return 1
        cells = set()
        for path in paths:
            layout = db.Layout()
            layout.read(path)
            die = layout.top_cell().dbbox()
            columns = math.ceil(die.width() / args.window - 1e-9)
            rows = math.ceil(die.height() / args.window - 1e-9)
            if total is None:
                total = columns * rows
            column, row, _ = window_cell(path, columns, rows)
            cells.add((column, row))
        new = cells - set(seen)
        for cell in cells:
            seen.setdefault(cell, folder)
        print(f"drc windows: {folder}: {len(paths)} windows, {len(cells)} distinct, {len(new)} not drawn before")
    print(f"drc windows: {len(seen)} distinct windows of {total} in {len(args.folders)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
