# Base layers of two GDS files

import argparse
import collections
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as pya


class CheckFailure(Exception):
    pass


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        raise CheckFailure(message)


def need_file(path):
    if not os.access(path, os.R_OK):
        raise CheckFailure(f"cannot read {path}")
    return path


def layer_numbers(spec):
    """Layer numbers of a connectivity symbol such as '19/0' or '1/0 - 9/0'."""
    found = re.fullmatch(r"\s*(\d+)/\d+\s*(?:-\s*(\d+)/\d+\s*)?", spec)
    if not found:
        raise CheckFailure(f"a layer symbol that does not read as L/D or L/D - L/D: {spec}")
    first = int(found.group(1))
    last = int(found.group(2) or first)
    return set(range(first, last + 1))


def read_layer_map(technology_path):
    """Names of the kit's layers, and the layer numbers of M1 and every metal and via above it."""
    try:
        technology = ElementTree.parse(technology_path).getroot()
    except (OSError, ElementTree.ParseError) as problem:
        raise CheckFailure(f"cannot read the layer map {technology_path}: {problem}") from None
    properties_name = technology.findtext("layer-properties_file")
    if not properties_name:
        raise CheckFailure(f"{technology_path} names no layer properties file")
    properties_path = need_file(os.path.join(os.path.dirname(technology_path), properties_name))
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as problem:
        raise CheckFailure(f"cannot read the layer map {properties_path}: {problem}") from None

    # Name each layer as the properties file does, e.g. "7 / 0 Gate drawing"
    names = {}
    for entry in properties.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)@\d+", entry.findtext("source", "").strip())
        if not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        label = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(\S+)(?:\s+(\S.*?))?\s*", entry.findtext("name") or "")
        if label:
            purpose = label.group(2) or ""
            names[key] = label.group(1) if purpose.lower() == "drawing" else f"{label.group(1)} {purpose.lower()}"
        else:
            names.setdefault(key, "")

    # Fill unnamed layers from the LEF/DEF reader's map, e.g. DIEAREA : 235/0
    for layer_map in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            key = (int(layer), int(datatype))
            if not names.get(key):
                names[key] = name
    if not names:
        raise CheckFailure(f"no layers in {properties_path}")

    # Follow the connections up from M1 to find the metal and via layers
    symbols = {}
    connections = []
    connectivity = technology.find("connectivity")
    if connectivity is None:
        raise CheckFailure(f"{technology_path} has no connectivity to take the layer stack from")
    for symbol in connectivity.iter("symbols"):
        found = re.fullmatch(r"\s*(\w+)\s*=\s*'([^']*)'\s*", symbol.text or "")
        if not found:
            raise CheckFailure(f"a connectivity symbol that does not read as NAME='L/D': {symbol.text}")
        symbols[found.group(1)] = layer_numbers(found.group(2))
    for connection in connectivity.iter("connection"):
        parts = [part.strip() for part in (connection.text or "").split(",")]
        if len(parts) != 3:
            raise CheckFailure(f"a connection that does not read as LOWER,VIA,UPPER: {connection.text}")
        connections.append(parts)
    if "M1" not in symbols:
        raise CheckFailure(f"{technology_path} has no M1 symbol")
    upper = ["M1"]
    for lower, via, top in connections:
        if lower in upper:
            upper += [name for name in (via, top) if name not in upper]
    metal_numbers = set()
    for name in upper:
        metal_numbers |= symbols.get(name, set())
    return names, metal_numbers, [name for name in upper if name in symbols], properties_path


def cell_layers(kit_gds, cell_names):
    """Layers that the kit's layouts of the named cells draw, with the files read."""
    drawn = set()
    found = set()
    for path in kit_gds:
        library = pya.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in cell_names:
                continue
            found.add(cell.name)
            for index in library.layer_indexes():
                if not cell.shapes(index).is_empty():
                    info = library.get_info(index)
                    drawn.add((info.layer, info.datatype))
    return drawn, found


def read_layout(path, top_name):
    start = time.time()
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as problem:
        raise CheckFailure(f"cannot read {path}: {problem}") from None
    top = layout.cell(top_name)
    if top is None:
        raise CheckFailure(f"{path} has no cell {top_name}")
    print(f"read {path}: {layout.cells()} cells, top {top_name} with {top.child_instances()} instances, "
          f"{time.time() - start:.1f} s", flush=True)
    return layout, top


def layer_texts(layout, top, key):
    index = layout.find_layer(*key)
    texts = collections.Counter()
    if index is None:
        return texts

    # Skip the walk through the instances when no cell holds a text on the layer
    cells = [top] + [layout.cell(child) for child in top.called_cells()]
    if not any(True for cell in cells for _ in cell.shapes(index).each(pya.Shapes.STexts)):
        return texts
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = pya.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def compare_layer(key, sides, store):
    """Flat polygon and text counts of a layer on both sides, and the XOR of its geometry."""
    regions = []
    texts = []
    for layout, top in sides:
        index = layout.find_layer(*key)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(top.begin_shapes_rec(index), store))
        texts.append(layer_texts(layout, top, key))
    difference = regions[0] ^ regions[1]
    dbu = sides[0][0].dbu
    text_difference = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return {
        "polygons": [region.count() for region in regions],
        "texts": [sum(side.values()) for side in texts],
        "xor": difference.count(),
        "area": difference.area() * dbu * dbu,
        "text_difference": text_difference,
    }


def layer_label(names, key):
    name = names.get(key) or "unnamed"
    return f"{name} {key[0]}/{key[1]}"


def print_header(title):
    print(flush=True)
    print(f"{title:<24} {'shapes A':>9} {'shapes B':>9} {'texts A':>8} {'texts B':>8} {'xor':>6} "
          f"{'xor um2':>10} {'texts off':>9}  result", flush=True)


