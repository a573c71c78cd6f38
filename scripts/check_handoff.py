#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import bisect
import fnmatch
import json
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SLACK_TOLERANCE_PS = 1.0

# Ports that each mode's view must time: launched from core_clk and captured by core_clk
MODE_PORTS = {"func": ("out_*", "in_*"), "shift": ("scan_out*", "scan_in*")}

# Arcs against sign-off timing
# The tolerance is derived in "Shama-PFB layout scripts", section "Hand-off views". A pulse width or least
# period may stand above sign-off's, never below.
ARC_ALLOWANCE_PS = 1.0
SLEW_BEND = 0.05
LIMIT_TYPES = ("min_pulse_width", "minimum_period")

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


def liberty_findings(path, mode, corner, pins_report, expected, buses, period):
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
    launch, capture = MODE_PORTS[mode]
    if period is None:
        faults.append("no clock period from the mode's constraints, since the arc reference is missing")
    clock_to_output = []
    setup_missing = []
    for name in sorted(expected):
        arcs = pins.get(name, [])
        if fnmatch.fnmatchcase(name, launch):
            delays = [rise for related, kind, rise in arcs if related == "core_clk" and kind == "rising_edge" and rise is not None]
            if not delays:
                faults.append(f"{name} has no clock-to-output arc from core_clk")
            elif period is not None and not 30 <= max(delays) <= period:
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


# Liberty groups, read whole
LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|"((?:[^"\\]|\\.)*)"|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    text = open(path).read()
    position = 0
    found = []
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise SystemExit(f"check handoff: cannot read {path} at line {line}")
            return found
        position = match.end()
        comment, string, mark, _, word = match.groups()
        if string is not None:
            found.append(("string", string))
        elif mark:
            found.append(("mark", mark))
        elif word:
            found.append(("word", word))


def liberty_groups(path):
    stream = liberty_tokens(path) + [("end", None)]
    root = Group("root", [])
    stack = [root]
    at = 0
    while stream[at][0] != "end":
        kind, value = stream[at]
        if (kind, value) == ("mark", "}") and len(stack) > 1:
            stack.pop()
            at += 1
            continue
        if kind != "word" or stream[at + 1][1] not in (":", "("):
            raise SystemExit(f"check handoff: cannot read {path} near {value!r}")
        if stream[at + 1][1] == ":":
            at += 2
            words = []
            while stream[at][1] != ";" and stream[at][0] != "end":
                words.append(stream[at][1])
                at += 1
            stack[-1].attributes[value] = " ".join(words)
            at += 1
            continue
        at += 2
        args = []
        while stream[at][1] != ")" and stream[at][0] != "end":
            if stream[at][1] != ",":
                args.append(stream[at][1])
            at += 1
        at += 1
        if stream[at][1] == "{":
            group = Group(value, args)
            stack[-1].groups.append(group)
            stack.append(group)
            at += 1
        else:
            stack[-1].complex.setdefault(value, []).append(args)
            if stream[at][1] == ";":
                at += 1
    if len(stack) != 1:
        raise SystemExit(f"check handoff: unbalanced braces in {path}")
    return root


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]


# Lookup tables, read as OpenSTA reads them
class Table:
    def __init__(self, variables, axes, values):
        self.variables = variables
        self.axes = axes
        self.values = values

    def at(self, point):
        """Value at point, a value per variable, and the bound of the interpolation's error there."""
        if not self.axes:
            return self.values[0][0], 0.0
        if len(self.axes) == 1:
            values = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return line_at(self.axes[0], values, point[0])
        first, second = self.axes
        k = segment(first, point[0])
        rows = [line_at(second, row, point[1]) for row in self.values]
        value, across = line_at(first, [row_value for row_value, _ in rows], point[0])
        return value, across + max(rows[k][1], rows[k + 1][1])


def segment(axis, x):
    return max(0, min(len(axis) - 2, bisect.bisect_right(axis, x) - 1))


def line_at(axis, values, x):
    """Linear interpolation and its error bound from the second divided differences next to the segment."""
    if len(axis) == 1:
        return values[0], 0.0
    k = segment(axis, x)
    x0, x1 = axis[k], axis[k + 1]
    value = values[k] + (x - x0) * (values[k + 1] - values[k]) / (x1 - x0)
    curvature = 0.0
    for j in (k - 1, k):
        if 0 <= j and j + 2 < len(axis):
            left = (values[j + 1] - values[j]) / (axis[j + 1] - axis[j])
            right = (values[j + 2] - values[j + 1]) / (axis[j + 2] - axis[j + 1])
            curvature = max(curvature, abs(right - left) / (axis[j + 2] - axis[j]))
    inside = max(0.0, (x - x0) * (x1 - x))
    return value, curvature * inside


