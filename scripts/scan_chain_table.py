#!/usr/bin/env python3
# Scan chain table for the scan shift simulation

import pathlib
import re
import sys


def read_report(path):
    chains = {}
    row = re.compile(r"^(\d+)\s+(\d+)\s+(yes|no)\s+(\d+)\s+(\S+)\s+(\S+)\s*$")
    for line in path.read_text().splitlines():
        match = row.match(line)
        if match:
            chain, length, inverted, lockups, first, last = match.groups()
            chains[int(chain)] = {"length": int(length), "inverted": inverted == "yes",
                                  "lockups": int(lockups), "first": first, "last": last}
    if not chains:
        raise SystemExit(f"scan_chain_table: no chain rows in {path}")
    return chains


def read_order(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "position", "cell", "domain", "inverted"]:
        raise SystemExit(f"scan_chain_table: {path} does not start with the order file's header")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or fields[4] not in ("0", "1"):
            raise SystemExit(f"scan_chain_table: {path}:{number} is not a chain row: {line!r}")
        chain, position, cell, domain, inverted = fields
        cells = chains.setdefault(int(chain), {"cells": [], "lockups": 0})
        if domain == "latch":
            if position != "-":
                raise SystemExit(f"scan_chain_table: {path}:{number} gives a lockup latch a position")
            cells["lockups"] += 1
            continue
        if int(position) != len(cells["cells"]):
            raise SystemExit(f"scan_chain_table: {path}:{number} has position {position}, "
                             f"expected {len(cells['cells'])}")
        cells["cells"].append((cell, inverted == "1"))
    return chains


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: scan_chain_table.py SCAN_CHAINS_TXT SCAN_CHAINS_ORDER_TXT OUTPUT_SVH")
    report_path, order_path, output = map(pathlib.Path, sys.argv[1:])
    report = read_report(report_path)
    order = read_order(order_path)

    # Check the order file against the report
    # scan_out carries the QN of the last flop through buffers, so the chain
    # inverts exactly when that flop holds the bit as it entered.
    if sorted(report) != list(range(len(report))) or sorted(order) != sorted(report):
        raise SystemExit(f"scan_chain_table: chains {sorted(report)} in the report, {sorted(order)} in the order file")
    for chain, row in sorted(report.items()):
        cells = order[chain]["cells"]
        if len(cells) != row["length"]:
            raise SystemExit(f"scan_chain_table: chain {chain} has {len(cells)} flops in the order file, "
                             f"{row['length']} in the report")
        if order[chain]["lockups"] != row["lockups"]:
            raise SystemExit(f"scan_chain_table: chain {chain} has {order[chain]['lockups']} lockup latches "
                             f"in the order file, {row['lockups']} in the report")
        if (cells[0][0], cells[-1][0]) != (row["first"], row["last"]):
            raise SystemExit(f"scan_chain_table: chain {chain} ends differ between the order file and the report")
        if (not cells[-1][1]) != row["inverted"]:
            raise SystemExit(f"scan_chain_table: chain {chain} is {'' if row['inverted'] else 'not '}inverted "
                             "in the report, but its last flop says otherwise in the order file")

    # Write the table
    count = len(report)
    lengths = [report[chain]["length"] for chain in range(count)]
    inverted = [int(report[chain]["inverted"]) for chain in range(count)]
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(
        f"// Scan chains of the netlist under test, from {report_path.name} and {order_path.name}\n"
        f"localparam int CHAIN_COUNT = {count};\n"
        f"localparam int CHAIN_LONGEST = {max(lengths)};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{', '.join(map(str, inverted))}}};\n")
    print(f"scan_chain_table: {count} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(inverted)} inverted, written to {output}")


if __name__ == "__main__":
    main()
