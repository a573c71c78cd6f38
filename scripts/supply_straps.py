#!/usr/bin/env python3
"""M9 supply straps of a block's abstract, against the grid of a reference abstract."""

import sys

from lef_abstract import READ_ERRORS, fail, is_supply, read_abstracts

STRAP_LAYER = "M9"
TOLERANCE_UM = 0.001
SHOWN_FAULTS = 3


def straps_of(path, name, entry):
    """Straps of one supply pin on the strap layer, as (direction, width, offset, extent) sorted by offset."""
    straps = []
    for layer, kind, values in entry["shapes"]:
        if layer.split()[0] != STRAP_LAYER:
            continue
        if kind != "RECT":
            raise ValueError(f"{path}: {name} has a {kind} on {STRAP_LAYER}, where only rectangles are read")
        x_low, y_low, x_high, y_high = min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])
        if y_high - y_low >= x_high - x_low:
            straps.append(("vertical", x_high - x_low, x_low, (y_low, y_high)))
        else:
            straps.append(("horizontal", y_high - y_low, y_low, (x_low, x_high)))
    return sorted(straps, key=lambda strap: strap[2])


def supply_straps(path, pins):
    straps = {name: straps_of(path, name, entry) for name, entry in sorted(pins.items()) if is_supply(entry)}
    if not straps:
        raise ValueError(f"{path}: no supply pins")
    return straps


def near(value, target):
    return abs(value - target) <= TOLERANCE_UM + 1e-9


def grid_of(straps):
    """Direction, width, pitch and first offset of evenly spaced straps, or a reason why they are not."""
    if len(straps) < 2:
        return None, f"{len(straps)} straps on {STRAP_LAYER}, too few for a pitch"
    directions = {strap[0] for strap in straps}
    if len(directions) > 1:
        return None, "straps in both directions"
    widths = [strap[1] for strap in straps]
    if not all(near(width, widths[0]) for width in widths):
        return None, f"strap widths from {min(widths):.3f} to {max(widths):.3f} um"
    pitches = [after[2] - before[2] for before, after in zip(straps, straps[1:])]
    if not all(near(pitch, pitches[0]) for pitch in pitches):
        return None, f"pitches from {min(pitches):.3f} to {max(pitches):.3f} um"
    return (straps[0][0], widths[0], pitches[0], straps[0][2]), None


def strap_faults(straps, grid):
    """Each way in which one net's straps leave the reference's grid."""
    direction, width, pitch, first = grid
    axis = "x" if direction == "vertical" else "y"
    faults = []
    for strap_direction, strap_width, offset, _ in straps:
        where = f"strap at {axis} {offset:.3f} um"
        if strap_direction != direction:
            faults.append(f"{where} runs {strap_direction}, the reference's {direction}")
        if not near(strap_width, width):
            faults.append(f"{where} is {strap_width:.3f} um wide, the reference's {width:.3f} um")
        steps = (offset - first) / pitch
        off_grid = offset - first - round(steps) * pitch
        if not near(off_grid, 0.0):
            faults.append(f"{where} is {off_grid:+.3f} um off the reference's grid ({first:.3f} + k x {pitch:.3f} um)")
    for before, after in zip(straps, straps[1:]):
        step = after[2] - before[2]
        if not near(step, pitch):
            faults.append(f"straps at {axis} {before[2]:.3f} and {after[2]:.3f} um are {step:.3f} um apart, "
                          f"the reference's pitch {pitch:.3f} um")
    return faults


def figures(straps):
    if not straps:
        return f"{0:6d} {'-':>10} {'-':>8} {'-':>8} {'-':>15} {'-':>14}"
    direction = "/".join(sorted({strap[0] for strap in straps}))
    widths = sorted({round(strap[1], 3) for strap in straps})
    pitches = sorted({round(after[2] - before[2], 3) for before, after in zip(straps, straps[1:])})
    low = min(strap[3][0] for strap in straps)
    high = max(strap[3][1] for strap in straps)
    width_text = "/".join(f"{width:.3f}" for width in widths)
    pitch_text = "/".join(f"{pitch:.3f}" for pitch in pitches) if pitches else "-"
    return (f"{len(straps):6d} {direction:>10} {width_text:>8} {pitch_text:>8} {straps[0][2]:15.3f} "
            f"{low:7.3f}-{high:.3f}")


def main():
    arguments, ours, theirs = read_abstracts("supply straps", __doc__, "abstract whose strap grid it must keep")
    _, size, pins = ours
    _, reference_size, reference_pins = theirs
    try:
        straps = supply_straps(arguments.lef, pins)
        reference_straps = supply_straps(arguments.reference, reference_pins)
    except READ_ERRORS as error:
        fail("supply straps", error)
    print(f"supply straps: {arguments.lef} ({size[0]:g} x {size[1]:g} um) against {arguments.reference} "
          f"({reference_size[0]:g} x {reference_size[1]:g} um), {STRAP_LAYER}, offsets from the lower-left corner")

    # List each net's straps in both abstracts
    print(f"{'net':5} {'abstract':9} {'straps':>6} {'direction':>10} {'width um':>8} {'pitch um':>8} "
          f"{'first offset um':>15} {'extent um':>14}")
    for name in sorted(set(straps) | set(reference_straps)):
        print(f"{name:5} {'checked':9} {figures(straps.get(name, []))}")
        print(f"{name:5} {'reference':9} {figures(reference_straps.get(name, []))}")

    # Check every strap against the reference's grid
    faults = []
    for name in sorted(set(straps) | set(reference_straps)):
        if name not in straps or name not in reference_straps:
            faults.append(f"{name} is a supply pin of only the {'reference' if name not in straps else 'checked abstract'}")
            continue
        grid, reason = grid_of(reference_straps[name])
        if grid is None:
            faults.append(f"{name}: the reference has {reason}")
            continue
        if not straps[name]:
            faults.append(f"{name}: no strap on {STRAP_LAYER}")
            continue
        net_faults = strap_faults(straps[name], grid)
        if len(straps[name]) < 2:
            net_faults.append(f"1 strap on {STRAP_LAYER}, too few for a pitch")
        if net_faults:
            more = f" and {len(net_faults) - SHOWN_FAULTS} more" if len(net_faults) > SHOWN_FAULTS else ""
            faults.append(f"{name}: {', '.join(net_faults[:SHOWN_FAULTS])}{more}")

    if faults:
        print(f"supply straps: FAIL, {'; '.join(faults)}")
        return 1
    counts = ", ".join(f"{len(net_straps)} of {name}" for name, net_straps in sorted(straps.items()))
    print(f"supply straps: pass, {counts} on the reference's grid in direction, width, pitch and offset within "
          f"{TOLERANCE_UM * 1000:g} nm")
    return 0


if __name__ == "__main__":
    sys.exit(main())
