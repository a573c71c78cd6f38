#!/usr/bin/env python3
"""Compare a block's abstract with a reference abstract in size and pins."""

import argparse
import re
import sys


def read_macro(path):
    """Size, pins and obstruction layers of the one macro in a LEF."""
    macro = None
    size = None
    pins = {}
    obstruction_layers = set()
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            if words[0] == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}:{number}: a second macro {words[1]}")
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
                layer = None
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in pins:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
                layer = None
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    obstruction_layers.add(layer)
            elif words[0] == "RECT" and pin is not None:
                if layer is None:
                    raise ValueError(f"{path}:{number}: a pin shape before its layer")
                box = tuple(round(float(value), 4) for value in words[-4:])
                pin["shapes"].append((layer, box))
    if macro is None or size is None:
        raise ValueError(f"{path}: no macro with a size")
    if not pins:
        raise ValueError(f"{path}: the macro has no pins")
    for name, entry in pins.items():
        if not entry["shapes"]:
            raise ValueError(f"{path}: pin {name} has no shape")
        entry["shapes"].sort()
    return macro, size, pins, obstruction_layers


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

    faults = []
    if macro != reference_macro:
        faults.append(f"macro {macro}, reference {reference_macro}")
    if size != reference_size:
        faults.append(f"size {size[0]} x {size[1]} um, reference {reference_size[0]} x {reference_size[1]} um")
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    if missing:
        faults.append(f"{len(missing)} pins missing: {', '.join(missing[:5])}")
    if extra:
        faults.append(f"{len(extra)} pins not in the reference: {', '.join(extra[:5])}")
    differing = []
    for name in sorted(set(pins) & set(reference_pins)):
        ours = pins[name]
        theirs = reference_pins[name]
        for key in ("direction", "use", "shapes"):
            if ours[key] != theirs[key]:
                differing.append(f"{name} ({key})")
                break
    if differing:
        faults.append(f"{len(differing)} pins differ: {', '.join(differing[:5])}")

    shapes = sum(len(entry["shapes"]) for entry in pins.values())
    print(f"compare lef: macro {macro}, size {size[0]} x {size[1]} um, {len(pins)} pins with {shapes} shapes")
    if obstructions != reference_obstructions:
        print(f"compare lef: obstruction layers differ (not compared): {sorted(obstructions ^ reference_obstructions)}")
    if faults:
        for fault in faults:
            print(f"compare lef: FAIL, {fault}")
        return 1
    print("compare lef: pass, the same size and the same pins, directions, uses, layers and shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