# Arcs of a view, by the Liberty variables of their tables
CLOCK_SLEW = ("input_net_transition", "related_pin_transition")
EARLY_TYPES = ("hold_rising", "hold_falling", "removal_rising", "removal_falling", "min_clock_tree_path")


def view_tables(path):
    """Return the view's tables by (pin, timing_type, table, side) and each pin's own capacitance."""
    libraries = liberty_groups(path).find("library")
    if len(libraries) != 1:
        raise SystemExit(f"check handoff: {len(libraries)} library groups in {path}")
    library = libraries[0]
    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.attributes[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in template.attributes]
        axes = [numbers(template.complex[f"index_{n}"][0][0]) for n in range(1, len(variables) + 1)]
        templates[template.args[0]] = (variables, axes)
    cells = library.find("cell")
    if len(cells) != 1:
        raise SystemExit(f"check handoff: {len(cells)} cells in {path}")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    tables = {}
    capacitance = {}
    doubles = []
    for pin in pins:
        name = pin.args[0]
        capacitance[name] = float(pin.attributes.get("capacitance", "0"))
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            early = "sdf_cond" in timing.attributes or kind in EARLY_TYPES
            # The clock tree path to falling-edge registers, through an inversion, is a set of tables of its own
            if kind.endswith("_clock_tree_path") and timing.attributes.get("timing_sense") == "negative_unate":
                kind += "_inverted"
            for table in timing.groups:
                if table.args[0] == "scalar":
                    variables, axes = [], []
                elif table.args[0] in templates:
                    variables, axes = templates[table.args[0]]
                    axes = [numbers(table.complex[f"index_{n}"][0][0]) if f"index_{n}" in table.complex else axis
                            for n, axis in enumerate(axes, 1)]
                else:
                    raise SystemExit(f"check handoff: {name} has a table of the unknown template {table.args[0]}")
                values = [numbers(row) for row in table.complex["values"][0]]
                key = (name, kind, table.kind, "early" if early else "late")
                if key in tables:
                    doubles.append(" ".join(key))
                tables[key] = Table(variables, axes, values)
    return tables, capacitance, doubles


def read_arc_reference(path):
    reference = {"arcs": [], "through": [], "clocks": [], "worst": {}}
    count = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key in ("mode", "corner") and len(words) == 2:
            reference[key] = words[1]
        elif key == "worst" and len(words) == 6:
            reference["worst"][words[1]] = (float(words[3]), float(words[5]))
        elif key == "derate" and len(words) == 5:
            reference["derate"] = {"early": float(words[2]), "late": float(words[4])}
        elif key == "clock" and len(words) == 6:
            reference["clocks"].append((words[1], words[2], float(words[3]), float(words[4])))
        elif key == "slew" and len(words) == 5:
            continue
        elif key == "arc" and len(words) >= 6:
            point = dict(word.split("=", 1) for word in words[6:])
            reference["arcs"].append((tuple(words[1:5]), float(words[5]), point))
        elif key == "through" and len(words) == 3:
            reference["through"].append((words[1], words[2]))
        elif key == "end" and len(words) == 2:
            count = int(words[1])
        else:
            raise SystemExit(f"check handoff: unparsed line in {path}: {line.strip()}")
    for key in ("mode", "corner", "derate"):
        if key not in reference:
            raise SystemExit(f"check handoff: no {key} in {path}")
    if count is None or count != len(reference["arcs"]):
        raise SystemExit(f"check handoff: {path} ends before its last arc")
    return reference


def master_period(reference):
    periods = [period for _, kind, period, _ in reference["clocks"] if kind == "master"]
    return periods[0] if len(periods) == 1 else None


def arc_point(table, point, capacitance):
    """The table's variables at the reference's operating point."""
    values = []
    for variable in table.variables:
        if variable in CLOCK_SLEW:
            values.append(float(point["clock_slew"]))
        elif variable == "constrained_pin_transition":
            values.append(float(point["data_slew"]))
        elif variable == "total_output_net_capacitance":
            values.append(float(point["load"]) + capacitance)
        else:
            return None
    return values


