#!/usr/bin/env python3
"""DRC window census"""

import argparse
import glob
import hashlib
import json
import math
import os
import re
import struct
import sys
import tomllib

import klayout.db as db


class CensusError(Exception):
    pass


def window_cell(layout, columns, rows, margin):
    top = layout.top_cell()
    die = top.dbbox()
    width = die.width() / columns
    height = die.height() / rows

    # Take the grid cell whose zone, grown by the margin, touches the most shapes
    # A window's GDS also holds shapes that only touch its margin, and a tap cell from outside, so over a macro
    # these can outweigh the window's own metal and centre.
    scores = []
    for column in range(columns):
        for row in range(rows):
            left = die.left + column * width
            bottom = die.bottom + row * height
            zone = db.DBox(left, bottom, left + width, bottom + height).enlarged(margin)
            count = sum(db.Region(top.begin_shapes_rec_touching(index, zone)).count() for index in layout.layer_indexes())
            scores.append((count, column, row))
    scores.sort(reverse=True)
    if scores[0][0] == 0:
        raise CensusError("no shapes to place the window by")
    if scores[0][0] == scores[1][0]:
        raise CensusError(f"grid cells {scores[0][1:]} and {scores[1][1:]} touch as many shapes")
    return scores[0][1], scores[0][2]


