#!/usr/bin/env python3
# Bounds of a metal-only change, from the edits that it makes

import argparse
import math
import sys
import tomllib

# A net is counted when an edit names it: each net that a spare input moves onto and the tie net that it leaves,
# each spare output's new net, and both nets of each moved load. The allowance is that of the functional ECO of
# release 1.1, for neighbours that the router moves. No cell may be added, removed, moved or resized.
ALLOWANCE = 1.25


def fail(text):
    print(f"metal bounds: FAIL, {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--changes", required=True, help="changes file of the metal-only ECO stage")
parser.add_argument("--config", required=True, help="sign-off configuration whose goals must hold the bounds")
arguments = parser.parse_args()

named = set()
spares = set()
with open(arguments.changes) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "rerouted":
            continue
        if fields[0] == "spare" and len(fields) >= 3:
            spares.add(fields[1])
        elif fields[0] == "input" and len(fields) == 4:
            named.update(fields[2:4])
        elif fields[0] == "output" and len(fields) == 3:
            named.add(fields[2])
        elif fields[0] == "moved_pin" and len(fields) == 4:
            named.update(fields[2:4])
        else:
            fail(f"{arguments.changes}:{number} is no edit that this script knows: {line.strip()}")
if not named:
    fail(f"{arguments.changes} names no net")

bounds = {
    "cells_added": 0,
    "cells_removed": 0,
    "cells_moved": 0,
    "cells_resized": 0,
    "nets_rerouted": math.ceil(ALLOWANCE * len(named)),
}
print(f"metal bounds: the edits use {len(spares)} spares and name {len(named)} nets")

# Each bound must stand in the configuration as the maximum of its goal
with open(arguments.config, "rb") as handle:
    config = tomllib.load(handle)
goals = {goal.get("figure"): goal.get("max") for goal in config.get("goal", [])}
failed = 0
for figure, bound in bounds.items():
    if goals.get(figure) != bound:
        print(f"metal bounds: FAIL, {figure} must be at most {bound}, and {arguments.config} gives {goals.get(figure)}")
        failed += 1
    else:
        print(f"metal bounds: {figure} at most {bound}, as {arguments.config} gives")
if failed:
    sys.exit(1)
print("metal bounds: pass")
