#!/usr/bin/env python3
# Faulty copies of a Shama-PFB netlist

import argparse
import pathlib
import re


def netlist_name(odb_name):
    # The layout escapes brackets, the netlist escapes the whole name
    plain = odb_name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else "\\" + plain + " "


def chain_cells(order_path):
    chains = {}
    for line in order_path.read_text().splitlines()[1:]:
        chain, position, cell, domain, _ = line.split()
        if domain != "latch":
            chains.setdefault(int(chain), []).append(cell)
    return chains


def instance_span(text, name):
    # Find the instance by name and return where its connections start and end
    start = text.find(" " + name + " (")
    if start < 0 or text.find(" " + name + " (", start + 1) >= 0:
        raise SystemExit(f"netlist_faults: instance {name.strip()} is not in the netlist exactly once")
    end = text.index(");", start)
    return start, end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, start, end)
    if not match:
        raise SystemExit(f"netlist_faults: {name.strip()} has no pin {pin}")
    return match


def swap_scan_inputs(text, first, second):
    # Take the later match first, so the earlier offsets stay valid
    matches = sorted([pin_net(text, first, "SI"), pin_net(text, second, "SI")], key=lambda match: match.start())
    later, earlier = matches[1], matches[0]
    text = text[:later.start(1)] + earlier.group(1) + text[later.end(1):]
    return text[:earlier.start(1)] + later.group(1) + text[earlier.end(1):]


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one planted fault")
    parser.add_argument("fault", choices=["si_within", "si_across", "valid_hold"])
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--order", type=pathlib.Path, help="scan_chains_order.txt, for the SI faults")
    args = parser.parse_args()
    text = args.netlist.read_text()

    # Swap SI between two flops of chain 3, which cuts out the loop between them
    if args.fault == "si_within":
        cells = chain_cells(args.order)[3]
        first, second = len(cells) // 4, 3 * len(cells) // 4
        text = swap_scan_inputs(text, netlist_name(cells[first]), netlist_name(cells[second]))
        print(f"netlist_faults: SI of chain 3 positions {first} and {second} swapped, "
              f"so chain 3 is {first + len(cells) - second} flops long")

    # Swap SI between chains 1 and 9, which crosses them
    elif args.fault == "si_across":
        chains = chain_cells(args.order)
        first, second = chains[1][len(chains[1]) // 5], chains[9][3 * len(chains[9]) // 5]
        text = swap_scan_inputs(text, netlist_name(first), netlist_name(second))
        print("netlist_faults: SI swapped between chains 1 and 9, so scan_out[1] and scan_out[9] "
              "take each other's scan_in")

    # Feed the out_valid[0] port flop from its own output, so no reset reaches it
    else:
        name = netlist_name(r"u_lane_out.out_valid\[0\]$_DFF_P_")
        output_net = pin_net(text, name, "QN").group(1).strip()
        data = pin_net(text, name, "D")
        text = text[:data.start(1)] + "~" + output_net + text[data.end(1):]
        print(f"netlist_faults: D of out_valid[0]'s port flop is now ~{output_net}, so it keeps its start value")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"netlist_faults: wrote {args.output}")


if __name__ == "__main__":
    main()