def print_row(label, figures, result, seconds):
    print(f"{label:<24} {figures['polygons'][0]:>9} {figures['polygons'][1]:>9} {figures['texts'][0]:>8} "
          f"{figures['texts'][1]:>8} {figures['xor']:>6} {figures['area']:>10.4f} {figures['text_difference']:>9}  "
          f"{result} ({seconds:.1f} s)", flush=True)


def main():
    parser = Arguments(description="Check that two GDS files of a block have equal base layers.")
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", default="shama_pfb", help="top cell, shama_pfb by default")
    parser.add_argument("--threads", type=int, default=4, help="threads of the XOR, 4 by default")
    arguments = parser.parse_args()
    start = time.time()

    # Read the kit's layer map as the GDS merge uses it
    flow_home = os.environ.get("FLOW_HOME", "")
    if not flow_home:
        raise CheckFailure("FLOW_HOME is not set, so the kit's layer map cannot be found")
    kit_dir = os.path.join(flow_home, "platforms", "asap7")
    technology_path = need_file(os.path.join(kit_dir, "KLayout", "asap7.lyt"))
    names, metal_numbers, stack, properties_path = read_layer_map(technology_path)
    print(f"layer map: {properties_path} by way of {technology_path}, {len(names)} layers", flush=True)
    print(f"metal and via layers: {', '.join(stack)} (numbers {', '.join(str(number) for number in sorted(metal_numbers))}) "
          f"with every purpose, pins and labels included", flush=True)

    # Read both layouts
    for path in (arguments.before, arguments.after):
        need_file(path)
    sides = [read_layout(path, arguments.top) for path in (arguments.before, arguments.after)]
    if sides[0][0].dbu != sides[1][0].dbu:
        raise CheckFailure(f"database units differ: {sides[0][0].dbu} and {sides[1][0].dbu} um")

    # Find the base layers that the cells in use must draw
    # These are taken from the kit's own layouts of the cells that the released layout places, so that a GDS
    # written without its cell layouts fails rather than comparing two empty layers.
    kit_gds = sorted(glob.glob(os.path.join(kit_dir, "gds", "*.gds")))
    if not kit_gds:
        raise CheckFailure(f"no cell layouts in {os.path.join(kit_dir, 'gds')}")
    placed = {sides[0][0].cell(index).name for index in sides[0][1].called_cells()}
    drawn, found = cell_layers(kit_gds, placed)
    if not found:
        raise CheckFailure(f"none of the {len(placed)} cells under {arguments.top} has a layout in the kit")
    required = {key for key in drawn if key[0] not in metal_numbers}
    print(f"cell layouts: {len(found)} of {len(placed)} cells placed under {arguments.top} found in "
          f"{len(kit_gds)} files of {os.path.join(kit_dir, 'gds')}, drawing {len(required)} base layers", flush=True)

    # Sort every layer of the map or of either file into base and metal
    present = set()
    for layout, top in sides:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if not top.bbox_per_layer(index).empty():
                present.add((info.layer, info.datatype))
    unmapped = sorted(key for key in present if key not in names)
    base = sorted(key for key in present | required if key[0] not in metal_numbers)
    metal = sorted(key for key in present if key[0] in metal_numbers)
    idle = sorted(key for key in names if key[0] not in metal_numbers and key not in present and key not in required)
    if not base:
        raise CheckFailure("no base layer to compare")
    print(f"base layers: {len(base)} to compare, every layer below M1 and every marker layer of the kit, "
          f"{len(unmapped)} of them outside the kit's map ({', '.join(f'{key[0]}/{key[1]}' for key in unmapped) or 'none'})",
          flush=True)
    print(f"not compared, empty in both files and drawn by none of the cells: "
          f"{', '.join(layer_label(names, key) for key in idle) or 'none'}", flush=True)

    store = pya.DeepShapeStore()
    store.threads = arguments.threads

    # Compare the base layers, which must be equal
    base_problems = []
    print_header("base layer")
    for key in base:
        layer_start = time.time()
        figures = compare_layer(key, sides, store)
        empty = sum(figures["polygons"]) + sum(figures["texts"]) == 0
        if figures["xor"] or figures["text_difference"]:
            result = "DIFFERS"
        elif empty:
            result = "EMPTY in both"
        else:
            result = "equal"
        if result != "equal":
            base_problems.append(f"{layer_label(names, key)} {result.lower()}")
        if key in unmapped:
            result += ", not in the kit's map"
        print_row(layer_label(names, key), figures, result, time.time() - layer_start)

    # Compare the metal and via layers, which may differ
    metal_differences = []
    print_header("metal or via layer")
    for key in metal:
        layer_start = time.time()
        figures = compare_layer(key, sides, store)
        differs = figures["xor"] or figures["text_difference"]
        if differs:
            metal_differences.append(layer_label(names, key))
        print_row(layer_label(names, key), figures, "differs" if differs else "equal", time.time() - layer_start)
    print(flush=True)

    seconds = time.time() - start
    metal_note = (f"{len(metal_differences)} of {len(metal)} metal and via layers differ "
                  f"({', '.join(metal_differences) or 'none'})")
    if base_problems:
        print(f"compare base layers: FAIL, {len(base_problems)} of {len(base)} base layers fail: "
              f"{'; '.join(base_problems)}, {metal_note}, {seconds:.0f} s", flush=True)
        return 1
    print(f"compare base layers: PASS, {len(base)} base layers equal, {metal_note}, {seconds:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckFailure as problem:
        print(f"compare base layers: FAIL, {problem}", flush=True)
        sys.exit(1)
    except Exception as problem:
        print(f"compare base layers: FAIL, the comparison stopped: {type(problem).__name__}: {problem}", flush=True)
        sys.exit(1)
