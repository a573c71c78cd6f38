"""Reading of a block's LEF abstract."""

import argparse
import sys

SUPPLY_USES = ("POWER", "GROUND")
READ_ERRORS = (OSError, ValueError, IndexError)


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


def read_block(path):
    """Size and pins of the one macro in a LEF, whose lower-left corner must be its origin."""
    macro, size, pins, _ = read_macro(path)
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            words = raw.split("#", 1)[0].replace(";", " ").split()
            if words and words[0] == "ORIGIN":
                try:
                    origin = (float(words[1]), float(words[2]))
                except (IndexError, ValueError):
                    raise ValueError(f"{path}:{number}: an ORIGIN that this script does not read") from None
                if origin != (0.0, 0.0):
                    raise ValueError(f"{path}:{number}: the origin is at {origin[0]:g} {origin[1]:g}, not the lower-left corner")
    return macro, size, pins


def fail(check, error):
    print(f"{check}: FAIL, {error}")
    sys.exit(1)


def read_abstracts(check, description, reference_help, read=read_block):
    """Arguments of a check of one abstract against a reference, and both abstracts as read(path) returns them.

    An abstract that does not read ends the run here, with the check's FAIL line and exit code 1.
    """
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("lef", help="abstract to check")
    parser.add_argument("reference", help=reference_help)
    arguments = parser.parse_args()

    try:
        return arguments, read(arguments.lef), read(arguments.reference)
    except READ_ERRORS as error:
        fail(check, error)
