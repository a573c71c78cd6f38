#!/usr/bin/env python3
"""Design description of the 1.2 GHz grade, generated from release 1.0's.

The paths are pointed into the grade's source tree by the ECO's tree script, and the
clock and every bench run then take the grade's period, so that the workload runs at
the period of the grade's constraints.
"""

import json
import os
import subprocess
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: grade_design.py TREE PERIOD_NS OUTPUT")
    tree, period, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco", "tree_design.py")

    # Point the paths into the tree
    subprocess.run([sys.executable, script, tree, output + ".tree"], check=True)
    with open(output + ".tree") as source:
        design = json.load(source)
    os.remove(output + ".tree")

    # Set the clock
    clocks = design.get("clocks", [])
    if len(clocks) != 1:
        sys.exit(f"grade design: expected one clock, found {len(clocks)}")
    old_period = clocks[0]["period_ns"]
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period

    # Give every bench run the period
    runs = design["bench"]["plusargs"]
    if not runs:
        sys.exit("grade design: the description lists no bench runs")
    for index, run in enumerate(runs):
        if "+period_ns=" in run:
            sys.exit(f"grade design: run '{run}' already sets its period")
        runs[index] = f"{run} +period_ns={period:g}"

    with open(output + ".new", "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    os.replace(output + ".new", output)
    print(f"grade design: {output}, clock {old_period} ns to {period:g} ns, {len(runs)} bench runs at +period_ns={period:g}")


if __name__ == "__main__":
    main()