def arc_findings(view, reference, figures, mode, corner):
    """Compare every table of a view with the sign-off timing of its own arc."""
    faults = []
    if (reference["mode"], reference["corner"]) != (mode, corner):
        return [f"the arc reference is of {reference['mode']} mode at {reference['corner']}"], ""
    tables, capacitance, doubles = view_tables(view)
    faults += [f"two tables {key}" for key in doubles]

    # The reference session must time as sign-off does
    for kind, index in (("setup", 0), ("hold", 1)):
        theirs, name = signoff_slack(figures, kind, mode, corner)
        ours = reference["worst"].get("slews", (None, None))[index]
        if theirs is None or ours is None:
            faults.append(f"no worst {kind} slack of the reference session or of the sign-off run ({name})")
        elif abs(ours - theirs) > SLACK_TOLERANCE_PS:
            faults.append(f"the reference session's worst {kind} slack is {ours:.3f} ps, sign-off's {theirs:.3f} ps")

    # Compare each arc at its port's slew and load
    derate = reference["derate"]
    compared = []
    limits = []
    seen = set()
    for key, ours, point in reference["arcs"]:
        pin, kind, table_name, side = key
        seen.add(key)
        table = tables.get(key)
        if table is None:
            faults.append(f"{pin} {kind} {table_name} {side}: missing from the view (sign-off {ours:.2f} ps)")
            continue
        at = arc_point(table, point, capacitance.get(pin, 0.0))
        if at is None:
            faults.append(f"{pin} {kind} {table_name}: table variables {table.variables} not understood")
            continue
        value, bound = table.at(at)
        scale = derate[side] if table_name.startswith("cell_") else 1.0
        value *= scale
        tolerance = ARC_ALLOWANCE_PS + scale * bound
        if table_name.endswith("_transition"):
            tolerance += SLEW_BEND * ours
        gap = value - ours
        entry = (gap, tolerance, pin, kind, table_name, side, value, ours)
        if kind in LIMIT_TYPES:
            limits.append(entry)
            if gap < -tolerance:
                faults.append(f"{pin} {kind} {table_name}: {value:.2f} ps, below sign-off's {ours:.2f} ps "
                              f"by {-gap:.2f} ps (tolerance {tolerance:.2f})")
        else:
            compared.append(entry)
    off = sorted((entry for entry in compared if abs(entry[0]) > entry[1]), key=lambda entry: entry[1] - abs(entry[0]))
    for gap, tolerance, pin, kind, table_name, side, value, ours in off:
        faults.append(f"{pin} {kind} {table_name} {side}: {value:.2f} ps, sign-off {ours:.2f} ps, {gap:+.2f} ps apart "
                      f"(tolerance {tolerance:.2f})")
    unmatched = sorted(key for key in tables if key not in seen)
    faults += [f"{' '.join(key)}: no arc of the layout's timing" for key in unmatched]
    for start, end in reference["through"]:
        if not any(key[0] == end and key[1] == "combinational" for key in tables):
            faults.append(f"{start} reaches {end} through logic, and the view has no arc for it")
    if not compared:
        faults.append("no arc compared")
        return faults, ""

    worst = max(compared, key=lambda entry: abs(entry[0]))
    summary = f"{len(compared) + len(limits)} tables against sign-off timing, {len(off)} off, " \
        f"worst {worst[0]:+.2f} ps at {worst[2]} {worst[3]} {worst[4]} {worst[5]} (tolerance {worst[1]:.2f})"
    for gap, tolerance, pin, kind, table_name, side, value, ours in limits:
        summary += f", {kind} {table_name.split('_')[0]} {value:.1f} ps (sign-off {ours:.1f})"
    return faults, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lef-report", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--view", nargs=4, action="append", default=[], metavar=("MODE", "CORNER", "LIBERTY", "PINS"),
                        help="a Liberty view and its read-back report, once a mode and corner")
    parser.add_argument("--timing", action="append", default=[], help="a standalone timing report, once a mode and corner")
    parser.add_argument("--arcs", action="append", default=[], help="an arc reference, once a mode and corner")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    args = parser.parse_args()

    expected, buses = rtl_ports(args.rtl)
    print(f"check handoff: {len(expected)} port bits in the RTL top")
    failing = []

    def record(item, faults, summary):
        if faults:
            failing.append(item)
            for fault in faults[:20]:
                print(f"FAIL  {item}: {fault}")
            if len(faults) > 20:
                print(f"FAIL  {item}: {len(faults) - 20} more")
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

    references = {}
    for path in args.arcs:
        reference = read_arc_reference(path)
        key = (reference["mode"], reference["corner"])
        if key in references:
            raise SystemExit(f"check handoff: two arc references of {key[0]} mode at {key[1]}")
        references[key] = reference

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
            reference = references.get((mode, corner))
            period = master_period(reference) if reference else None
            faults, summary, mean = liberty_findings(liberty, mode, corner, pins, expected, buses, period)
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

    try:
        figures = json.load(open(args.signoff))["figures"]
    except (OSError, ValueError, KeyError) as error:
        figures = {}
        print(f"check handoff: cannot read the sign-off figures from {args.signoff}: {error}")

    # Compare every arc of each view with the sign-off timing of the routed layout
    for mode in MODES:
        for corner in CORNERS:
            item = f"arcs_{mode}_{corner}"
            if (mode, corner) not in views:
                record(item, ["no view given"], "")
            elif (mode, corner) not in references:
                record(item, ["no arc reference given"], "")
            else:
                faults, summary = arc_findings(views[(mode, corner)][0], references[(mode, corner)], figures, mode,
                                                  corner)
                if faults and summary:
                    print(f"check handoff: {item}: {summary}")
                record(item, faults, summary)

    # Compare the standalone timing of each mode with the sign-off run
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
