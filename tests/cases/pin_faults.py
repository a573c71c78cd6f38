#!/usr/bin/env python3
# Faulty copies of a block's abstract

import argparse
import pathlib
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)((?:MASK\s+\d+\s+)?)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)$")


def fail(message):
    print(f"pin faults: {message}", flush=True)
    sys.exit(1)


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def pin_span(lines, name):
    """First and last line of a pin's block."""
    starts = [index for index, line in enumerate(lines) if line.split() == ["PIN", name]]
    if len(starts) != 1:
        fail(f"pin {name} is in the abstract {len(starts)} times, not once")
    for index in range(starts[0] + 1, len(lines)):
        if lines[index].split() == ["END", name]:
            return starts[0], index
    fail(f"pin {name} has no END line")


def port_lines(lines, name):
    """Line numbers of the geometry between a pin's PORT and its END."""
    start, end = pin_span(lines, name)
    ports = [index for index in range(start, end) if lines[index].split() == ["PORT"]]
    if len(ports) != 1:
        fail(f"pin {name} has {len(ports)} ports, not one")
    for index in range(ports[0] + 1, end):
        if lines[index].split() == ["END"]:
            return ports[0] + 1, index
    fail(f"the port of pin {name} has no END line")


def swap_pins(lines, first, second):
    # Take the later pin first, so that the earlier one's line numbers stay valid
    spans = sorted([port_lines(lines, first), port_lines(lines, second)])
    (early_start, early_end), (late_start, late_end) = spans
    early = lines[early_start:early_end]
    late = lines[late_start:late_end]
    lines[late_start:late_end] = early
    lines[early_start:early_end] = late
    print(f"pin faults: shapes of {first} and {second} swapped", flush=True)


def move_strap(lines, net, layer, distance):
    start, end = pin_span(lines, net)
    current = None
    for index in range(start, end):
        words = lines[index].replace(";", " ").split()
        if words and words[0] == "LAYER":
            current = words[1]
            continue
        match = RECT.match(lines[index])
        if current != layer or not match:
            continue
        x_low, y_low, x_high, y_high = (float(match.group(group)) for group in range(3, 7))

        # Move the strap across its run, in x for a vertical strap
        if y_high - y_low >= x_high - x_low:
            x_low, x_high = x_low + distance, x_high + distance
            axis = "x"
        else:
            y_low, y_high = y_low + distance, y_high + distance
            axis = "y"
        values = " ".join(number(value) for value in (x_low, y_low, x_high, y_high))
        lines[index] = f"{match.group(1)}{match.group(2)}{values}{match.group(7)}"
        print(f"pin faults: first {layer} strap of {net} moved by {distance:g} um in {axis}", flush=True)
        return
    fail(f"pin {net} has no rectangle on {layer}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of an abstract with one planted fault")
    parser.add_argument("fault", choices=["pins_swapped", "strap_moved"])
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--pins", nargs=2, default=["out_data[3]", "out_data[4]"], help="two pins to swap")
    parser.add_argument("--net", default="VDD", help="supply pin whose strap moves")
    parser.add_argument("--layer", default="M9", help="layer of the strap")
    parser.add_argument("--distance", type=float, default=0.08, help="move in um")
    arguments = parser.parse_args()
    lines = arguments.lef.read_text().split("\n")

    if arguments.fault == "pins_swapped":
        swap_pins(lines, *arguments.pins)
    else:
        move_strap(lines, arguments.net, arguments.layer, arguments.distance)

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines))
    print(f"pin faults: wrote {arguments.output}", flush=True)


if __name__ == "__main__":
    main()
