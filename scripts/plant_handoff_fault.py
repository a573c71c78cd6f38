#!/usr/bin/env python3
"""Planted faults of the hand-off check."""

import argparse
import re
import sys


def shorten_lef(text, macro, step):
    """Make the macro's outline shorter by step um."""
    pattern = re.compile(rf"(MACRO {re.escape(macro)}\b.*?^\s*SIZE\s+(\S+)\s+BY\s+)(\S+)(\s*;)", re.S | re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"plant fault: no SIZE of macro {macro}")
    height = float(match.group(3))
    changed = f"{match.group(1)}{height - step:.3f}{match.group(4)}"
    print(f"plant fault: {macro} outline {match.group(2)} x {height} um made {match.group(2)} x {height - step:.3f}")
    return text[:match.start()] + changed + text[match.end():]


def drop_budget(text, port):
    """Remove every output delay line of one port."""
    tail = f"[get_ports {{{port}}}]"
    kept = []
    dropped = 0
    for line in text.splitlines(keepends=True):
        if line.startswith("set_output_delay ") and line.rstrip().endswith(tail):
            dropped += 1
            continue
        kept.append(line)
    if dropped == 0:
        raise SystemExit(f"plant fault: no set_output_delay line of {port}")
    print(f"plant fault: {dropped} set_output_delay lines of {port} removed")
    return "".join(kept)


def drop_setup_arcs(text, prefix):
    """Remove the setup timing groups of every pin whose name starts with prefix."""
    lines = text.splitlines(keepends=True)
    kept = []
    pin = None
    pin_depth = 0
    depth = 0
    group = None
    dropped = 0
    for line in lines:
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match and group is None:
            pin = match.group(1) if match.group(1).startswith(prefix) else None
            pin_depth = depth
        if pin and group is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            group = [line]
            group_depth = depth
        elif group is not None:
            group.append(line)
        else:
            kept.append(line)
        depth += line.count("{") - line.count("}")
        if group is not None and depth <= group_depth:
            if re.search(r"timing_type\s*:\s*setup_", "".join(group)):
                dropped += 1
            else:
                kept.extend(group)
            group = None
        if pin and depth <= pin_depth:
            pin = None
    if dropped == 0:
        raise SystemExit(f"plant fault: no setup arc of a pin {prefix}*")
    print(f"plant fault: {dropped} setup arcs of the {prefix}* pins removed")
    return "".join(kept)


def closing_brace(text, opening):
    """Index of the brace that closes the group opened at index opening."""
    depth = 0
    for at in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return at
    raise SystemExit("plant fault: unbalanced braces")


def move_arc(text, pin, timing_type, table, step):
    """Add step ps to every value of one table of one pin's timing group."""
    start = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text, re.M)
    if not start:
        raise SystemExit(f"plant fault: no pin {pin}")
    end = closing_brace(text, start.end() - 1)
    for timing in re.compile(r"timing\s*\(\s*\)\s*\{").finditer(text, start.end(), end):
        group = text[timing.end():closing_brace(text, timing.end() - 1)]
        if not re.search(rf"timing_type\s*:\s*{timing_type}\s*;", group):
            continue
        values = re.search(rf"{table}\s*\(\w+\)\s*\{{\s*values\s*\((.*?)\);", group, re.S)
        if not values:
            raise SystemExit(f"plant fault: no {table} in the {timing_type} arc of {pin}")
        moved = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + step:.6g}",
                       values.group(1))
        offset = timing.end() + values.start(1)
        print(f"plant fault: {pin} {timing_type} {table} moved by {step:+g} ps")
        return text[:offset] + moved + text[offset + len(values.group(1)):]
    raise SystemExit(f"plant fault: no {timing_type} arc of {pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("size", "budget", "setup", "arc"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--macro", default="shama_pfb")
    parser.add_argument("--port", default="out_data[0]")
    parser.add_argument("--prefix", default="scan_in")
    parser.add_argument("--pin", default="in_data[37]")
    parser.add_argument("--step", type=float, default=3.0, help="ps added to the arc's setup table")
    args = parser.parse_args()

    text = open(args.source).read()
    if args.fault == "size":
        text = shorten_lef(text, args.macro, 5.0)
    elif args.fault == "budget":
        text = drop_budget(text, args.port)
    elif args.fault == "setup":
        text = drop_setup_arcs(text, args.prefix)
    else:
        text = move_arc(text, args.pin, "setup_rising", "rise_constraint", args.step)
    with open(args.target, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
