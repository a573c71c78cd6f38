#!/usr/bin/env python3
"""Compare a block's abstract with a reference abstract in size and pins."""

import argparse
import collections
import sys

SUPPLY_USES = ("POWER", "GROUND")
SHOWN_PINS = 5
DETAILED_PINS = 10


def coordinates(path, number, values):
    try:
        return tuple(round(float(value), 4) for value in values)
    except ValueError:
        raise ValueError(f"{path}:{number}: a coordinate that is not a number in {' '.join(values)}") from None


def port_shape(path, number, words, layer):
    """One geometry statement of a pin's port, as (layer, kind, coordinates)."""
    keyword = words[0]
    mask = ""
    values = words[1:]
    if values and values[0] == "MASK":
        mask = f" mask {values[1]}"
        values = values[2:]
    if keyword == "VIA":
        return (f"via {values[-1]}{mask}", keyword, coordinates(path, number, values[:-1]))
    if layer is None:
        raise ValueError(f"{path}:{number}: a pin shape before its layer")
    if keyword == "RECT" and len(values) == 4 or keyword == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
        return (layer + mask, keyword, coordinates(path, number, values))
    raise ValueError(f"{path}:{number}: a pin geometry that this script does not read: {' '.join(words)}")


def read_macro(path):
    """Size, pins and obstruction layers of the one macro in a LEF."""
    macro = None
    size = None
    pins = {}
    obstruction_layers = set()
    pin = None
    in_port = False
    in_obstruction = False
    layer = None
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}:{number}: a second macro {words[1]}")
                macro = words[1]
            elif keyword == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
                layer = None
            elif keyword == "PORT" and pin is not None:
                in_port = True
                layer = None
            elif keyword == "END" and in_port and len(words) == 1:
                in_port = False
            elif keyword == "END" and pin is not None and len(words) == 2 and words[1] in pins:
                pin = None
            elif keyword == "OBS":
                in_obstruction = True
                layer = None
            elif keyword == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
                if in_obstruction:
                    obstruction_layers.add(layer)
            elif in_port and keyword != "CLASS":
                pin["shapes"].append(port_shape(path, number, words, layer))
    if macro is None or size is None:
        raise ValueError(f"{path}: no macro with a size")
    if not pins:
        raise ValueError(f"{path}: the macro has no pins")
    for name, entry in pins.items():
        if not entry["shapes"]:
            raise ValueError(f"{path}: pin {name} has no shape")
        entry["shapes"].sort()
    for use in SUPPLY_USES:
        if not any(entry["use"] == use for entry in pins.values()):
            raise ValueError(f"{path}: no supply pin of use {use}")
    return macro, size, pins, obstruction_layers


def is_supply(*entries):
    return any(entry["use"] in SUPPLY_USES for entry in entries)


def name_list(names):
    shown = ", ".join(names[:SHOWN_PINS])
    return shown + ", ..." if len(names) > SHOWN_PINS else shown


def layer_counts(shapes):
    counts = collections.Counter(layer for layer, _, _ in shapes)
    return ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items()))


def shape_text(shape):
    _, kind, values = shape
    return f"{kind} {' '.join(f'{value:g}' for value in values)}"


def shape_differences(name, ours, theirs):
    """Lines that tell which shapes of one pin differ, one a layer."""
    ours = collections.Counter(ours)
    theirs = collections.Counter(theirs)
    lines = []
    for layer in sorted({shape[0] for shape in ours + theirs}):
        only_ours = sorted(shape for shape in (ours - theirs).elements() if shape[0] == layer)
        only_theirs = sorted(shape for shape in (theirs - ours).elements() if shape[0] == layer)
        if not only_ours and not only_theirs:
            continue
        parts = [f"{len(only_ours)} not in the reference", f"{len(only_theirs)} only in the reference"]
        if only_ours:
            parts[0] += f" (first {shape_text(only_ours[0])})"
        if only_theirs:
            parts[1] += f" (first {shape_text(only_theirs[0])})"
        lines.append(f"compare lef: {name} shapes on {layer}: {', '.join(parts)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract to check")
    parser.add_argument("reference", help="abstract that it must equal in size and pins")
    arguments = parser.parse_args()

    try:
        macro, size, pins, obstructions = read_macro(arguments.lef)
        reference_macro, reference_size, reference_pins, reference_obstructions = read_macro(arguments.reference)
    except (OSError, ValueError, IndexError) as error:
        print(f"compare lef: FAIL, {error}")
        return 1
    print(f"compare lef: {arguments.lef} against {arguments.reference}")

    # Size and pin names
    faults = []
    if macro != reference_macro:
        faults.append(f"macro {macro}, reference {reference_macro}")
    if size != reference_size:
        faults.append(f"size {size[0]} x {size[1]} um, reference {reference_size[0]} x {reference_size[1]} um")
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    if missing:
        faults.append(f"{len(missing)} pins missing: {name_list(missing)}")
    if extra:
        faults.append(f"{len(extra)} pins not in the reference: {name_list(extra)}")

    # Direction, use and shapes of every pin, signal and supply pins listed apart
    differing = {"pins": [], "supply pins": []}
    details = []
    for name in sorted(set(pins) & set(reference_pins)):
        ours = pins[name]
        theirs = reference_pins[name]
        kinds = [key for key in ("direction", "use", "shapes") if ours[key] != theirs[key]]
        if not kinds:
            continue
        differing["supply pins" if is_supply(ours, theirs) else "pins"].append(f"{name} ({', '.join(kinds)})")
        if "shapes" in kinds and len(details) < DETAILED_PINS:
            details.append(shape_differences(name, ours["shapes"], theirs["shapes"]))
    for group, entries in differing.items():
        if entries:
            faults.append(f"{len(entries)} {group} differ: {name_list(entries)}")

    # Summary
    shapes = sum(len(entry["shapes"]) for entry in pins.values())
    print(f"compare lef: macro {macro}, size {size[0]} x {size[1]} um, {len(pins)} pins with {shapes} shapes")
    supplies = [f"{name} ({entry['use']}, {entry['direction']}, {layer_counts(entry['shapes'])})"
                for name, entry in sorted(pins.items()) if is_supply(entry)]
    print(f"compare lef: supply pins {', '.join(supplies)}")
    if obstructions != reference_obstructions:
        print(f"compare lef: obstruction layers differ (not compared): {sorted(obstructions ^ reference_obstructions)}")
    for lines in details:
        for line in lines:
            print(line)
    if faults:
        for fault in faults:
            print(f"compare lef: FAIL, {fault}")
        return 1
    print("compare lef: pass, the same size and the same pins, directions, uses, layers and shapes, supply pins included")
    return 0


if __name__ == "__main__":
    sys.exit(main())
