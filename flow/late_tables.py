#!/usr/bin/env python3
"""Late tables of one timing view into another"""

import argparse
import re
import sys


class Group:
    def __init__(self, head, parent=None):
        self.head = head
        self.parent = parent
        self.items = []

    def groups(self, pattern):
        return [item for item in self.items if isinstance(item, Group) and re.match(pattern, item.head.strip())]

    def attributes(self):
        return [item.strip() for item in self.items if isinstance(item, str)]

    def lines(self):
        out = [self.head]
        for item in self.items:
            out.extend(item.lines() if isinstance(item, Group) else [item])
        out.append(self.tail)
        return out


def fail(message):
    print(f"late tables: FAIL, {message}")
    sys.exit(1)


def read_view(path):
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    root = Group("")
    current = root
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if stripped.endswith("{"):
            group = Group(line, current)
            current.items.append(group)
            current = group
        elif stripped == "}":
            if current is root:
                fail(f"{path} line {number}: a closing brace without its group")
            current.tail = line
            current = current.parent
        else:
            current.items.append(line)
    if current is not root:
        fail(f"{path}: group {current.head.strip()} is not closed")
    libraries = root.groups(r"library\s*\(")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups, not one")
    cells = libraries[0].groups(r"cell\s*\(")
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, not one")
    return root, libraries[0], cells[0]


def all_pins(group):
    """Pin groups of a cell, those inside its bus groups included"""
    found = []
    for item in group.items:
        if isinstance(item, Group):
            if re.match(r"pin\s*\(", item.head.strip()):
                found.append(item)
            elif re.match(r"bus\s*\(", item.head.strip()):
                found.extend(all_pins(item))
    return found


def template_name(group):
    match = re.match(r"\s*\w+\s*\(\s*([^)\s]+)\s*\)\s*\{", group.head)
    return match.group(1) if match else None


def late_groups(pin):
    """Timing groups without an sdf_cond, keyed by their attributes and order"""
    keyed = {}
    for timing in pin.groups(r"timing\s*\("):
        attributes = timing.attributes()
        if any(attribute.startswith("sdf_cond") for attribute in attributes):
            continue
        key = tuple(attributes)
        keyed.setdefault(key, []).append(timing)
    return keyed


def main():
    parser = argparse.ArgumentParser(description="Late tables of one timing view into another")
    parser.add_argument("early", help="view whose early groups are kept")
    parser.add_argument("late", help="view whose late groups replace the first view's")
    parser.add_argument("output")
    arguments = parser.parse_args()

    root, library, cell = read_view(arguments.early)
    _, late_library, late_cell = read_view(arguments.late)

    # Index the templates of both views by name and by their contents
    templates = {template_name(group): group for group in library.groups(r"lu_table_template\s*\(")}
    by_body = {tuple(group.lines()[1:-1]): name for name, group in templates.items()}
    late_templates = {template_name(group): group for group in late_library.groups(r"lu_table_template\s*\(")}
    last_template = max(index for index, item in enumerate(library.items)
                        if isinstance(item, Group) and item.head.strip().startswith("lu_table_template"))

    # Replace the late groups of every pin, pin by pin and in order
    late_pins = {pin.head.strip(): pin for pin in all_pins(late_cell)}
    pins = all_pins(cell)
    replaced = 0
    added = 0
    for pin in pins:
        name = pin.head.strip()
        if name not in late_pins:
            fail(f"{name.rstrip(' {')} is not in {arguments.late}")
        early_keyed = late_groups(pin)
        late_keyed = late_groups(late_pins[name])
        if {key: len(groups) for key, groups in early_keyed.items()} != {key: len(groups) for key, groups in late_keyed.items()}:
            fail(f"{name.rstrip(' {')} has other late timing groups in the two views")
        for key, groups in early_keyed.items():
            for old, new in zip(groups, late_keyed[key]):
                for table in new.groups(r"\w+\s*\("):
                    source = template_name(table)
                    if source is None or source == "scalar":
                        continue
                    if source not in late_templates:
                        fail(f"no template {source} in {arguments.late}")
                    body = tuple(late_templates[source].lines()[1:-1])
                    if body not in by_body:
                        target = f"late_{source}"
                        copy = Group(late_templates[source].head.replace(source, target, 1), library)
                        copy.items = list(late_templates[source].items)
                        copy.tail = late_templates[source].tail
                        last_template += 1
                        library.items.insert(last_template, copy)
                        by_body[body] = target
                        added += 1
                    table.head = table.head.replace(f"({source})", f"({by_body[body]})", 1)
                pin.items[pin.items.index(old)] = new
                new.parent = pin
                replaced += 1

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(line for item in root.items
                               for line in (item.lines() if isinstance(item, Group) else [item])))
    print(f"late tables: {replaced} late groups of {len(pins)} pins from {arguments.late}, {added} templates added,"
          f" written to {arguments.output}")


if __name__ == "__main__":
    main()
