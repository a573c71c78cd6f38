#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import fnmatch
import json
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SLACK_TOLERANCE_PS = 1.0

# Ports that each mode's view must time: launched from core_clk, captured by core_clk, and the clock period in ps
MODE_PORTS = {"func": ("out_*", "in_*", 909.0), "shift": ("scan_out*", "scan_in*", 10000.0)}
MODE_HEADER_WORDS = {"func": ("held low",), "shift": ("held high", "without the when condition")}


def rtl_ports(path):
    text = open(path).read()
    header = re.search(r"module\s+shama_pfb\s*#\s*\(.*?\)\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"check handoff: no port list of shama_pfb in {path}")
    body = re.sub(r"//[^\n]*", "", header.group(1))
    ports = {}
    buses = set()
    for direction, msb, lsb, name in re.findall(r"\b(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*(\w+)", body):
        if msb:
            buses.add(name)
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise SystemExit(f"check handoff: no ports read from {path}")
    return ports, buses


def compare_ports(expected, found, where):
    faults = []
    for name, direction in sorted(expected.items()):
        if name not in found:
            faults.append(f"{name} missing")
        elif found[name] != direction:
            faults.append(f"{name} is {found[name]}, not {direction}")
    faults += [f"{name} is not an RTL port" for name in sorted(set(found) - set(expected))]
    return faults


def read_outline(path):
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] == "outline":
            return float(words[1]), float(words[2])
    raise SystemExit(f"check handoff: no outline in {path}")


def lef_findings(path, expected, outline):
    faults = []
    size = None
    pins = {}
    supplies = {}
    obstructions = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "size":
            size = (float(words[1]), float(words[2]))
        elif words[0] == "pin":
            name, direction, use = words[1], words[2].lower(), words[3]
            layers = words[4].split(",") if len(words) > 4 else []
            if use in ("POWER", "GROUND"):
                supplies[name] = (use, layers)
            else:
                pins[name] = direction
                if not layers:
                    faults.append(f"pin {name} has no shape")
        elif words[0] == "obstructions":
            obstructions = words[1].split(",") if len(words) > 1 else []
        else:
            raise SystemExit(f"check handoff: unparsed line in {path}: {line.strip()}")
    if size is None:
        faults.append("no size")
    elif abs(size[0] - outline[0]) > 0.001 or abs(size[1] - outline[1]) > 0.001:
        faults.append(f"size {size[0]:.3f} x {size[1]:.3f} um, not the die's {outline[0]:.3f} x {outline[1]:.3f}")
    faults += compare_ports(expected, pins, "LEF")
    uses = sorted(use for use, _ in supplies.values())
    if uses != ["GROUND", "POWER"]:
        faults.append(f"supply pins {sorted(supplies)} are not one power and one ground pin")
    for name, (use, layers) in sorted(supplies.items()):
        if layers != ["M9"]:
            faults.append(f"supply pin {name} is on {','.join(layers) or 'no layer'}, not M9 alone")
    if not obstructions:
        faults.append("no obstructions")
    summary = f"{len(pins)} signal pins, supplies {', '.join(sorted(supplies))} on M9, obstructions on {','.join(obstructions)}"
    if size:
        summary = f"{size[0]:.2f} x {size[1]:.2f} um, " + summary
    return faults, summary


def read_pins_report(path, buses):
    found = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2:
            raise SystemExit(f"check handoff: unparsed line in {path}: {line.strip()}")
        name, direction = words
        if name in buses:
            continue
        found[name] = direction
    return found


def liberty_pins(path):
    """Return {pin: [(related_pin, timing_type, first cell_rise value)]} and the time unit."""
    pins = {}
    unit = None
    current = None
    timing = None
    depth = 0
    pin_depth = timing_depth = None
    want_values = False
    for line in open(path):
        stripped = line.strip()
        match = re.match(r'time_unit\s*:\s*"([^"]+)"', stripped)
        if match:
            unit = match.group(1)
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            current = match.group(1)
            pins.setdefault(current, [])
            pin_depth = depth
        elif current and re.match(r"timing\s*\(\s*\)\s*\{", stripped):
            timing = {"related": None, "type": None, "rise": None}
            timing_depth = depth
        elif timing is not None:
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', stripped)
            if match:
                timing["related"] = match.group(1)
            match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
            if match:
                timing["type"] = match.group(1)
            if re.match(r"cell_rise\s*\(", stripped) and timing["rise"] is None:
                want_values = True
            if want_values:
                match = re.search(r'values\s*\(\s*"\s*([-0-9.eE+]+)', stripped)
                if match:
                    timing["rise"] = float(match.group(1))
                    want_values = False
        depth += line.count("{") - line.count("}")
        if timing is not None and depth <= timing_depth:
            pins[current].append((timing["related"], timing["type"], timing["rise"]))
            timing = None
            want_values = False
        if current and depth <= pin_depth:
            current = None
    return pins, unit


