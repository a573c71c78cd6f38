#!/usr/bin/env python3
# Functional ECO cones of two synthesized netlists

import argparse
import gzip
from fnmatch import fnmatchcase
import hashlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|:|[(){},;.=]|\S")


def say(text):
    print(f"eco cone: {text}", flush=True)


def fail(text):
    print(f"eco cone: FAIL, {text}", flush=True)
    sys.exit(1)


# Read each cell's output pins and their functions from Liberty
def liberty_outputs(paths):
    outputs = {}
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = match.group(1)
            end = text.find("\n  cell", match.end())
            if end < 0:
                end = len(text)
            body = text[match.end():end]
            pins = set()
            starts = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body))
            for index, pin in enumerate(starts):
                stop = starts[index + 1].start() if index + 1 < len(starts) else len(body)
                pin_body = body[pin.end():stop]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction and direction.group(1) == "output":
                    pins.add(pin.group(1))
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    if function:
                        functions[(name, pin.group(1))] = function.group(1)
            outputs[name] = pins
    return outputs, functions


# Turn a Liberty function into a bitwise expression over a word per pin
def compile_function(text):
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"pins['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "mask", expression)
    return eval(f"lambda pins, mask: ({expression}) & mask")


class Netlist:
    def __init__(self, path, top, outputs):
        self.path = path
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.modules = {}
        self.split_modules()
        if top not in self.modules:
            fail(f"{path} has no module {top}")
        self.top = top
        self.outputs = outputs
        self.widths = {}
        self.inputs = set()
        self.output_ports = []
        self.instances = {}
        self.parse_top()

    def split_modules(self):
        position = 0
        while position < len(self.tokens):
            if self.tokens[position] == "module":
                name = self.tokens[position + 1]
                end = self.tokens.index("endmodule", position)
                self.modules[name] = (position, end)
                position = end
            position += 1

    def module_ports(self, name):
        start, end = self.modules[name]
        ports = {}
        tokens = self.tokens[start:end]
        index = 0
        while index < len(tokens):
            if tokens[index] in ("input", "output") and tokens[index - 1] == ";":
                direction = tokens[index]
                index += 1
                width = 1
                if tokens[index] == "[":
                    width = int(tokens[index + 1]) - int(tokens[index + 3]) + 1
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        ports[tokens[index]] = (direction, width)
                    index += 1
            index += 1
        return ports

    # Expand a connection into single bits, most significant first
    def bits(self, tokens):
        if tokens and tokens[0] == "{":
            result = []
            part = []
            for token in tokens[1:-1]:
                if token == ",":
                    result += self.bits(part)
                    part = []
                else:
                    part.append(token)
            return result + self.bits(part)
        if len(tokens) == 1:
            token = tokens[0]
            if "'" in token:
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
            width = self.widths.get(token)
            if width and width[0] != width[1]:
                high, low = width
                step = -1 if high > low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            return [token]
        if len(tokens) == 4 and tokens[1] == "[":
            return [f"{tokens[0]}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[1] == "[":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high > low else 1
            return [f"{tokens[0]}[{bit}]" for bit in range(high, low + step, step)]
        fail(f"{self.path}: connection {' '.join(tokens)} not understood")

    def parse_top(self):
        start, end = self.modules[self.top]
        tokens = self.tokens[start:end]
        box_ports = {name: self.module_ports(name) for name in self.modules if name != self.top}
        index = tokens.index(";") + 1
        aliases = []
        while index < len(tokens):
            token = tokens[index]
            if token in ("input", "output", "wire"):
                kind = token
                index += 1
                width = None
                if tokens[index] == "[":
                    width = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        name = tokens[index]
                        self.widths[name] = width or (0, 0)
                        if kind != "wire":
                            bits = [name] if width is None else self.bits([name])
                            if kind == "input":
                                self.inputs.update(bits)
                            else:
                                self.output_ports += bits
                    index += 1
                index += 1
                continue
            if token == "assign":
                semicolon = tokens.index(";", index)
                equal = tokens.index("=", index)
                aliases.append((self.bits(tokens[index + 1:equal]), self.bits(tokens[equal + 1:semicolon])))
                index = semicolon + 1
                continue
            # A cell or a box: MASTER NAME ( .PIN(expr), ... );
            master, name = token, tokens[index + 1]
            if tokens[index + 2] != "(":
                fail(f"{self.path}: unexpected '{' '.join(tokens[index:index + 4])}'")
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    fail(f"{self.path}: {name} connects by position")
                pin = tokens[index + 1]
                depth = 0
                cursor = index + 2
                expression = []
                while True:
                    if tokens[cursor] == "(":
                        depth += 1
                        if depth == 1:
                            cursor += 1
                            continue
                    elif tokens[cursor] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(tokens[cursor])
                    cursor += 1
                pins[pin] = self.bits(expression) if expression else []
                index = cursor + 1
            index += 2
            if master in box_ports:
                outputs = {pin for pin, (direction, _) in box_ports[master].items() if direction == "output"}
            elif master in self.outputs:
                outputs = self.outputs[master]
            else:
                fail(f"{self.path}: no Liberty cell or module {master} for {name}")
            self.instances[name] = (master, pins, outputs)
        self.resolve(aliases)

    def resolve(self, aliases):
        self.alias = {}
        for left, right in aliases:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.driver = {}
        self.loads = {}
        for port in self.inputs:
            self.driver[port] = ("port", port, None)
        for name, (master, pins, outputs) in self.instances.items():
            for pin, bits in pins.items():
                for position, net in enumerate(bits):
                    net = self.find(net)
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    if pin in outputs:
                        self.driver[net] = (name, key, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, key))

    def find(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                fail(f"{self.path}: assignment loop at {net}")
        return net

    def leaf(self, name):
        master, pins, outputs = self.instances[name]
        return not is_gate(master, pins, outputs)


# Register names carry a suffix for the kind of flop inferred, which may differ between runs
def base_name(name):
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9_]*$", "", name)


def is_gate(master, pins, outputs):
    if not master.endswith(("_R", "_L", "_SL")):
        return False
    if re.match(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)", master):
        return False
    return len(outputs) >= 1 and all(len(bits) == 1 for bits in pins.values())


class NetWalk:
    """A value for every net, from the values of its gate's inputs; registers, ports and boxes are leaves."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, text):
        raise NotImplementedError

    def gate(self, master, pin, inputs):
        raise NotImplementedError

    def usable(self, master, pin):
        return True

    def of(self, net):
        netlist = self.netlist
        net = netlist.find(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if current.startswith("const"):
                text = current
            elif driver is None:
                text = f"undriven:{current}"
            elif driver[0] == "port":
                text = f"port:{driver[1]}"
            elif netlist.leaf(driver[0]) or not self.usable(netlist.instances[driver[0]][0], driver[1]):
                text = f"leaf:{base_name(driver[0])}/{driver[1]}"
            else:
                text = None
            if text is not None:
                self.memo[current] = self.leaf(text)
                stack.pop()
                continue
            name, key, _ = driver
            master, pins, outputs = netlist.instances[name]
            inputs = {pin: netlist.find(bits[0]) for pin, bits in sorted(pins.items()) if pin not in outputs}
            missing = [source for source in inputs.values() if source not in self.memo]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    fail(f"{netlist.path}: combinational loop near {name}")
                continue
            self.memo[current] = self.gate(master, key, {pin: self.memo[source] for pin, source in inputs.items()})
            stack.pop()
        return self.memo[net]


class Signatures(NetWalk):
    """A leaf's name, or a hash of the gate with the signatures of its inputs."""

    def leaf(self, text):
        return text

    def gate(self, master, pin, inputs):
        text = master + "/" + pin + "(" + ",".join(f"{name}={value}" for name, value in inputs.items()) + ")"
        return "gate:" + hashlib.sha1(text.encode()).hexdigest()[:20]


class Values(NetWalk):
    """Words of random simulation: a leaf gets the same word in both netlists."""

    def __init__(self, netlist, functions, width):
        super().__init__(netlist)
        self.functions = functions
        self.compiled = {}
        self.mask = (1 << width) - 1
        self.width = width

    # Patterns come in 64-bit words, most of them even, some with each bit mostly 0 or mostly 1 (the AND or
    # OR of several even words), so that wide decodes such as an address compare also see their rare value
    BIASES = (1, 1, 1, 1, -3, 3, -5, 5, -7, 7, -10, 10, 1, 1, -2, 2)

    def random_word(self, text, index):
        digest = hashlib.sha256(f"{text}/{index}".encode()).digest()
        return int.from_bytes(digest[:8], "big")

    def leaf(self, text):
        if text.startswith("const"):
            return self.mask if text == "const1" else 0
        value = 0
        for chunk in range(self.width // 64):
            bias = self.BIASES[chunk % len(self.BIASES)]
            word = self.random_word(text, chunk * 16)
            for extra in range(1, abs(bias)):
                other = self.random_word(text, chunk * 16 + extra)
                word = word & other if bias < 0 else word | other
            value |= word << (64 * chunk)
        return value

    def usable(self, master, pin):
        return (master, pin) in self.functions

    def gate(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.functions[key])
        return self.compiled[key](inputs, self.mask)


class FedBy(NetWalk):
    """Whether a net's cone reaches any of the given registers."""

    def __init__(self, netlist, registers):
        super().__init__(netlist)
        self.registers = registers

    def leaf(self, text):
        return text.startswith("leaf:") and text[5:].rsplit("/", 1)[0].lstrip("\\") in self.registers

    def gate(self, master, pin, inputs):
        return any(inputs.values())


def endpoints(netlist):
    points = {}
    for name, (master, pins, outputs) in netlist.instances.items():
        if not netlist.leaf(name):
            continue
        for pin, bits in pins.items():
            if pin in outputs:
                continue
            for position, net in enumerate(bits):
                key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                points[(base_name(name), key)] = (name, net)
    for port in netlist.output_ports:
        points[("port", port)] = ("port", port)
    return points


# Give the registers of the new netlist the names that the old one gave them
def rename(arguments):
    pattern = re.compile(r"\\(\S+?)(\$_[A-Z0-9]+_[A-Z0-9_]*) ")
    with open(arguments.before) as handle:
        old_names = {match.group(1): match.group(0) for match in pattern.finditer(handle.read())}
    with open(arguments.after) as handle:
        text = handle.read()
    renamed = 0
    missing = []

    def replace(match):
        nonlocal renamed
        if match.group(1) not in old_names:
            missing.append(match.group(1))
            return match.group(0)
        if old_names[match.group(1)] != match.group(0):
            renamed += 1
        return old_names[match.group(1)]

    text = pattern.sub(replace, text)
    if missing:
        fail(f"{len(set(missing))} registers of {arguments.after} are not in {arguments.before}, first {sorted(set(missing))[:5]}")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    say(f"{renamed} register names of {arguments.after} set to those of {arguments.before}, written to {arguments.output}")


def cone(arguments):
    say("reading Liberty pin directions")
    outputs, functions = liberty_outputs(arguments.liberty)
    say(f"reading {arguments.before}")
    before = Netlist(arguments.before, arguments.top, outputs)
    say(f"reading {arguments.after}")
    after = Netlist(arguments.after, arguments.top, outputs)
    before_signatures = Signatures(before)
    after_signatures = Signatures(after)

    # Compare the endpoints by name
    before_points = endpoints(before)
    after_points = endpoints(after)
    if set(before_points) != set(after_points):
        only_before = sorted(set(before_points) - set(after_points))[:10]
        only_after = sorted(set(after_points) - set(before_points))[:10]
        fail(f"the two netlists have different registers or pins: before only {only_before}, after only {only_after}")
    # Take the pins of the changed registers whose cones differ
    with open(arguments.changed) as handle:
        registers = {base_name(line.strip().lstrip("\\")) for line in handle if line.strip() and not line.startswith("#")}
    if not registers:
        fail(f"{arguments.changed} names no register")
    changed = []
    for point in sorted(after_points):
        if point[0] == "port" or base_name(point[0].lstrip("\\")) not in registers:
            continue
        if before_signatures.of(before_points[point][1]) != after_signatures.of(after_points[point][1]):
            changed.append(point)
    found = {base_name(name.lstrip("\\")) for name, _ in changed}
    if found != registers:
        fail(f"no differing input pin on {sorted(registers - found)[:10]}")
    say(f"{len(registers)} changed registers and clock gates, {len(changed)} pins")
    for name, key in changed:
        say(f"changed pin {name}/{key}")

    # Index the old netlist's nets that the layout still carries, by signature and by simulated word
    # Repair removed some of the synthesized gates, and gave others the other polarity (an inverter put ahead
    # of a gate and its loads turned round), so a gate's net is lent only where the layout's net on the same
    # pin simulates to the same word.
    say(f"reading {arguments.layout_netlist}")
    layout = Netlist(arguments.layout_netlist, arguments.top, outputs)
    words = arguments.words * 64
    before_values = Values(before, functions, words)
    after_values = Values(after, functions, words)
    layout_values = Values(layout, functions, words)
    missing = [name for name in before.instances if before.leaf(name) and name not in layout.instances
               and not before.instances[name][0].startswith("pfb_branch")]
    if missing:
        fail(f"{len(missing)} registers or macros of {arguments.before} are not in {arguments.layout_netlist}, first {missing[:5]}")
    known = {}
    by_value = {}
    turned = 0
    for net, (name, key, _) in before.driver.items():
        if name != "port":
            if name not in layout.instances or key not in layout.instances[name][1]:
                continue
            word = before_values.of(net)
            if layout_values.of(layout.instances[name][1][key][0]) != word:
                turned += 1
                continue
        known.setdefault(before_signatures.of(net), net)
        word = before_values.of(net)
        if word not in (0, before_values.mask):
            by_value.setdefault(word, net)
    say(f"{turned} gates of the old netlist carry another function in the layout and lend no net")
    matches = {"structure": 0, "simulation": 0}

    # Walk each changed cone back to nets that the old netlist already has
    new_cells = {}
    new_nets = {}
    references = {}
    order = []

    # A cone copied whole reuses no gate that its own registers feed, so that the repair may size every
    # gate between those registers
    whole_registers = {base_name(name.lstrip("\\")) for name, _ in changed
                       if any(fnmatchcase(base_name(name.lstrip("\\")), pattern) for pattern in arguments.copy_whole)}
    fed_by_whole = FedBy(after, whole_registers).of

    # A register whose patch an earlier round could not prove reuses only nets with the same gates below
    with open(arguments.unproven) if arguments.unproven else open("/dev/null") as handle:
        unproven = {base_name(line.strip().lstrip("\\")) for line in handle if line.strip() and not line.startswith("#")}
    synth_names = {}

    def reference(net, mode):
        whole, proven_only = mode
        net = after.find(net)
        if (net, mode) in references:
            return references[(net, mode)]
        signature = after_signatures.of(net)
        if signature.startswith("const"):
            references[(net, mode)] = ("const", signature[-1])
            synth_names[(net, mode)] = f"1'b{signature[-1]}"
            return references[(net, mode)]
        old = None
        reusable = not whole or not signature.startswith("gate:") or not fed_by_whole(net)
        if signature in known and reusable:
            old = known[signature]
            matches["structure"] += 1
        elif reusable and not proven_only and after_values.of(net) in by_value:
            old = by_value[after_values.of(net)]
            matches["simulation"] += 1
        if old is not None:
            name, key, _ = before.driver[old]
            references[(net, mode)] = ("port", key) if name == "port" else ("pin", name, key)
            synth_names[(net, mode)] = old
            return references[(net, mode)]
        name, key, _ = after.driver[net]
        if name == "port" or after.leaf(name):
            fail(f"leaf {name}/{key} of the new netlist has no match in the old one")
        new_net = f"{arguments.prefix}net_{len(new_nets)}"
        new_nets[(net, mode)] = new_net
        references[(net, mode)] = ("net", new_net)
        synth_names[(net, mode)] = new_net
        master, pins, outputs = after.instances[name]
        cell = f"{arguments.prefix}cell_{len(new_cells)}"
        new_cells[(name, mode)] = cell
        connections = []
        for pin, bits in sorted(pins.items()):
            if pin in outputs:
                if after.find(bits[0]) != net:
                    fail(f"{name} has more than one output in use")
                connections.append((pin, ("net", new_net), new_net))
            else:
                item = reference(bits[0], mode)
                connections.append((pin, item, synth_names[(after.find(bits[0]), mode)]))
        order.append((cell, master, name, connections))
        return references[(net, mode)]

    sys.setrecursionlimit(100000)
    targets = []
    for point in changed:
        register = base_name(point[0].lstrip("\\"))
        mode = (any(fnmatchcase(register, pattern) for pattern in arguments.copy_whole), register in unproven)
        item = reference(after_points[point][1], mode)
        targets.append(((before_points[point][0], point[1]), item, synth_names[(after.find(after_points[point][1]), mode)]))

    # Count the old cone: gates whose every load lies in a changed cone
    changed_set = {(before_points[point][0], point[1]) for point in changed}
    dead = set()
    frontier = [before.find(before_points[point][1]) for point in changed]
    while frontier:
        net = frontier.pop()
        driver = before.driver.get(net)
        if driver is None or driver[0] == "port" or before.leaf(driver[0]) or driver[0] in dead:
            continue
        loads = before.loads.get(net, [])
        alive = [load for load in loads if load not in changed_set and load[0] not in dead]
        if net in before.output_ports or alive:
            continue
        dead.add(driver[0])
        master, pins, outputs = before.instances[driver[0]]
        frontier += [before.find(bits[0]) for pin, bits in pins.items() if pin not in outputs]

    # Nets that feed the old cone from outside it lose a pin
    dead_inputs = set()
    for name in dead:
        master, pins, outputs = before.instances[name]
        for pin, bits in pins.items():
            source = before.find(bits[0])
            driver = before.driver.get(source)
            if pin not in outputs and not source.startswith("const") and (driver is None or driver[0] not in dead):
                dead_inputs.add(source)

    # Write the edits for the layout
    def tcl_word(text):
        return "{" + text.lstrip("\\") + "}"

    def tcl_reference(item):
        return "{" + " ".join(tcl_word(part) for part in item) + "}"

    with open(arguments.patch, "w") as handle:
        handle.write("# Functional ECO edits, written by scripts/eco_cone.py\n")
        handle.write(f"# before {arguments.before}\n# after {arguments.after}\n")
        for net in new_nets.values():
            handle.write(f"eco_net {net}\n")
        for cell, master, source, connections in order:
            pins = " ".join(f"{pin} {tcl_reference(item)}" for pin, item, _ in connections)
            handle.write(f"eco_cell {cell} {master} {{{pins}}}\n")
        for (name, key), item, _ in targets:
            target = tcl_reference(("port", key) if name == "port" else ("pin", name, key))
            handle.write(f"eco_endpoint {target} {tcl_reference(item)}\n")
    # Write the old netlist with the same edits, for the proof against the new one
    with open(arguments.before) as handle:
        text = handle.read()
    for (name, key), item, synth_name in targets:
        start = text.find(name + " ")
        end = text.find(");", start)
        if start < 0 or end < 0:
            fail(f"no instance {name} in {arguments.before}")
        block, count = re.subn(r"\." + re.escape(key) + r"\(\s*[^()]*?\s*\)", f".{key}({synth_name} )", text[start:end], count=1)
        if count != 1:
            fail(f"no pin {key} on {name} in {arguments.before}")
        text = text[:start] + block + text[end:]
    # Declare the new nets ahead of their first use, and add the new cells at the end of the module
    top = text.find(f"module {arguments.top}(")
    first_wire = text.find("\n  wire ", top) + 1
    if first_wire <= 0:
        fail(f"no net declaration in module {arguments.top} of {arguments.before}")
    text = text[:first_wire] + "".join(f"  wire {net};\n" for net in new_nets.values()) + text[first_wire:]
    end = text.find("endmodule", top)
    lines = []
    for cell, master, source, connections in order:
        pins = ", ".join(f".{pin}({synth_name} )" for pin, _, synth_name in connections)
        lines.append(f"  {master} {cell} ({pins});")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    with open(arguments.synth_out, "w") as handle:
        handle.write(text)

    with open(arguments.report, "w") as handle:
        handle.write(f"changed endpoints {len(changed)}\n")
        for name, key in changed:
            handle.write(f"endpoint {name}/{key}\n")
        handle.write(f"new cells {len(order)}\n")
        for cell, master, source, _ in order:
            handle.write(f"cell {cell} {master} (synthesized as {source})\n")
        handle.write(f"new nets {len(new_nets)}\n")
        reused = sorted({item for item in references.values() if item[0] in ("pin", "port")})
        handle.write(f"registers without reuse by simulation {len(unproven)}\n")
        handle.write(f"reused nets {len(reused)}\n")
        for item in reused:
            handle.write("reuse " + " ".join(item) + "\n")
        handle.write(f"old cone gates {len(dead)}\n")
        handle.write(f"old cone inputs {len(dead_inputs)}\n")
        for name in sorted(dead):
            handle.write(f"old {name} {before.instances[name][0]}\n")
    say(f"old nets reused where the new netlist has the same gates ({matches['structure']}) "
        f"or the same function over {arguments.words * 64} random patterns ({matches['simulation']})")
    say(f"{len(order)} new cells, {len(new_nets)} new nets, {len(reused)} old nets reused, "
        f"{len(dead)} gates of the old netlist feed only the changed endpoints")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("rename", help="give the new netlist's registers the old names")
    step.add_argument("--before", required=True, help="netlist that the layout was built from")
    step.add_argument("--after", required=True, help="netlist of the changed RTL")
    step.add_argument("--output", required=True)
    step = commands.add_parser("cone", help="write the edits that turn the old netlist's changed cones into the new ones")
    step.add_argument("--before", required=True, help="netlist that the layout was built from")
    step.add_argument("--after", required=True, help="netlist of the changed RTL, its registers renamed")
    step.add_argument("--changed", required=True, help="registers and clock gates whose next state or enable changed")
    step.add_argument("--layout-netlist", required=True, help="netlist written from the layout")
    step.add_argument("--top", default="shama_pfb")
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    step.add_argument("--copy-whole", nargs="*", default=[], help="registers whose cones reuse no gate of the old netlist")
    step.add_argument("--words", type=int, default=128, help="random patterns, in 64-bit words")
    step.add_argument("--unproven", help="registers whose cones reuse only nets with the same gates")
    step.add_argument("--patch", required=True, help="Tcl file of the edits")
    step.add_argument("--synth-out", required=True, help="the old netlist with the edits, for their proof")
    step.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.command == "rename":
        rename(arguments)
    else:
        cone(arguments)


if __name__ == "__main__":
    main()
