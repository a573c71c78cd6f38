#!/usr/bin/env python3
# Port removal from a flat netlist

import re
import sys


def drop_port(text, port):
    # Split the module header from the body at the end of its port list
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    open_at = header.index("(")
    ports = [name.strip() for name in header[open_at + 1:].split(",")]
    if ports.count(port) != 1:
        raise SystemExit(f"drop_port: {port} is in the port list {ports.count(port)} times, not once")
    ports.remove(port)
    header = header[:open_at + 1] + ",\n    ".join(ports)

    # Keep the port's nets as wires, so that their drivers stay connected
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    body, count = declaration.subn(r"\1wire\2", body, count=1)
    if count != 1:
        raise SystemExit(f"drop_port: no output declaration of {port}")
    return header + body


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: drop_port.py NETLIST PORT OUTPUT")
    source, port, output = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        raise SystemExit(f"drop_port: {source} is not one flat module")
    with open(output, "w") as stream:
        stream.write(drop_port(text, port))
    print(f"drop_port: {port} taken off {source}, written to {output}")


if __name__ == "__main__":
    main()
