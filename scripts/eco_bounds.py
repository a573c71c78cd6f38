#!/usr/bin/env python3
# Bounds of a functional ECO's changes, from its synthesized cone

import argparse
import math
import re
import sys
import tomllib

# A net is counted when it appears (one for each new cell), goes (one for each old gate's output) or gains or
# loses a pin (reused nets and the old cone's inputs). The allowance covers what the layout adds over the
# synthesized cone: repair buffers on the new cells, the release's own buffers on the old cone, and neighbours
# that the router moves.
ALLOWANCE = 1.25


def fail(text):
    print(f"eco bounds: FAIL, {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--cone", required=True, help="report of scripts/eco_cone.py")
parser.add_argument("--config", required=True, help="sign-off configuration whose goals must hold the bounds")
arguments = parser.parse_args()

counts = {}
with open(arguments.cone) as handle:
    for line in handle:
        match = re.match(r"^(new cells|new nets|reused nets|old cone gates|old cone inputs) (\d+)$", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
missing = {"new cells", "new nets", "reused nets", "old cone gates", "old cone inputs"} - set(counts)
if missing:
    fail(f"{arguments.cone} gives no {', '.join(sorted(missing))}")

bounds = {
    "cells_moved": 0,
    "cells_added": math.ceil(ALLOWANCE * counts["new cells"]),
    "cells_removed": math.ceil(ALLOWANCE * counts["old cone gates"]),
    "nets_rerouted": math.ceil(ALLOWANCE * (counts["new nets"] + counts["old cone gates"] + counts["reused nets"]
                                            + counts["old cone inputs"])),
}
print("eco bounds: from the cone, " + ", ".join(f"{key} {value}" for key, value in counts.items()))

# Each bound must stand in the configuration as the maximum of its goal
with open(arguments.config, "rb") as handle:
    config = tomllib.load(handle)
goals = {goal.get("figure"): goal.get("max") for goal in config.get("goal", [])}
failed = 0
for figure, bound in bounds.items():
    if goals.get(figure) != bound:
        print(f"eco bounds: FAIL, {figure} must be at most {bound}, and {arguments.config} gives {goals.get(figure)}")
        failed += 1
    else:
        print(f"eco bounds: {figure} at most {bound}, as {arguments.config} gives")
if failed:
    sys.exit(1)
print("eco bounds: pass")
