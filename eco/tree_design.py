#!/usr/bin/env python3
"""Design description of the patched tree, with its paths pointing into the tree."""

import json
import os
import sys

TREE_FOLDERS = ("rtl", "model", "tb", "tests", "constraints")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tree_design.py TREE OUTPUT")
    tree = sys.argv[1].rstrip("/")
    output = sys.argv[2]
    with open(os.path.join(tree, "design.json")) as source:
        design = json.load(source)

    moved = []
    kept = []
    missing = []

    # Paths are relative to the repository root, in the tree's folders or beside them
    def rewrite(value, where):
        if isinstance(value, dict):
            return {key: rewrite(item, f"{where}.{key}" if where else key) for key, item in value.items()}
        if isinstance(value, list):
            return [rewrite(item, where) for item in value]
        if not isinstance(value, str):
            return value
        if value.split("/")[0] in TREE_FOLDERS:
            path = f"{tree}/{value}"
            if not os.path.exists(path):
                missing.append(f"{where} {path}")
            moved.append(path)
            return path
        if os.path.exists(value):
            kept.append(f"{where} {value}")
        return value

    design = rewrite(design, "")
    if missing:
        sys.exit("tree design: no such file in the tree: " + ", ".join(missing))

    with open(output + ".new", "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    os.replace(output + ".new", output)
    print(f"tree design: {output}, {len(moved)} paths into {tree}")
    for entry in kept:
        print(f"tree design: {entry} stays at the repository root")


if __name__ == "__main__":
    main()
