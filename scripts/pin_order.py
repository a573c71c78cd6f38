#!/usr/bin/env python3
"""Pin order along the edges of a block's abstract, against a reference abstract."""

import sys

from lef_abstract import is_supply, read_abstracts

EDGES = ("west", "east", "north", "south")
SHOWN_PINS = 5

# Coordinates are read to 0.1 nm, so a shape on the boundary lies within this of it
BOUNDARY_TOLERANCE = 0.0005


def touched_edges(shape, size):
    """Edges of the die that one pin shape touches, each with the shape's centre along it."""
    _, kind, values = shape
    if kind == "VIA":
        return {}
    xs = values[0::2]
    ys = values[1::2]
    centre_x = (min(xs) + max(xs)) / 2
    centre_y = (min(ys) + max(ys)) / 2
    width, height = size
    edges = {}
    if min(xs) <= BOUNDARY_TOLERANCE:
        edges["west"] = centre_y
    if max(xs) >= width - BOUNDARY_TOLERANCE:
        edges["east"] = centre_y
    if min(ys) <= BOUNDARY_TOLERANCE:
        edges["south"] = centre_x
    if max(ys) >= height - BOUNDARY_TOLERANCE:
        edges["north"] = centre_x
    return edges


def edge_order(pins, size):
    """Signal pins of each edge in order from the south or west end, and the pins that sit on no single edge."""
    placed = {edge: [] for edge in EDGES}
    strays = []
    for name, entry in pins.items():
        if is_supply(entry):
            continue
        positions = {}
        for shape in entry["shapes"]:
            for edge, position in touched_edges(shape, size).items():
                positions.setdefault(edge, []).append(position)
        if len(positions) != 1:
            where = " and ".join(sorted(positions)) + " edges" if positions else "no edge"
            strays.append(f"{name} on {where}")
            continue
        (edge, along), = positions.items()
        placed[edge].append((sum(along) / len(along), name))
    return {edge: sorted(entries) for edge, entries in placed.items()}, sorted(strays)


def name_list(names):
    shown = ", ".join(names[:SHOWN_PINS])
    return shown + ", ..." if len(names) > SHOWN_PINS else shown


def edge_fault(edge, ours, theirs):
    """What differs on one edge, or None."""
    our_names = [name for _, name in ours]
    their_names = [name for _, name in theirs]
    missing = sorted(set(their_names) - set(our_names))
    extra = sorted(set(our_names) - set(their_names))
    if missing or extra:
        parts = []
        if missing:
            parts.append(f"{len(missing)} pins of the reference missing: {name_list(missing)}")
        if extra:
            parts.append(f"{len(extra)} pins not in the reference: {name_list(extra)}")
        return f"{edge} ({', '.join(parts)})"
    start = "south" if edge in ("west", "east") else "west"
    for index, (our_name, their_name) in enumerate(zip(our_names, their_names)):
        if our_name != their_name:
            return f"{edge} (pin {index + 1} from the {start} end is {our_name}, the reference has {their_name})"
    return None


def edge_figures(entries):
    positions = [position for position, _ in entries]
    if len(positions) < 2:
        return len(positions), 0.0, None, None
    pitches = [after - before for before, after in zip(positions, positions[1:])]
    span = positions[-1] - positions[0]
    return len(positions), span, min(pitches), span / len(pitches)


def main():
    arguments, ours, theirs = read_abstracts("pin order", __doc__, "abstract whose pin order it must keep")
    macro, size, pins = ours
    reference_macro, reference_size, reference_pins = theirs
    print(f"pin order: {arguments.lef} ({macro}, {size[0]:g} x {size[1]:g} um) against {arguments.reference} "
          f"({reference_macro}, {reference_size[0]:g} x {reference_size[1]:g} um)")

    # Sort the signal pins onto the edges
    order, strays = edge_order(pins, size)
    reference_order, reference_strays = edge_order(reference_pins, reference_size)
    faults = []
    if reference_strays:
        faults.append(f"{len(reference_strays)} reference pins on no single edge: {name_list(reference_strays)}")
    if strays:
        faults.append(f"{len(strays)} pins on no single edge: {name_list(strays)}")
    if not any(order.values()):
        faults.append("no signal pin on any edge")

    # Compare the edges and list the checked abstract's figures
    print(f"{'edge':6} {'pins':>5} {'span um':>9} {'least pitch um':>15} {'mean pitch um':>14} {'reference pins':>15}")
    for edge in EDGES:
        count, span, least, mean = edge_figures(order[edge])
        pitches = f"{least:15.3f} {mean:14.3f}" if least is not None else f"{'-':>15} {'-':>14}"
        print(f"{edge:6} {count:5d} {span:9.3f} {pitches} {len(reference_order[edge]):15d}")
        fault = edge_fault(edge, order[edge], reference_order[edge])
        if fault:
            faults.append(fault)

    if faults:
        print(f"pin order: FAIL, {', '.join(faults)}")
        return 1
    pin_count = sum(len(entries) for entries in order.values())
    print(f"pin order: pass, {pin_count} signal pins in the reference's order on every edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