def read_config(path):
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CensusError(f"cannot read {path}: {error}")
    name = config.get("name", os.path.splitext(os.path.basename(path))[0])
    files = dict(config.get("files", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in read_config(include)[1].items():
            files.setdefault(key, value)
    if "$" in name or any("$" in str(value) for value in files.values()):
        raise CensusError(f"{path}: names and paths with [vars] entries are not resolved here")
    return name, files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_run(folder, design, gds):
    path = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
        check = report["checks"]["drc"]
        judged = check["figures"]["drc_violations"]["value"]
        stock = check["figures"]["drc_stock_markers"]["value"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CensusError(f"{path}: no drc check with its figures ({error!r})")
    if not isinstance(judged, int) or not isinstance(stock, int):
        raise CensusError(f"{path}: drc figures are not counts: {judged!r}, {stock!r}")
    sample = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in check.get("notes", [])]
    sample = [match for match in sample if match]
    if len(sample) != 1:
        raise CensusError(f"{path}: no note of how many windows the deck ran on")
    if design is not None and report.get("name") != design:
        raise CensusError(f"{path}: a run of {report.get('name')}, not of {design}")

    # Find the GDS that the run read
    if gds is not None:
        keys = [key for key in inputs if os.path.abspath(key) == os.path.abspath(gds)]
    else:
        keys = [key for key in inputs if key.endswith(".gds")]
    if len(keys) != 1:
        raise CensusError(f"{path}: {len(keys)} GDS inputs recorded ({', '.join(keys) or 'none'}); name the GDS with --gds")
    return {"status": check.get("status"), "judged": judged, "stock": stock,
            "windows": int(sample[0].group(1)), "die_windows": int(sample[0].group(2)),
            "gds": keys[0], "gds_hash": inputs[keys[0]]}


def undated_digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    while position < len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        # Blank the dates of BGNLIB and BGNSTR
        if kind in (0x0102, 0x0502):
            data[position + 4:position + length] = bytes(length - 4)
        position += length
    return hashlib.sha256(data).hexdigest()


def same_window(first, second):
    layouts = []
    for path in (first, second):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        return False
    infos = {layout.get_info(index).to_s(): None for layout in layouts for index in layout.layer_indexes()}
    for info in infos:
        regions = []
        for layout in layouts:
            index = layout.find_layer(db.LayerInfo.from_string(info))
            regions.append(db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index)))
        if not (regions[0] ^ regions[1]).is_empty():
            return False
    return True


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            macro = None
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_def(def_path):
    with open(def_path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not area:
        raise CensusError(f"{def_path}: no UNITS or rectangular DIEAREA")
    scale = int(units.group(1))
    return text, scale, db.DBox(*(int(value) / scale for value in area.groups()))


def prefixed_cells(def_path, prefix, sizes):
    text, scale, die = read_def(def_path)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CensusError(f"{def_path}: no COMPONENTS section")

    # Read every component, so that a line the pattern misses is an error rather than a cell left out
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        raise CensusError(f"{def_path}: COMPONENTS says {section.group(1)}, {len(statements)} were read")
    component = re.compile(r"-\s+(\S+)\s+(\S+)\b.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])\b", re.S)
    cells = []
    for statement in statements:
        name = statement.split()[1] if len(statement.split()) > 1 else ""
        if not name.startswith(prefix):
            continue
        match = component.match(statement)
        if not match:
            raise CensusError(f"{def_path}: cannot read the placement of {name}: {statement[:120]}")
        _, macro, x, y, orientation = match.groups()
        if macro not in sizes:
            raise CensusError(f"{def_path}: no LEF size for {macro} of {name}")
        width, height = sizes[macro]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = int(x) / scale
        bottom = int(y) / scale
        cells.append((name, db.DBox(left, bottom, left + width, bottom + height)))
    if not cells:
        raise CensusError(f"{def_path}: no component name starts with {prefix}")
    return die, cells


def net_wires(def_path, names_path):
    with open(names_path) as stream:
        names = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
    if not names:
        raise CensusError(f"{names_path} names no net")
    text, scale, die = read_def(def_path)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CensusError(f"{def_path}: no NETS section")

    # Take each wire of the named nets as the box of its two ends, and each via as a point
    wires = []
    found = set()
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1).replace("\\", "") not in names:
            continue
        name = head.group(1).replace("\\", "")
        found.add(name)
        for part in re.split(r"\+\s+ROUTED|\bNEW\b", statement)[1:]:
            points = []
            for point in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                x, y = point.groups()
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
            if None in [value for point in points for value in point]:
                raise CensusError(f"{def_path}: a wire of {name} starts with *")
            for start, end in zip(points, points[1:] or points):
                wires.append((name, db.DBox(min(start[0], end[0]), min(start[1], end[1]),
                                            max(start[0], end[0]) + 1e-3, max(start[1], end[1]) + 1e-3)))
    missing = sorted(names - found)
    if missing:
        raise CensusError(f"{def_path}: no net {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
    return die, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um")
    parser.add_argument("--margin", type=float, default=0.6, help="how far past its edges a window's GDS reaches, in um")
    parser.add_argument("--config", help="sign-off configuration; its name, DEF and GDS are held to each run")
    parser.add_argument("--gds", help="GDS the runs should have read (default: the configuration's)")
    parser.add_argument("--def", dest="def_file", help="final DEF (default: the configuration's)")
    parser.add_argument("--prefix", help="count the windows that hold cells whose names start with this")
    parser.add_argument("--nets", help="file of net names; count the windows that hold their wires")
    parser.add_argument("--lef", action="append",
                        help="LEF with the cells' sizes (default: the ASAP7 platform's standard cells)")
    parser.add_argument("--map", action="store_true", help="print the map of windows, north at the top")
    args = parser.parse_args()
    try:
        return census(args)
    except (CensusError, OSError, ValueError) as error:
        print(f"drc windows: FAIL, {error}")
        return 1


def census(args):
    design = None
    files = {}
    if args.config:
        design, files = read_config(args.config)
    gds = args.gds or files.get("gds")
    def_file = args.def_file or files.get("def")
    if (args.prefix is not None or args.nets) and not def_file:
        raise CensusError("--prefix and --nets need a DEF, from --def or --config")
    if args.prefix is not None and args.nets:
        raise CensusError("give --prefix or --nets, not both")
    what = f"{args.prefix}* cells" if args.prefix is not None else f"wires of the nets in {args.nets}"
    unit = "cell" if args.prefix is not None else "wire"
    gds_hash = None
    if gds:
        gds_hash = sha256(gds)
        print(f"drc windows: GDS {gds}, sha256 {gds_hash[:8]}")

    # Read the prefixed cells first, so that a bad prefix fails before the windows are placed
    prefixed = []
    if args.prefix is not None:
        lefs = args.lef
        if not lefs:
            flow_home = os.environ.get("FLOW_HOME")
            if not flow_home:
                raise CensusError("FLOW_HOME is not set; name the cells' LEF with --lef")
            lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        def_die, prefixed = prefixed_cells(def_file, args.prefix, lef_sizes(lefs))
        print(f"drc windows: {len(prefixed)} cells named {args.prefix}* in {def_file}")
    elif args.nets:
        def_die, prefixed = net_wires(def_file, args.nets)
        print(f"drc windows: {len(prefixed)} wires of {len({name for name, _ in prefixed})} nets in {def_file}")

    # Place every window of every run
    seen = {}
    runs = []
    grid = None
    for folder in args.folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda p: int(re.search(r"window(\d+)\.gds$", p).group(1)))
        if not paths:
            raise CensusError(f"no window GDS in {folder}")
        run = read_run(folder, design, gds)
        if len(paths) != run["windows"]:
            raise CensusError(f"{folder}: {len(paths)} window GDS files, but the deck ran on {run['windows']}")
        placed = {}
        for path in paths:
            layout = db.Layout()
            layout.read(path)
            die = layout.top_cell().dbbox()
            columns = math.ceil(die.width() / args.window - 1e-9)
            rows = math.ceil(die.height() / args.window - 1e-9)
            if grid is None:
                grid = (columns, rows, die)
            elif grid != (columns, rows, die):
                raise CensusError(f"{path}: die {die} is not that of the first window, {grid[2]}")
            try:
                column, row = window_cell(layout, columns, rows, args.margin)
            except CensusError as error:
                raise CensusError(f"{path}: {error}")
            if (column, row) in placed:
                raise CensusError(f"{path} and {placed[column, row]} both fall on column {column}, row {row}")
            placed[column, row] = path
        if columns * rows != run["die_windows"]:
            raise CensusError(f"{folder}: a grid of {columns} by {rows} windows, but the run counts {run['die_windows']}")
        new = set(placed) - set(seen)
        for cell, path in placed.items():
            seen.setdefault(cell, (folder, path, run["gds_hash"]))
        runs.append((folder, run, placed))
        print(f"drc windows: {folder}: {len(paths)} windows, {len(new)} not drawn before, "
              f"drc {run['status']}, {run['judged']} judged markers, {run['stock']:,} stock markers, "
              f"GDS sha256 {run['gds_hash'][:8]}", flush=True)
    columns, rows, window_die = grid
    print(f"drc windows: {len(seen)} distinct windows of {columns * rows} in {len(args.folders)} runs")

    # Hold every window drawn again to the first one on its grid cell
    # Equal bytes, dates aside, settle most pairs; the rest are compared shape by shape. A difference means a
    # misplaced window or runs on different layouts.
    alike_bytes = alike_shapes = 0
    differ = []
    against_given = {}
    digests = {}
    for folder, run, placed in runs:
        for cell, path in sorted(placed.items()):
            first_folder, first_path, first_hash = seen[cell]
            if first_path == path:
                continue
            for item in (first_path, path):
                if item not in digests:
                    digests[item] = undated_digest(item)
            if digests[first_path] == digests[path]:
                alike_bytes += 1
            elif same_window(first_path, path):
                alike_shapes += 1
            else:
                differ.append(f"{path} against {first_path}")
                continue
            if gds_hash is not None and run["gds_hash"] != first_hash and gds_hash in (run["gds_hash"], first_hash):
                other = first_folder if run["gds_hash"] == gds_hash else folder
                against_given.setdefault(other, set()).add(cell)
    print(f"drc windows: {alike_bytes + alike_shapes + len(differ)} windows drawn again: {alike_bytes} alike in bytes, "
          f"{alike_shapes} in shapes, {len(differ)} differ")
    if differ:
        raise CensusError(f"windows on the same grid cell differ: {'; '.join(differ[:3])}")
    for folder, run, placed in runs:
        if gds_hash is not None and run["gds_hash"] != gds_hash:
            print(f"drc windows: {folder} read GDS sha256 {run['gds_hash'][:8]}, not {gds_hash[:8]}; "
                  f"{len(against_given.get(folder, ()))} of its {len(placed)} windows were found alike in draws on {gds_hash[:8]}")

    # Windows that hold the prefixed cells
    marked = {}
    if prefixed:
        if any(abs(a - b) > 1e-3 for a, b in zip((def_die.left, def_die.bottom, def_die.right, def_die.top),
                                                  (window_die.left, window_die.bottom, window_die.right, window_die.top))):
            raise CensusError(f"{def_file}: die {def_die} is not the windows' die {window_die}")
        width = window_die.width() / columns
        height = window_die.height() / rows
        straddle = 0
        unjudged_cells = 0
        for name, box in prefixed:
            box = box.moved(-window_die.left, -window_die.bottom)
            spanned = [(column, row)
                       for column in range(max(0, math.floor(box.left / width)), min(columns, math.ceil(box.right / width)))
                       for row in range(max(0, math.floor(box.bottom / height)), min(rows, math.ceil(box.top / height)))]
            if not spanned:
                raise CensusError(f"{name} at {box} lies outside the die")
            straddle += len(spanned) > 1
            unjudged_cells += not any(cell in seen for cell in spanned)
            for cell in spanned:
                marked.setdefault(cell, []).append(name)
        print(f"drc windows: the {what} lie in {len(marked)} windows ({straddle} {unit}s cross a window edge)")
        for cell in sorted(marked, key=lambda item: (-item[1], item[0])):
            column, row = cell
            verdict = f"judged, first by {seen[cell][0]}" if cell in seen else "not judged"
            left = window_die.left + column * width
            bottom = window_die.bottom + row * height
            print(f"drc windows:   column {column:2d} row {row:2d} "
                  f"(x {left:5.1f} to {left + width:5.1f}, y {bottom:5.1f} to {bottom + height:5.1f} um), "
                  f"{len(marked[cell]):2d} {unit if len(marked[cell]) == 1 else unit + 's'}: {verdict}")
        judged = [cell for cell in marked if cell in seen]
        print(f"drc windows: {len(judged)} of the {len(marked)} windows that hold {what} were judged; "
              f"{unjudged_cells} of the {len(prefixed)} {unit}s lie only in windows not judged")

    # Draw the map
    if args.map:
        legend = "# judged, . not judged"
        if marked:
            legend += f", E and e the same with {what}"
        print(f"drc windows: map, north at the top: {legend}")
        for row in reversed(range(rows)):
            marks = []
            for column in range(columns):
                mark = "#" if (column, row) in seen else "."
                marks.append({"#": "E", ".": "e"}[mark] if (column, row) in marked else mark)
            print("".join(marks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
