#!/usr/bin/env python3
"""Functional patch for a metal-only change, and its mapping onto spare cells.

extract: compares the routed netlist of the base with the synthesized netlist
of the changed RTL by simulation, finds the register inputs, outputs and macro
pins whose function changed, and writes the logic that feeds them, cut at nets
that the base already has, as a small Verilog module.

assign: takes that module after synthesis onto the spare kinds, gives its
cells free spares of their kinds with the least worst distance, and writes the
connections that the layout script makes.
"""

import argparse
import gzip
import json
import math
import re
import sys

import numpy as np

WORDS = 512
RARE = 0.002


def fail(message):
    print(f"ECO FAIL: {message}")
    sys.exit(1)


# liberty functions

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 0
            start = match.end() - 1
            for position in range(start, len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                depth = 0
                for end in range(pin.end() - 1, len(body)):
                    if body[end] == "{":
                        depth += 1
                    elif body[end] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                pin_body = body[pin.end():end]
                pin_body = re.sub(r"\b(timing|internal_power)\s*\(.*", "", pin_body, flags=re.S)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = pins
    missing = wanted - set(cells)
    if missing:
        fail(f"no liberty for {sorted(missing)[:5]}")
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                fail(f"bad function {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = parse_or()
    if position != len(tokens):
        fail(f"bad function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF if tree[1] else 0), dtype=np.uint64)
    if kind == "not":
        return ~evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~({verilog_expression(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], names)} {operator} {verilog_expression(tree[2], names)})"


# netlists

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.inputs = []
        self.outputs = []
        self.instances = {}
        for statement in re.split(r";\s*(?=\S)", body):
            statement = statement.strip().rstrip(";")
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                declared = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                names = [net_name(name) for name in declared.group(5).split(",")]
                for name in names:
                    if declared.group(2):
                        high, low = int(declared.group(3)), int(declared.group(4))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if head == "input" else self.outputs).extend(bits)
                continue
            if head in ("wire", "supply0", "supply1"):
                continue
            if head == "assign":
                fail(f"assign statements are not read: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"unread statement: {statement[:80]}")
            master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    bits = re.findall(r"\\\S+\s|[^,{}\s]+", value)
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin.group(1)}[{index}]"] = net_name(bit)
                elif value:
                    pins[pin.group(1)] = net_name(value)
            # fill, decap and tap cells carry no signal
            if pins:
                self.instances[name] = (master, pins)


def register_key(name):
    return name.split("$")[0]


def is_flop(master):
    return master.startswith(("DFFHQN", "SDFH", "DFFASRHQN"))


def is_gate(master):
    return master.startswith("ICG")


class Model:
    """A netlist whose combinational logic is evaluated from random sources."""

    def __init__(self, netlist, library, macros):
        self.netlist = netlist
        self.library = library
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        self.trees = {}
        for name, (master, pins) in netlist.instances.items():
            if master in macros:
                continue
            for pin, net in pins.items():
                direction = library[master][pin][0] if pin in library[master] else ""
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
            if is_flop(master):
                self.registers[register_key(name)] = name
            if master not in self.trees:
                self.trees[master] = {pin: parse_function(function)
                                      for pin, (direction, function) in library[master].items()
                                      if direction == "output" and function and not is_flop(master)
                                      and not is_gate(master)}
        for name, (master, pins) in netlist.instances.items():
            if master in macros:
                for pin, net in pins.items():
                    if pin in macros[master]["outputs"]:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def simulate(self, stimulus, constants):
        values = {}
        depends = {}
        netlist = self.netlist
        for port in netlist.inputs:
            values[port] = constants[port] if port in constants else stimulus.source(("port", port))
            depends[port] = False
        pending = []
        for name, (master, pins) in netlist.instances.items():
            if is_flop(master):
                key = register_key(name)
                state = stimulus.source(("reg", key))
                values[pins["QN"]] = ~state
                depends[pins["QN"]] = stimulus.is_new(key)
            elif master in stimulus.macros:
                for pin, net in pins.items():
                    if pin in stimulus.macros[master]["outputs"]:
                        values[net] = stimulus.source(("macro", name, pin))
                        depends[net] = False
            elif is_gate(master):
                values[pins["GCLK"]] = np.zeros(WORDS, dtype=np.uint64)
                depends[pins["GCLK"]] = False
            else:
                pending.append(name)
        waiting = {}
        count = {}
        ready = []
        for name in pending:
            master, pins = netlist.instances[name]
            inputs = [net for pin, net in pins.items() if self.library[master].get(pin, ("",))[0] == "input"]
            missing = [net for net in set(inputs) if net not in values]
            count[name] = len(missing)
            for net in missing:
                waiting.setdefault(net, []).append(name)
            if not missing:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, pins = netlist.instances[name]
            local = {pin: values[net] for pin, net in pins.items()
                     if self.library[master].get(pin, ("",))[0] == "input"}
            dependent = any(depends.get(net, False) for pin, net in pins.items()
                            if self.library[master].get(pin, ("",))[0] == "input")
            for pin, tree in self.trees[master].items():
                if pin not in pins:
                    continue
                net = pins[pin]
                values[net] = evaluate(tree, local)
                depends[net] = dependent
                for waiter in waiting.pop(net, []):
                    count[waiter] -= 1
                    if count[waiter] == 0:
                        ready.append(waiter)
        if done != len(pending):
            stuck = [name for name in pending if count[name] > 0][:5]
            fail(f"{len(pending) - done} cells never evaluated (a loop or an undriven net), e.g. {stuck}")
        self.values = values
        self.depends = depends

    ignored = ()

    def sinks(self, macros):
        found = {}
        for name, (master, pins) in self.netlist.instances.items():
            if is_flop(master):
                found[("reg", register_key(name))] = (name, "D")
            elif is_gate(master):
                found[("gate", name)] = (name, "ENA")
            elif master in macros:
                for pin in pins:
                    if pin not in macros[master]["outputs"]:
                        found[("macro", name, pin)] = (name, pin)
        for port in self.netlist.outputs:
            if not any(port.startswith(prefix) for prefix in self.ignored):
                found[("port", port)] = (None, port)
        return found

    def sink_net(self, sink):
        name, pin = sink
        if name is None:
            return pin
        return self.netlist.instances[name][1].get(pin)


class Stimulus:
    """Random sources shared by both netlists: ports, register states, macro outputs."""

    def __init__(self, buses, new_registers, macros, seed=1):
        self.random = np.random.default_rng(seed)
        self.cache = {}
        self.buses = buses
        self.new_registers = new_registers
        self.macros = macros
        # a quarter of the words drive each input bus with small values, so
        # that address decodes and narrow compares are reached
        self.small = np.zeros(WORDS, dtype=bool)
        self.small[WORDS * 3 // 4:] = True

    def is_new(self, key):
        return key in self.new_registers

    def source(self, key):
        if key not in self.cache:
            words = self.random.integers(0, 2 ** 63, size=WORDS, dtype=np.uint64) * np.uint64(2) \
                + self.random.integers(0, 2, size=WORDS, dtype=np.uint64)
            if key[0] == "port":
                match = re.match(r"(.*)\[(\d+)\]$", key[1])
                if match and match.group(1) in self.buses:
                    bus = self.buses[match.group(1)]
                    bit = int(match.group(2)) - bus["low"]
                    words[self.small] = bus["small"][self.small, bit] if bit < 5 else np.uint64(0)
                else:
                    dense = self.random.integers(0, 2 ** 63, size=WORDS, dtype=np.uint64) * np.uint64(2) + \
                        self.random.integers(0, 2, size=WORDS, dtype=np.uint64)
                    words[self.small] = (words | dense)[self.small]
            self.cache[key] = words
        return self.cache[key]


def bus_table(ports, random):
    buses = {}
    for port in ports:
        match = re.match(r"(.*)\[(\d+)\]$", port)
        if match:
            bus = buses.setdefault(match.group(1), {"low": int(match.group(2))})
            bus["low"] = min(bus["low"], int(match.group(2)))
    for bus in buses.values():
        bus["small"] = random.integers(0, 2 ** 63, size=(WORDS, 5), dtype=np.uint64) * np.uint64(2) + \
            random.integers(0, 2, size=(WORDS, 5), dtype=np.uint64)
    return buses


def ones(values):
    return int(sum(bin(int(word)).count("1") for word in values))


def read_def_locations(path):
    locations = {}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        locations[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET.*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.S):
        pins[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return locations, pins


def macro_table(lef_paths):
    macros = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            outputs = set()
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", macro.group(2), re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs.add(pin.group(1))
            macros[macro.group(1)] = {"outputs": outputs}
    return macros


# extract

def extract(args):
    macros = macro_table(args.macro_lef)
    old = Netlist(args.old_netlist)
    new = Netlist(args.new_netlist)
    macros = {name: macros[name] for name in macros
              if any(master == name for netlist in (old, new) for master, pins in netlist.instances.values())}
    masters = {master for netlist in (old, new) for master, pins in netlist.instances.values()
               if master not in macros}
    library = read_liberty(args.liberty, masters)
    old_model = Model(old, library, macros)
    new_model = Model(new, library, macros)

    new_registers = set(new_model.registers) - set(old_model.registers)
    for key in sorted(new_registers):
        name = new_model.registers[key]
        clock = new.instances[name][1].get("CLK")
        if clock not in ("clk", "pclk"):
            fail(f"new register {name} is clocked by {clock}, not by an ungated clock")
    missing = [port for port in new.outputs + new.inputs if port not in old.outputs + old.inputs]
    if missing:
        fail(f"ports that the base lacks: {missing[:5]}")

    random = np.random.default_rng(7)
    stimulus = Stimulus(bus_table(new.inputs, random), new_registers, macros)
    zero = np.zeros(WORDS, dtype=np.uint64)
    old_model.simulate(stimulus, {port: zero for port in args.hold})
    new_model.simulate(stimulus, {port: zero for port in args.hold})

    Model.ignored = tuple(args.ignore)
    old_sinks = old_model.sinks(macros)
    new_sinks = new_model.sinks(macros)
    changed = []
    for key, sink in sorted(new_sinks.items(), key=lambda item: str(item[0])):
        new_net = new_model.sink_net(sink)
        if new_net is None:
            continue
        if key not in old_sinks:
            if key[0] == "reg" and key[1] in new_registers:
                continue
            fail(f"sink {key} is not in the base")
        old_net = old_model.sink_net(old_sinks[key])
        differs = not np.array_equal(new_model.values[new_net], old_model.values[old_net])
        if differs or new_model.depends.get(new_net, False):
            changed.append(key)

    # base nets by signature, the most balanced ones only
    total = WORDS * 64
    signatures = {}
    direct = {}
    for net, value in old_model.values.items():
        if old_model.depends.get(net):
            continue
        count = ones(value)
        if count < RARE * total or count > (1 - RARE) * total:
            continue
        signatures.setdefault(value.tobytes(), net)
        signatures.setdefault((~value).tobytes(), "!" + net)
        direct.setdefault(value.tobytes(), net)

    cuts = {}
    gates = []
    flops = []
    seen = set()

    def cut_for(net):
        if net in old_model.values and net in new_model.values and not new_model.depends.get(net) \
                and (net in new.inputs):
            return net
        driver = new_model.drivers.get(net)
        if driver:
            name, pin = driver
            master = new.instances[name][0]
            if is_flop(master) and register_key(name) in old_model.registers:
                return old.instances[old_model.registers[register_key(name)]][1]["QN"]
            if master in macros and name in old.instances:
                return old.instances[name][1][pin]
        value = new_model.values.get(net)
        if value is None or new_model.depends.get(net):
            return None
        return signatures.get(value.tobytes())

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        cut = cut_for(net)
        if cut is not None:
            cuts[net] = cut
            return
        driver = new_model.drivers.get(net)
        if driver is None:
            fail(f"net {net} of the changed logic has no driver")
        name, pin = driver
        master, pins = new.instances[name]
        if is_flop(master):
            flops.append(name)
            visit(pins["D"])
            return
        if is_gate(master) or master in macros:
            fail(f"the changed logic passes {name} ({master})")
        gates.append(name)
        for input_pin, input_net in pins.items():
            if library[master].get(input_pin, ("",))[0] == "input":
                visit(input_net)

    for key in changed:
        visit(new_model.sink_net(new_sinks[key]))
    for key in sorted(new_registers):
        name = new_model.registers[key]
        if name not in flops:
            flops.append(name)
            visit(new.instances[name][1]["D"])

    # the patch as a module of its own
    names = {}

    def port_name(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    inputs = sorted(cuts, key=port_name)
    lines = []
    outputs = []
    for key in changed:
        net = new_model.sink_net(new_sinks[key])
        outputs.append((key, net))
    body = []
    for name in gates:
        master, pins = new.instances[name]
        for pin, tree in new_model.trees[master].items():
            if pin in pins:
                local = {input_pin: port_name(input_net) for input_pin, input_net in pins.items()}
                body.append(f"  assign {port_name(pins[pin])} = {verilog_expression(tree, local)};")
    clocks = set()
    for name in flops:
        master, pins = new.instances[name]
        clocks.add(pins["CLK"])
        state = port_name(pins["QN"]) + "_state"
        body.append(f"  reg {state};")
        body.append(f"  always @(posedge {pins['CLK']}) {state} <= {port_name(pins['D'])};")
        body.append(f"  assign {port_name(pins['QN'])} = ~{state};")
    # a cut taken inverted enters the patch through its own port
    declared_inputs = []
    for net in inputs:
        if cuts[net].startswith("!"):
            declared_inputs.append(port_name(net) + "_inverted")
            body.insert(0, f"  assign {port_name(net)} = ~{port_name(net)}_inverted;")
        else:
            declared_inputs.append(port_name(net))
    declared_outputs = [f"out{index}" for index in range(len(outputs))]
    internal = sorted(set(names.values()) - set(declared_inputs))
    lines.append("module eco_patch (" + ", ".join(sorted(clocks) + declared_inputs + declared_outputs) + ");")
    for clock in sorted(clocks):
        lines.append(f"  input {clock};")
    for port in declared_inputs:
        lines.append(f"  input {port};")
    for port in declared_outputs:
        lines.append(f"  output {port};")
    for wire in internal:
        lines.append(f"  wire {wire};")
    lines.extend(body)
    for index, (key, net) in enumerate(outputs):
        lines.append(f"  assign out{index} = {port_name(net)};")
    lines.append("endmodule")
    with open(f"{args.out}/patch.v", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    rewire = []
    for index, (key, net) in enumerate(outputs):
        name, pin = old_sinks[key]
        if name is None:
            driver = old_model.drivers.get(pin)
            if driver is None or not old.instances[driver[0]][0].startswith("BUF"):
                fail(f"output {pin} is not driven by a port buffer")
            name, pin = driver[0], "A"
        rewire.append({"output": f"out{index}", "instance": name, "pin": pin, "sink": list(key)})
    # the base net of the opposite value, where one exists, lets an XOR take
    # the place of an XNOR and the reverse
    complements = {}
    for net in inputs:
        value = new_model.values.get(net)
        if value is None:
            continue
        port = port_name(net) + "_inverted" if cuts[net].startswith("!") else port_name(net)
        wanted = value.tobytes() if cuts[net].startswith("!") else (~value).tobytes()
        other = direct.get(wanted)
        if other:
            complements[port] = other
    patch = {
        "complements": complements,
        "inputs": {(port_name(net) + "_inverted" if cuts[net].startswith("!") else port_name(net)): cuts[net].lstrip("!")
                   for net in inputs},
        "rewire": rewire,
        "registers": {port_name(new.instances[name][1]["QN"]) + "_state": register_key(name) for name in flops},
    }
    with open(f"{args.out}/patch.json", "w") as handle:
        json.dump(patch, handle, indent=1)
    with open(f"{args.out}/extract.txt", "w") as handle:
        handle.write(f"changed sinks {len(changed)}\n")
        for key in changed:
            handle.write(f"  {' '.join(map(str, key))}\n")
        handle.write(f"new registers {len(new_registers)}\n")
        for key in sorted(new_registers):
            handle.write(f"  {key}\n")
        handle.write(f"patch gates {len(gates)} (as synthesized), flops {len(flops)}, cut nets {len(inputs)}\n")
        inverted = sum(1 for net in inputs if cuts[net].startswith("!"))
        handle.write(f"cut nets taken inverted {inverted}\n")
    print(open(f"{args.out}/extract.txt").read(), end="")


# assign

def matches_within(distances, limit):
    owner = {}

    def augment(row, seen):
        for column, distance in enumerate(distances[row]):
            if distance > limit or column in seen:
                continue
            seen.add(column)
            if column not in owner or augment(owner[column], seen):
                owner[column] = row
                return True
        return False

    return all(augment(row, set()) for row in range(len(distances)))


# the spare of each row of a cell-by-spare distance table, with the least worst
# distance and then the least total
def assign_spares(distances):
    rows = len(distances)
    if rows == 0:
        return []
    columns = len(distances[0])
    levels = sorted({distance for row in distances for distance in row})
    low, high = 0, len(levels) - 1
    while low < high:
        middle = (low + high) // 2
        if matches_within(distances, levels[middle]):
            high = middle
        else:
            low = middle + 1
    limit = levels[low]
    big = 1e9
    cost = [[distance if distance <= limit else big for distance in row] for row in distances]

    # least total by the Hungarian method, rows to columns
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    match = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column = 0
        least = [math.inf] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column] = True
            current = match[column]
            delta = math.inf
            chosen = 0
            for other in range(1, columns + 1):
                if used[other]:
                    continue
                reduced = cost[current - 1][other - 1] - u[current] - v[other]
                if reduced < least[other]:
                    least[other] = reduced
                    way[other] = column
                if least[other] < delta:
                    delta = least[other]
                    chosen = other
            for other in range(columns + 1):
                if used[other]:
                    u[match[other]] += delta
                    v[other] -= delta
                else:
                    least[other] -= delta
            column = chosen
            if match[column] == 0:
                break
        while column:
            previous = way[column]
            match[column] = match[previous]
            column = previous
    result = [0] * rows
    for column in range(1, columns + 1):
        if match[column]:
            result[match[column] - 1] = column - 1
    return result


def assign(args):
    macros = macro_table(args.macro_lef)
    old = Netlist(args.old_netlist)
    mapped = Netlist(args.mapped)
    with open(args.patch) as handle:
        patch = json.load(handle)
    locations, pins = read_def_locations(args.old_def)
    input_ports = set(old.inputs)

    # free spares by kind, with their clock root for flops
    drivers = {}
    for name, (master, connections) in old.instances.items():
        for pin, net in connections.items():
            if pin in ("Y", "QN", "GCLK", "H", "L"):
                drivers[net] = name

    def clock_root(net):
        for _ in range(64):
            if net in ("clk", "pclk"):
                return net
            name = drivers.get(net)
            if name is None:
                return None
            master, connections = old.instances[name]
            net = connections.get("CLK" if master.startswith("ICG") else "A")
        return None

    free = {}
    for name, (master, connections) in old.instances.items():
        if not name.startswith(args.spare_prefix) or "_tie_" in name:
            continue
        kind = master
        if master.startswith("SDFH"):
            root = clock_root(connections.get("CLK"))
            if root is None or drivers.get(connections.get("CLK")) is None and connections.get("CLK") not in ("clk", "pclk"):
                fail(f"spare flop {name} has no clock")
            kind = f"{master}@{root}"
        x, y = locations[name][1:]
        free.setdefault(kind, []).append((name, x, y))
    ties = {}
    for name, (master, connections) in old.instances.items():
        if name.startswith(args.spare_prefix) and "_tie_" in name:
            ties.setdefault("hi" if master.startswith("TIEHI") else "lo", []).append(
                (list(connections.values())[0], *locations[name][1:]))

    def position_of_net(net):
        name = drivers.get(net.lstrip("!"))
        if name and name in locations:
            return locations[name][1:]
        if net.lstrip("!") in pins:
            return pins[net.lstrip("!")]
        return None

    # XOR and XNOR spares serve each other where an input's opposite is a base net
    xor_kinds = {"XOR2x1_ASAP7_75t_L": "XNOR2x1_ASAP7_75t_L", "XNOR2x1_ASAP7_75t_L": "XOR2x1_ASAP7_75t_L"}
    complements = patch.get("complements", {})

    # mapped cells: inputs, outputs and the spare kind each needs
    cells = []
    for name, (master, connections) in mapped.instances.items():
        if master.startswith("DFFHQN"):
            kind = f"SDFHx1_ASAP7_75t_R@{connections['CLK']}"
        elif master.startswith("TIE"):
            fail(f"the mapped patch holds a tie cell {name}")
        else:
            kind = master
        flexible = master in xor_kinds and any(net in complements for pin, net in connections.items() if pin in ("A", "B"))
        cells.append({"name": name, "master": master, "kind": "XOR-class" if flexible else kind, "pins": connections})
    free["XOR-class"] = free.get("XOR2x1_ASAP7_75t_L", []) + free.get("XNOR2x1_ASAP7_75t_L", [])
    output_pins = {"Y", "QN"}
    fixed = {}
    for port, net in patch["inputs"].items():
        fixed[port] = position_of_net(net)
    for entry in patch["rewire"]:
        location = locations.get(entry["instance"])
        fixed.setdefault(entry["output"] + "@sink", [])
        if location:
            fixed[entry["output"] + "@sink"].append(location[1:])
    drivers_of = {}
    loads_of = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin in output_pins:
                drivers_of[net] = cell["name"]
            elif pin != "CLK":
                loads_of.setdefault(net, []).append(cell["name"])
    by_name = {cell["name"]: cell for cell in cells}

    # each cell goes to the centre of what it connects, cells already placed
    # included, and the cells of a kind get the spares with the least worst
    # distance, then the least total
    taken = {}
    for _ in range(4):
        targets = {}
        for cell in cells:
            points = []
            for pin, net in cell["pins"].items():
                if pin == "CLK":
                    continue
                if fixed.get(net):
                    points.append(fixed[net])
                # the sink end of a changed output counts thrice, so that the
                # last gate sits by the sink it drives
                points.extend(fixed.get(net + "@sink", []) * 3)
                neighbours = [drivers_of.get(net)] + loads_of.get(net, [])
                for other in neighbours:
                    if other and other != cell["name"] and other in taken:
                        points.append(taken[other][1:])
            if not points:
                points = [(0.0, 0.0)]
            targets[cell["name"]] = (sum(point[0] for point in points) / len(points),
                                     sum(point[1] for point in points) / len(points))
        taken = {}
        kinds = sorted({cell["kind"] for cell in cells}, key=lambda kind: kind == "XOR-class")
        for kind in kinds:
            members = [cell["name"] for cell in cells if cell["kind"] == kind]
            busy = {spare[0] for spare in taken.values()}
            spares = [spare for spare in free.get(kind, []) if spare[0] not in busy]
            if len(spares) < len(members):
                fail(f"{len(members)} cells of kind {kind} but {len(spares)} spares")
            distances = [[math.hypot(spare[1] - targets[name][0], spare[2] - targets[name][1]) for spare in spares]
                         for name in members]
            for row, index in enumerate(assign_spares(distances)):
                taken[members[row]] = spares[index]

    # a patch register with loads across a region is cloned on spare flops
    # near each group of loads, since the clones load alike from one input
    sink_nets = {}
    clones = 0
    for cell in [cell for cell in cells if cell["master"].startswith("DFFHQN")]:
        output = cell["pins"]["QN"]
        points = [(("cell", name), taken[name][1:]) for name in loads_of.get(output, [])]
        for entry in patch["rewire"]:
            if entry["output"] == output and locations.get(entry["instance"]):
                points.append((("sink", entry["instance"], entry["pin"]), locations[entry["instance"]][1:]))
        if len(points) <= args.clone_fanout:
            continue
        groups = []
        for point in sorted(points, key=lambda item: (item[1][1], item[1][0])):
            for group in groups:
                if len(group) < args.clone_fanout and all(abs(point[1][0] - other[1][0]) + abs(point[1][1] - other[1][1]) <= args.reach for other in group):
                    group.append(point)
                    break
            else:
                groups.append([point])
        home = taken[cell["name"]][1:]
        groups.sort(key=lambda group: min(abs(point[1][0] - home[0]) + abs(point[1][1] - home[1]) for point in group))
        for group in groups[1:]:
            busy = {spare[0] for spare in taken.values()}
            choices = [spare for spare in free[cell["kind"]] if spare[0] not in busy]
            if not choices:
                break
            x = sum(point[1][0] for point in group) / len(group)
            y = sum(point[1][1] for point in group) / len(group)
            spare = min(choices, key=lambda spare: math.hypot(spare[1] - x, spare[2] - y))
            clones += 1
            clone = {"name": f"{cell['name']}_clone{clones}", "master": cell["master"], "kind": cell["kind"],
                     "pins": {"CLK": cell["pins"]["CLK"], "D": cell["pins"]["D"], "QN": f"{output}_clone{clones}"}}
            cells.append(clone)
            taken[clone["name"]] = spare
            drivers_of[clone["pins"]["QN"]] = clone["name"]
            loads_of.setdefault(cell["pins"]["D"], []).append(clone["name"])
            for point in group:
                if point[0][0] == "cell":
                    load = by_name[point[0][1]]
                    for pin, net in load["pins"].items():
                        if net == output and pin not in output_pins:
                            load["pins"][pin] = clone["pins"]["QN"]
                    loads_of[output].remove(point[0][1])
                    loads_of.setdefault(clone["pins"]["QN"], []).append(point[0][1])
                else:
                    sink_nets[point[0][1:]] = clone["pins"]["QN"]
    for entry in patch["rewire"]:
        if (entry["instance"], entry["pin"]) in sink_nets:
            entry["output"] = sink_nets[(entry["instance"], entry["pin"])]

    # long or wide nets of the patch get spare buffers near each group of loads
    used_names = {spare[0] for spare in taken.values()}
    buffers = [spare for spare in free.get(args.buffer, []) if spare[0] not in used_names]
    buffered = []

    def load_points(net):
        points = [(("cell", name), taken[name][1:]) for name in loads_of.get(net, [])]
        for entry in patch["rewire"]:
            if entry["output"] == net and locations.get(entry["instance"]):
                points.append((("sink", entry["instance"], entry["pin"]), locations[entry["instance"]][1:]))
        return points

    def source_point(net):
        if net in drivers_of:
            return taken[drivers_of[net]][1:]
        return fixed.get(net)

    def nearest_buffer(x, y):
        return min(buffers, key=lambda spare: math.hypot(spare[1] - x, spare[2] - y)) if buffers else None

    for net in sorted(set(loads_of) | {entry["output"] for entry in patch["rewire"]},
                      key=lambda net: (net not in drivers_of, net)):
        source = source_point(net)
        points = load_points(net)
        if source is None or not points:
            continue
        # a base net keeps its own timing: patch loads away from its driver
        # hang on a spare buffer beside the driver, and an input port's patch
        # loads get one too, as hold padding for the new registers
        if net not in drivers_of:
            far = [point for point in points if abs(point[1][0] - source[0]) + abs(point[1][1] - source[1]) > args.reach]
            port = patch["inputs"].get(net) in input_ports
            if far or port:
                buffer = nearest_buffer(*source)
                if buffer and (port or math.hypot(buffer[1] - source[0], buffer[2] - source[1]) < args.reach):
                    buffers.remove(buffer)
                    buffered.append((net, buffer, points))
            continue
        far = [point for point in points if abs(point[1][0] - source[0]) + abs(point[1][1] - source[1]) > args.reach]
        if len(points) > args.fanout and net in drivers_of:
            far = points
        if not far:
            continue
        groups = []
        for point in sorted(far, key=lambda item: (round(item[1][1] / args.reach), item[1][0])):
            for group in groups:
                centre = group["centre"]
                if len(group["loads"]) < args.fanout and abs(point[1][0] - centre[0]) + abs(point[1][1] - centre[1]) <= args.reach:
                    group["loads"].append(point)
                    count = len(group["loads"])
                    group["centre"] = ((centre[0] * (count - 1) + point[1][0]) / count,
                                       (centre[1] * (count - 1) + point[1][1]) / count)
                    break
            else:
                groups.append({"loads": [point], "centre": point[1]})
        if len(far) == len(points) and groups:
            # the group nearest the driver stays on it
            groups.remove(min(groups, key=lambda group: abs(group["centre"][0] - source[0]) + abs(group["centre"][1] - source[1])))
        placed_groups = []
        for group in groups:
            distance = abs(group["centre"][0] - source[0]) + abs(group["centre"][1] - source[1])
            if len(group["loads"]) < 2 and distance <= args.reach:
                continue
            if net not in drivers_of and distance <= 2 * args.reach:
                continue
            if not buffers and net not in drivers_of:
                continue
            if not buffers:
                fail(f"no spare buffer left for net {net}")
            buffer = min(buffers, key=lambda spare: math.hypot(spare[1] - group["centre"][0], spare[2] - group["centre"][1]))
            buffers.remove(buffer)
            placed_groups.append((buffer, group["loads"]))
        # more group buffers than a driver should carry go under a second
        # level of buffers, one for each run of neighbours
        top = [(net, buffer, loads) for buffer, loads in placed_groups]
        if net in drivers_of and len(placed_groups) > args.fanout // 2:
            ordered = sorted(placed_groups, key=lambda entry: (round(entry[0][2] / (2 * args.reach)), entry[0][1]))
            size = max(2, math.ceil(len(ordered) / (args.fanout // 2)))
            top = []
            for start in range(0, len(ordered), size):
                run = ordered[start:start + size]
                x = sum(entry[0][1] for entry in run) / len(run)
                y = sum(entry[0][2] for entry in run) / len(run)
                if not buffers:
                    fail(f"no spare buffer left for net {net}")
                upper = min(buffers, key=lambda spare: math.hypot(spare[1] - x, spare[2] - y))
                buffers.remove(upper)
                top.append((net, upper, [(("buffer", entry[0][0]), entry[0][1:]) for entry in run]))
                for buffer, loads in run:
                    top.append((("upper", upper[0]), buffer, loads))
        buffered.extend(top)
    def base_net(net):
        if net in patch["inputs"]:
            return patch["inputs"][net]
        if net in ("clk", "pclk"):
            return None
        return f"eco_{net}"

    # a spare flop keeps its output on the scan chain net, which the patch then loads
    aliases = {}
    for cell in cells:
        if cell["master"].startswith("DFFHQN"):
            spare = taken[cell["name"]][0]
            aliases[cell["pins"]["QN"]] = old.instances[spare][1]["QN"]

    moved = {}
    branch_of = {}
    for index, (net, buffer, loads) in enumerate(buffered):
        root = net
        while isinstance(root, tuple):
            root = next(entry[0] for entry in buffered if not isinstance(entry[0], tuple) and entry[1][0] == root[1])
        branch = f"{root}_branch{index}"
        branch_of[buffer[0]] = branch
        for load in loads:
            moved[(load[0], root)] = branch
    resolved = []
    for net, buffer, loads in buffered:
        source = branch_of[net[1]] if isinstance(net, tuple) else net
        resolved.append((source, buffer, branch_of[buffer[0]]))
    buffered = resolved

    connections = []
    used = []
    for cell in cells:
        spare, x, y = taken[cell["name"]]
        spare_master = old.instances[spare][0]
        used.append((spare, spare_master, cell["name"], x, y))
        swap = None
        if cell["kind"] == "XOR-class" and spare_master != cell["master"]:
            swap = next(pin for pin, net in sorted(cell["pins"].items()) if pin in ("A", "B") and net in complements)
        for pin, net in sorted(cell["pins"].items()):
            if pin == swap:
                connections.append((spare, pin, complements[net]))
                continue
            if pin == "CLK" or (cell["master"].startswith("DFFHQN") and pin != "D"):
                continue
            if pin not in output_pins and (("cell", cell["name"]), net) in moved:
                net = moved[(("cell", cell["name"]), net)]
            target = aliases.get(net) or base_net(net)
            if target is None:
                continue
            connections.append((spare, pin, target))
    for net, buffer, branch in buffered:
        used.append((buffer[0], args.buffer, f"buffer of {net}", buffer[1], buffer[2]))
        connections.append((buffer[0], "A", aliases.get(net) or base_net(net)))
        connections.append((buffer[0], "Y", base_net(branch)))
    for entry in patch["rewire"]:
        net = moved.get((("sink", entry["instance"], entry["pin"]), entry["output"]), entry["output"])
        connections.append((entry["instance"], entry["pin"], aliases.get(net) or base_net(net)))
    with open(f"{args.out}/connections.tsv", "w") as handle:
        handle.write("instance\tpin\tnet\n")
        for row in connections:
            handle.write("\t".join(row) + "\n")
    registers = {}
    for cell in cells:
        if cell["master"].startswith("DFFHQN"):
            state = re.sub(r"\$.*", "", cell["name"].split("_clone")[0])
            registers[cell["name"]] = patch["registers"].get(state, "")
    with open(f"{args.out}/spares_used.tsv", "w") as handle:
        handle.write("spare\tmaster\tpatch_cell\tregister\tx_um\ty_um\tcluster\n")
        for spare, master, name, x, y in sorted(used):
            cluster = spare.rsplit("_", 2)[0]
            handle.write(f"{spare}\t{master}\t{name}\t{registers.get(name, '')}\t{x:.3f}\t{y:.3f}\t{cluster}\n")
    kinds = {}
    for spare, master, name, x, y in used:
        kinds[master] = kinds.get(master, 0) + 1
    print(f"spares used {len(used)}: " + ", ".join(f"{master} {count}" for master, count in sorted(kinds.items())))
    print(f"connections {len(connections)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("extract")
    step.add_argument("--old-netlist", required=True)
    step.add_argument("--new-netlist", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--macro-lef", nargs="+", required=True)
    step.add_argument("--hold", nargs="*", default=["scan_en"])
    step.add_argument("--ignore", nargs="*", default=["scan_out"])
    step.add_argument("--out", required=True)
    step = commands.add_parser("assign")
    step.add_argument("--old-netlist", required=True)
    step.add_argument("--old-def", required=True)
    step.add_argument("--mapped", required=True)
    step.add_argument("--patch", required=True)
    step.add_argument("--macro-lef", nargs="+", required=True)
    step.add_argument("--spare-prefix", default="spare_")
    step.add_argument("--buffer", default="BUFx2_ASAP7_75t_L")
    step.add_argument("--reach", type=float, default=25.0)
    step.add_argument("--fanout", type=int, default=6)
    step.add_argument("--clone-fanout", type=int, default=3)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    {"extract": extract, "assign": assign}[args.command](args)


if __name__ == "__main__":
    main()
