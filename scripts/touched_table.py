#!/usr/bin/env python3
"""Table of the endpoints that a metal change's taps feed, with their slack before and after the change."""

import argparse
import sys


def fail(text):
    print(f"touched table: FAIL, {text}")
    sys.exit(1)


def read_report(path):
    entries = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("# ") and header is None:
                header = line[2:]
                continue
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) == 3 and fields[2] == "unconstrained":
                entries[(fields[0], "-")] = None
                continue
            if len(fields) != 3:
                fail(f"{path}:{number} is not 'net endpoint slack': {line}")
            try:
                entries[(fields[0], fields[1])] = float(fields[2])
            except ValueError:
                fail(f"{path}:{number} has no slack: {line}")
    if header is None:
        fail(f"{path} has no header line")
    return header, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", action="append", required=True, help="mode and check, such as func_SS")
    parser.add_argument("--before", action="append", required=True)
    parser.add_argument("--after", action="append", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if not len(arguments.label) == len(arguments.before) == len(arguments.after):
        fail("give one --before and one --after for each --label")

    rows = {}
    for label, before_path, after_path in zip(arguments.label, arguments.before, arguments.after):
        _, before = read_report(before_path)
        _, after = read_report(after_path)
        for key in sorted(set(before) | set(after)):
            rows.setdefault(key, {})[label] = (before.get(key), after.get(key))

    # Write one row per net and endpoint, worst change first within each net
    def text(value):
        return "-" if value is None else f"{value:.1f}"

    lines = ["net endpoint " + " ".join(f"{label}_before {label}_after" for label in arguments.label)]
    worst = {}
    for (net, endpoint), figures in sorted(rows.items()):
        cells = []
        for label in arguments.label:
            before, after = figures.get(label, (None, None))
            cells += [text(before), text(after)]
            if after is not None and (label not in worst or after < worst[label][0]):
                worst[label] = (after, net, endpoint, before)
        lines.append(f"{net} {endpoint} " + " ".join(cells))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    nets = {net for net, _ in rows}
    print(f"touched table: {len(nets)} tapped nets, {len(rows)} endpoints, written to {arguments.output}")
    for label in arguments.label:
        if label not in worst:
            print(f"touched table: {label} no timed endpoint")
            continue
        after, net, endpoint, before = worst[label]
        print(f"touched table: {label} worst {after:.1f} ps after (before {text(before)}) at {endpoint}, through {net}")


if __name__ == "__main__":
    main()