def header_of(path):
    text = open(path).read()
    at = text.find("library (")
    return " ".join(re.findall(r"/\*(.*?)\*/", text[:at], re.S)) if at >= 0 else ""


def library_name(path):
    for line in open(path):
        match = re.match(r"\s*library\s*\(\s*(\S+?)\s*\)", line)
        if match:
            return match.group(1)
    return None


def liberty_findings(path, mode, corner, pins_report, expected, buses):
    faults = []
    header = " ".join(header_of(path).replace("*", " ").split())
    match = re.search(r"\bat (\w+) \([^)]*\), (\w+) mode", header)
    if not match:
        faults.append("the header comment names no corner and mode")
    elif match.groups() != (corner, mode):
        faults.append(f"the header comment names {match.group(2)} mode at {match.group(1)}, not {mode} mode at {corner}")
    other = [name for name in MODES if name != mode][0]
    for words in (f"Left out: {other} mode", "typical") + MODE_HEADER_WORDS[mode]:
        if words not in header:
            faults.append(f"the header comment does not say \"{words}\"")
    name = library_name(path)
    if name != f"shama_pfb_{mode}_{corner}":
        faults.append(f"library {name}, not shama_pfb_{mode}_{corner}")
    found = read_pins_report(pins_report, buses)
    faults += compare_ports(expected, found, "Liberty")
    pins, unit = liberty_pins(path)
    if unit != "1ps":
        faults.append(f"time unit {unit}, not 1ps")
    launch, capture, period = MODE_PORTS[mode]
    clock_to_output = []
    setup_missing = []
    for name in sorted(expected):
        arcs = pins.get(name, [])
        if fnmatch.fnmatchcase(name, launch):
            delays = [rise for related, kind, rise in arcs if related == "core_clk" and kind == "rising_edge" and rise is not None]
            if not delays:
                faults.append(f"{name} has no clock-to-output arc from core_clk")
            elif not 30 <= max(delays) <= period:
                faults.append(f"{name} clock-to-output {max(delays):.1f} ps is outside 30 to {period:g} ps")
            else:
                clock_to_output.append(max(delays))
        elif fnmatch.fnmatchcase(name, capture):
            if not any(related == "core_clk" and kind == "setup_rising" for related, kind, _ in arcs):
                setup_missing.append(name)
    if setup_missing:
        faults.append(f"{len(setup_missing)} {capture} bits have no setup arc to core_clk, such as {setup_missing[0]}")
    mean = sum(clock_to_output) / len(clock_to_output) if clock_to_output else None
    summary = f"{len(found)} port bits"
    if clock_to_output:
        summary += f", {launch} clock-to-output {min(clock_to_output):.1f} to {max(clock_to_output):.1f} ps (mean {mean:.1f})"
    return faults, summary, mean


