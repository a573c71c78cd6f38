#!/usr/bin/env python3
"""A final layout without the instances of some masters, such as macros whose views a later level does not load.

The rest of the layout stays as it is: outline, rows, pins, cells and wires. Connections to the dropped instances
are taken off their nets.
"""

import os
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: slot_def.py FINAL_DEF OUTPUT MASTER...")
    source, output, masters = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    with open(source) as stream:
        lines = stream.readlines()
    if not lines or not lines[-1].startswith("END DESIGN"):
        sys.exit(f"slot def: {source} does not end with END DESIGN")

    # Drop the instances of the masters
    component = re.compile(r"^    - (\S+) (\S+) ")
    dropped = set()
    kept = []
    header = None
    section = None
    for line in lines:
        if line.startswith("COMPONENTS "):
            section = "COMPONENTS"
            header = len(kept)
        elif line.startswith("END COMPONENTS"):
            section = None
        elif section == "COMPONENTS":
            match = component.match(line)
            if match and match.group(2) in masters:
                dropped.add(match.group(1))
                continue
        kept.append(line)
    if header is None or not dropped:
        sys.exit(f"slot def: no instance of {', '.join(sorted(masters))} in {source}")
    count = int(kept[header].split()[1])
    kept[header] = f"COMPONENTS {count - len(dropped)} ;\n"

    # Take their pins off the nets
    connection = re.compile(r" \( (\S+) \S+ \)")
    taken = 0
    for index, line in enumerate(kept):
        if " ( " not in line:
            continue
        new_line, found = connection.subn(lambda match: "" if match.group(1) in dropped else match.group(0), line)
        if new_line != line:
            taken += line.count(" ( ") - new_line.count(" ( ")
            kept[index] = new_line

    with open(output + ".new", "w") as stream:
        stream.writelines(kept)
    os.replace(output + ".new", output)
    print(f"slot def: {output}, {source} without {len(dropped)} instances of {', '.join(sorted(masters))} "
          f"and {taken} connections to them")


if __name__ == "__main__":
    main()
