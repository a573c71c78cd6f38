#!/usr/bin/env python3
# Registers and clock gates that differ between two netlists, from eqcheck's report

import argparse
import json
import sys


def fail(text):
    print(f"eco compare: FAIL, {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--allow-equal", action="store_true", help="write an empty list for two equal netlists")
parser.add_argument("report")
parser.add_argument("exit_code", type=int)
parser.add_argument("list")
arguments = parser.parse_args()
report_path, exit_code, list_path = arguments.report, arguments.exit_code, arguments.list
try:
    with open(report_path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"no readable report: {error}")

# Only a register-by-register comparison that decided every point is used
if report.get("mode", {}).get("strictness") != "strict":
    fail("the comparison was not register by register")
if exit_code == 0 and report.get("verdict") == "EQUIVALENT" and arguments.allow_equal:
    with open(list_path, "w") as handle:
        handle.write("# The two netlists are equivalent, register by register\n")
    print("eco compare: equivalent, register by register")
    sys.exit(0)
if exit_code == 0:
    fail("the two netlists are equivalent, so nothing changed")
if exit_code != 1 or report.get("verdict") != "NOT-EQUIVALENT":
    fail(f"eqcheck ended with exit {exit_code} and verdict {report.get('verdict')}: {report.get('why')}")
diagnosis = report.get("diagnosis")
if not diagnosis or "failing" not in diagnosis:
    fail("the report has no diagnosis of the differing points")
if diagnosis.get("undecided", 1) != 0:
    fail(f"{diagnosis.get('undecided')} points are undecided")
points = diagnosis["failing"]
if len(points) != diagnosis.get("failing_found") or not points:
    fail(f"the diagnosis lists {len(points)} of {diagnosis.get('failing_found')} differing points")

# A point is INSTANCE:PIN; both designs must name the same instance
instances = []
for point in points:
    golden, candidate = point.get("golden", ""), point.get("candidate", "")
    if golden != candidate or ":" not in golden:
        fail(f"point {golden} is paired with {candidate}")
    instance, pin = golden.rsplit(":", 1)
    if pin not in ("data", "input"):
        fail(f"point {golden} is no register input or clock gate enable")
    instances.append(instance)
instances = sorted(set(instances))
with open(list_path, "w") as handle:
    handle.write("# Registers and clock gates whose next state or enable differs, from eqcheck's diagnosis\n")
    handle.write("\n".join(instances) + "\n")
print(f"eco compare: {len(points)} differing points on {len(instances)} registers and clock gates")
for instance in instances:
    print(f"eco compare: changed {instance}")
