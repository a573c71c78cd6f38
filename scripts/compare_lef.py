#!/usr/bin/env python3
"""Compare a block's abstract with a reference abstract in size and pins."""

import collections
import sys

from lef_abstract import is_supply, read_abstracts, read_macro

SHOWN_PINS = 5
DETAILED_PINS = 10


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
    arguments, ours, theirs = read_abstracts("compare lef", __doc__, "abstract that it must equal in size and pins", read_macro)
    macro, size, pins, obstructions = ours
    reference_macro, reference_size, reference_pins, reference_obstructions = theirs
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