def body_of(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    return [line for line in text.splitlines() if not re.match(r"\s*library\s*\(", line)]


def read_timing_report(path):
    report = {"not_alone": [], "check_setup": []}
    for line in open(path):
        key, _, value = line.rstrip("\n").partition(" ")
        if key in ("not_alone", "check_setup"):
            report[key].append(value)
        elif key in ("mode", "corner"):
            report[key] = value
        elif key in ("setup_ps", "hold_ps"):
            report[key] = float(value)
        elif key in ("budgets", "unannotated"):
            report[key] = int(value)
        else:
            raise SystemExit(f"check handoff: unparsed line in {path}: {line.strip()}")
    for key in ("mode", "corner", "setup_ps", "hold_ps", "budgets", "unannotated"):
        if key not in report:
            raise SystemExit(f"check handoff: no {key} in {path}")
    return report


def setup_findings(lines):
    """Join each check_setup warning with the first names listed under it."""
    findings = []
    for line in lines:
        if not line.startswith(" ") or not findings:
            findings.append([line.strip().removeprefix("Warning: ").rstrip("."), []])
        else:
            findings[-1][1].append(line.strip())
    joined = []
    for head, names in findings:
        more = f" and {len(names) - 3} more" if len(names) > 3 else ""
        joined.append(f"{head}: {', '.join(names[:3])}{more}" if names else head)
    return joined


def signoff_slack(figures, kind, mode, corner):
    name = f"{kind}_slack_{mode}_{corner}_ns"
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        return None, name
    return value * 1000.0, name


def timing_findings(mode, reports, figures):
    faults = []
    parts = []
    for corner in CORNERS:
        report = reports.get((mode, corner))
        if report is None:
            faults.append(f"no standalone timing at {corner}")
            continue
        for fault in report["not_alone"][:3]:
            faults.append(f"{corner}: the SDC does not read alone, {fault}")
        for finding in setup_findings(report["check_setup"]):
            faults.append(f"{corner} check_setup: {finding}")
        for kind in ("setup", "hold"):
            ours = report[f"{kind}_ps"]
            theirs, name = signoff_slack(figures, kind, mode, corner)
            if theirs is None:
                faults.append(f"the sign-off run has no figure {name}")
                continue
            if abs(ours - theirs) > SLACK_TOLERANCE_PS:
                faults.append(f"{corner} {kind} slack {ours:.3f} ps, sign-off {theirs:.3f} ps, "
                              f"{ours - theirs:+.3f} ps apart")
            parts.append(f"{corner} {kind} {ours:.3f} ({theirs:.3f})")
    budgets = sorted({report["budgets"] for key, report in reports.items() if key[0] == mode})
    summary = f"reads alone, {'/'.join(map(str, budgets))} port budgets, check_setup clean, " \
        f"slack in ps (sign-off's): " + ", ".join(parts)
    return faults, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lef-report", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--view", nargs=4, action="append", default=[], metavar=("MODE", "CORNER", "LIBERTY", "PINS"),
                        help="a Liberty view and its read-back report, once a mode and corner")
    parser.add_argument("--timing", action="append", default=[], help="a standalone timing report, once a mode and corner")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    args = parser.parse_args()

    expected, buses = rtl_ports(args.rtl)
    print(f"check handoff: {len(expected)} port bits in the RTL top")
    failing = []

    def record(item, faults, summary):
        if faults:
            failing.append(item)
            for fault in faults[:10]:
                print(f"FAIL  {item}: {fault}")
            if len(faults) > 10:
                print(f"FAIL  {item}: {len(faults) - 10} more")
        else:
            print(f"pass  {item}: {summary}")

    faults, summary = lef_findings(args.lef_report, expected, read_outline(args.outline))
    record("lef", faults, summary)

    views = {}
    for mode, corner, liberty, pins in args.view:
        if mode not in MODES or corner not in CORNERS:
            raise SystemExit(f"check handoff: no such mode and corner: {mode} {corner}")
        if (mode, corner) in views:
            raise SystemExit(f"check handoff: two views of {mode} mode at {corner}")
        views[(mode, corner)] = (liberty, pins)

    # Check each view, and that a shift view is no func view
    means = {}
    for mode in MODES:
        for corner in CORNERS:
            item = f"lib_{mode}_{corner}"
            if (mode, corner) not in views:
                record(item, ["no view given"], "")
                means[(mode, corner)] = None
                continue
            liberty, pins = views[(mode, corner)]
            faults, summary, mean = liberty_findings(liberty, mode, corner, pins, expected, buses)
            func_view = views.get(("func", corner))
            if mode == "shift" and func_view and body_of(liberty) == body_of(func_view[0]):
                faults.append("the shift view is the func view")
            record(item, faults, summary)
            means[(mode, corner)] = mean

    # Check that the three views of a mode differ, slow over typical over fast
    for mode in MODES:
        faults = []
        launch = MODE_PORTS[mode][0]
        if None in (means[(mode, corner)] for corner in CORNERS):
            faults.append("a view has no clock-to-output to compare")
        elif not means[(mode, "SS")] > means[(mode, "TT")] > means[(mode, "FF")]:
            faults.append(f"mean {launch} clock-to-output is not SS > TT > FF: "
                          + ", ".join(f"{corner} {means[(mode, corner)]:.1f} ps" for corner in CORNERS))
        if (mode, "SS") in views and (mode, "TT") in views \
                and body_of(views[(mode, "TT")][0]) == body_of(views[(mode, "SS")][0]):
            faults.append("the TT view is the SS view")
        summary = "" if faults else f"mean {launch} clock-to-output " + ", ".join(
            f"{corner} {means[(mode, corner)]:.1f} ps" for corner in CORNERS)
        record(f"corners_{mode}", faults, summary)

    # Compare the standalone timing of each mode with the sign-off run
    try:
        figures = json.load(open(args.signoff))["figures"]
    except (OSError, ValueError, KeyError) as error:
        figures = {}
        print(f"check handoff: cannot read the sign-off figures from {args.signoff}: {error}")
    reports = {}
    for path in args.timing:
        report = read_timing_report(path)
        reports[(report["mode"], report["corner"])] = report
    for mode in MODES:
        faults, summary = timing_findings(mode, reports, figures)
        record(f"sdc_{mode}", faults, summary)

    if failing:
        print(f"handoff check: FAIL, failing: {' '.join(failing)}")
        return 1
    print("handoff check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
