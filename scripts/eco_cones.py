#!/usr/bin/env python3
"""Functional patch for an all-layer change, as cells of the changed netlist.

Compares the routed netlist of the base with the synthesized netlist of the
changed RTL by simulation, as scripts/eco_patch.py does, and writes the cells
of the changed netlist that feed every new register and changed output, cut
at nets that the base already has. Lanes that change only their source
signals keep their cells: their pins move from the old sources' nets to the
new sources' nets of the same function and polarity. Base cells left without
loads are listed for removal.
"""

import argparse
import json
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as base  # noqa: E402

fail = base.fail


def state(stimulus, name):
    return stimulus.source(("reg", name))


def extract(args):
    with open(args.moves) as handle:
        moves = json.load(handle)
    macros = base.macro_table(args.macro_lef)
    old = base.Netlist(args.old_netlist)
    new = base.Netlist(args.new_netlist)
    macros = {name: macros[name] for name in macros
              if any(master == name for netlist in (old, new) for master, pins in netlist.instances.values())}
    masters = {master for netlist in (old, new) for master, pins in netlist.instances.values()
               if master not in macros}
    library = base.read_liberty(args.liberty, masters)
    old_model = base.Model(old, library, macros)
    new_model = base.Model(new, library, macros)

    new_registers = set(new_model.registers) - set(old_model.registers)
    gone = set(old_model.registers) - set(new_model.registers)
    gone = {key for key in gone if not key.startswith(args.spare_prefix)}
    if gone:
        fail(f"registers of the base that the changed netlist lacks: {sorted(gone)[:5]}")

    random = np.random.default_rng(7)
    stimulus = base.Stimulus(base.bus_table(new.inputs, random), new_registers, macros)
    zero = np.zeros(base.WORDS, dtype=np.uint64)
    old_model.simulate(stimulus, {port: zero for port in args.hold})
    new_model.simulate(stimulus, {port: zero for port in args.hold})

    # sinks whose function changed
    base.Model.ignored = tuple(args.ignore)
    old_sinks = old_model.sinks(macros)
    new_sinks = new_model.sinks(macros)
    lane_pattern = re.compile(moves["lane_pattern"])
    moved_lanes = set(moves["moved_lanes"])
    changed = []
    lane_sinks = 0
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
            match = lane_pattern.match(key[1]) if key[0] in ("reg", "gate") else None
            if match and int(match.group(1)) in moved_lanes:
                lane_sinks += 1
                continue
            changed.append(key)

    # the moved lanes' sources: nets of the base whose logic reads only the
    # old source registers and the shared ones
    sources = {}
    for signal in moves["signals"]:
        for register in [signal[key] for key in ("register", "loaded", "held") if key in signal]:
            for bit in range(signal["width"]):
                key = f"{register}[{bit}]"
                if key not in old_model.registers:
                    fail(f"no source register {key} in the base")
                if register + moves["suffix"] + f"[{bit}]" not in new_registers:
                    fail(f"no register {register + moves['suffix']}[{bit}] in the changed netlist")
                sources[key] = register + moves["suffix"] + f"[{bit}]"
    shared = set(moves.get("shared", []))
    source_nets = {}
    for key, new_key in sources.items():
        source_nets[old.instances[old_model.registers[key]][1]["QN"]] = new_key
    # each net is of the sources' domain (S), of the shared registers and
    # constants alone (C) or of other logic (O)
    shared_registers = {old_model.registers[key] for key in shared if key in old_model.registers}
    if len(shared_registers) != len(shared):
        fail(f"shared registers missing from the base: {sorted(shared)}")
    domain = {}

    def net_class(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in domain:
                stack.pop()
                continue
            if current in source_nets:
                domain[current] = "S"
                stack.pop()
                continue
            driver = old_model.drivers.get(current)
            if driver is None:
                domain[current] = "O"
                stack.pop()
                continue
            name, pin = driver
            master, pins = old.instances[name]
            if master.startswith("TIE") or name in shared_registers:
                domain[current] = "C"
                stack.pop()
                continue
            if base.is_flop(master) or base.is_gate(master) or master in macros:
                domain[current] = "O"
                stack.pop()
                continue
            inputs = [net for input_pin, net in pins.items() if library[master].get(input_pin, ("",))[0] == "input"]
            pending = [net for net in inputs if net not in domain]
            if pending:
                stack.extend(pending)
                continue
            classes = {domain[net] for net in inputs}
            domain[current] = "O" if "O" in classes else "S" if "S" in classes else "C"
            stack.pop()
        return domain[net]

    def in_domain(net):
        return net_class(net) == "S"

    def shared_net(net):
        return net_class(net) == "C"

    # pins of lane cells on old source nets, with the lanes each cell feeds
    lane_of = {}

    def lanes_fed(name):
        if name in lane_of:
            return lane_of[name]
        found = set()
        stack = [name]
        seen = {name}
        while stack:
            current = stack.pop()
            master, pins = old.instances[current]
            for pin, net in pins.items():
                if library.get(master, {}).get(pin, ("",))[0] != "output":
                    continue
                for load, load_pin in old_model.loads.get(net, []):
                    load_master = old.instances[load][0]
                    if base.is_flop(load_master) and load_pin == "SI":
                        # a scan input stays on its chain, on the base net
                        found.add(("scan input", load))
                    elif base.is_flop(load_master) or base.is_gate(load_master) or load_master in macros:
                        match = lane_pattern.match(load)
                        found.add(int(match.group(1)) if match else load)
                    elif load not in seen:
                        seen.add(load)
                        stack.append(load)
                if net in old.outputs:
                    found.add(net)
        lane_of[name] = found
        return found

    # every cell of the source domain serves the moved lanes alone (it moves
    # onto the new sources), both sides (a clone serves the moved lanes) or
    # the other side (it stays); a scan input counts as the other side, so the
    # chains keep their base nets; each moved lane pin on a domain net moves to
    # that net's new twin
    def side(name):
        lanes = lanes_fed(name)
        if lanes and lanes <= moved_lanes:
            return "move"
        if lanes & moved_lanes:
            return "clone"
        return "keep"

    twins = {}
    moves_out = []
    clones = []
    wanted = {}
    kept_pins = 0

    def twin(net):
        if net in twins:
            return twins[net]
        if net in source_nets:
            twins[net] = ("source", source_nets[net])
            wanted[source_nets[net]] = None
            return twins[net]
        name, pin = old_model.drivers[net]
        master, pins = old.instances[name]
        kind = side(name)
        if kind == "move":
            for output_pin, output_net in pins.items():
                if library[master].get(output_pin, ("",))[0] == "output":
                    twins[output_net] = ("base", output_net)
            for input_pin, input_net in sorted(pins.items()):
                if library[master].get(input_pin, ("",))[0] == "input" and in_domain(input_net):
                    moves_out.append({"instance": name, "pin": input_pin, "old_net": input_net, "target": twin(input_net)})
        elif kind == "clone":
            clone_pins = {}
            for clone_pin, clone_net in pins.items():
                direction = library[master].get(clone_pin, ("",))[0]
                if direction == "output":
                    clone_pins[clone_pin] = f"eco_net_tree_{len(clones)}_{clone_pin}"
                    twins[clone_net] = ("twin", clone_pins[clone_pin])
                elif direction == "input" and in_domain(clone_net):
                    clone_pins[clone_pin] = None
                else:
                    clone_pins[clone_pin] = clone_net
            clones.append({"name": f"eco_tree_{len(clones)}", "master": master, "pins": clone_pins, "from": name})
            clone = clones[-1]
            for clone_pin, clone_net in pins.items():
                if clone["pins"].get(clone_pin, "") is None:
                    clone["pins"][clone_pin] = twin(clone_net)
        else:
            fail(f"{name} ({master}) on the source domain feeds no moved lane, yet a moved lane reads {net}")
        return twins[net]

    for name, (master, pins) in sorted(old.instances.items()):
        if master in macros or base.is_flop(master) or base.is_gate(master):
            continue
        outputs = [net for pin, net in pins.items() if library[master].get(pin, ("",))[0] == "output"]
        if outputs and all(in_domain(net) for net in outputs):
            continue
        inputs = [(pin, net) for pin, net in sorted(pins.items())
                  if library[master].get(pin, ("",))[0] == "input" and in_domain(net)]
        if not inputs:
            continue
        kind = side(name)
        if kind == "move":
            for pin, net in inputs:
                moves_out.append({"instance": name, "pin": pin, "old_net": net, "target": twin(net)})
        elif kind == "keep":
            kept_pins += len(inputs)
        else:
            fail(f"{name} ({master}) reads the source domain and feeds lanes of both sides")
    coverage = set(wanted)

    # a new register whose old sibling is fed from the sources' domain alone
    # takes a copy of the sibling's logic on the new sources, with the sizes
    # that the base gave it
    copies = {}
    copied_registers = {}

    def copy_of(net):
        if net in copies:
            return copies[net]
        if net in source_nets:
            copies[net] = ("source", source_nets[net])
            wanted[source_nets[net]] = None
            return copies[net]
        name, pin = old_model.drivers[net]
        master, pins = old.instances[name]
        copy = {"name": f"eco_copy_{len(clones)}", "master": master, "pins": {}, "from": name}
        clones.append(copy)
        for copy_pin, copy_net in pins.items():
            if library[master].get(copy_pin, ("",))[0] == "output":
                copy["pins"][copy_pin] = f"{copy['name']}_{copy_pin}"
                copies[copy_net] = ("twin", copy["pins"][copy_pin])
        for copy_pin, copy_net in pins.items():
            direction = library[master].get(copy_pin, ("",))[0]
            if direction == "input" and in_domain(copy_net):
                copy["pins"][copy_pin] = copy_of(copy_net)
            elif direction != "output":
                copy["pins"][copy_pin] = copy_net
        return copies[net]

    for key in sorted(new_registers):
        sibling = key.replace(moves["suffix"] + "[", "[")
        if sibling == key or sibling not in old_model.registers:
            continue
        sibling_d = old.instances[old_model.registers[sibling]][1]["D"]
        if in_domain(sibling_d):
            copied_registers[new_model.registers[key]] = copy_of(sibling_d)

    # the new source registers' outputs in the changed netlist
    for key in list(wanted):
        name = new_model.registers[key]
        wanted[key] = new.instances[name][1].get("QN")
        if wanted[key] is None:
            fail(f"new source register {name} has no output")

    # an input port enters the patch behind its port buffer, as in the base
    port_buffers = {}
    for port in old.inputs:
        entries = old_model.loads.get(port, [])
        if len(entries) == 1 and old.instances[entries[0][0]][0].startswith("BUF"):
            port_buffers[port] = old.instances[entries[0][0]][1]["Y"]

    # the changed logic, cut at base nets, as extract does
    total = base.WORDS * 64
    signatures = {}
    for net, value in old_model.values.items():
        if old_model.depends.get(net) or net in port_buffers:
            continue
        count = base.ones(value)
        if count < base.RARE * total or count > (1 - base.RARE) * total:
            continue
        signatures.setdefault(value.tobytes(), net)
        signatures.setdefault((~value).tobytes(), "!" + net)
    cuts = {}
    gates = []
    flops = []
    seen = set()

    def cut_for(net):
        if net in new.inputs and net in old.inputs:
            return port_buffers.get(net, net)
        driver = new_model.drivers.get(net)
        if driver:
            name, pin = driver
            master = new.instances[name][0]
            if base.is_flop(master) and base.register_key(name) in old_model.registers:
                return old.instances[old_model.registers[base.register_key(name)]][1]["QN"]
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
        if base.is_flop(master):
            if name not in flops:
                flops.append(name)
                visit(pins["D"])
            return
        if base.is_gate(master) or master in macros:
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
            if name not in copied_registers:
                visit(new.instances[name][1]["D"])
    for net in wanted.values():
        visit(net)

    # patch nets: cut nets by their base names, the rest renamed
    names = {}

    def patch_net(net):
        if net in cuts:
            return cuts[net]
        if net not in names:
            names[net] = f"eco_net_{len(names)}"
        return names[net]

    inverted_cuts = sorted({cut.lstrip("!") for cut in cuts.values() if cut.startswith("!")})
    cells = []
    for name in gates + flops:
        master, pins = new.instances[name]
        connections = {}
        for pin, net in pins.items():
            if base.is_flop(master) and pin == "CLK":
                continue
            if pin == "D" and name in copied_registers:
                connections[pin] = copied_registers[name]
                continue
            connections[pin] = patch_net(net)
        cell = {"name": f"eco_{len(cells)}", "master": master, "pins": connections, "from": name}
        if base.is_flop(master):
            sibling = base.register_key(name).replace("_y[", "[").replace("split_weights", "rx_invert")
            if sibling in old_model.registers:
                cell["master"] = old.instances[old_model.registers[sibling]][0]
                cell["sibling"] = old_model.registers[sibling]
            clock = pins["CLK"]
            driver = new_model.drivers.get(clock)
            if clock in ("clk", "pclk"):
                cell["clock"] = {"port": clock}
            elif driver and base.is_gate(new.instances[driver[0]][0]) and driver[0] in old.instances:
                cell["clock"] = {"gate": driver[0]}
            else:
                fail(f"new register {name} is clocked by {clock}, neither a clock port nor a base clock gate")
            cell["name"] = name
        cells.append(cell)
    # a cut taken inverted enters through an inverter of its own
    inverters = {}
    for net in inverted_cuts:
        inverters[net] = f"eco_net_inverted_{len(inverters)}"
        cells.append({"name": f"eco_{len(cells)}", "master": args.inverter, "pins": {"A": net, "Y": inverters[net]},
                      "from": "inverted cut"})
    for cell in cells:
        for pin, net in cell["pins"].items():
            if isinstance(net, str) and net.startswith("!"):
                cell["pins"][pin] = inverters[net[1:]]

    resolved_sources = {key: patch_net(net) for key, net in wanted.items()}

    def resolve(target):
        if target[0] == "source":
            return resolved_sources[target[1]]
        return target[1]

    for move in moves_out:
        move["net"] = resolve(move["target"])
    moves_out = [move for move in moves_out if move["net"] != move["old_net"]]
    for clone in clones:
        clone["pins"] = {pin: resolve(net) if isinstance(net, tuple) else net for pin, net in clone["pins"].items()}
        cells.append(clone)
    for cell in cells:
        if isinstance(cell["pins"].get("D"), tuple):
            cell["pins"]["D"] = resolve(cell["pins"]["D"])

    # changed outputs and registers of the base move onto the patch
    rewire = []
    for key in changed:
        name, pin = old_sinks[key]
        net = patch_net(new_model.sink_net(new_sinks[key]))
        if net.startswith("!"):
            net = inverters[net[1:]]
        if name is None:
            driver = old_model.drivers.get(pin)
            if driver is None or not old.instances[driver[0]][0].startswith("BUF"):
                fail(f"output {pin} is not driven by a port buffer")
            name, pin = driver[0], "A"
        rewire.append({"instance": name, "pin": pin, "net": net, "sink": list(key)})
    for move in moves_out:
        rewire.append({"instance": move["instance"], "pin": move["pin"], "net": move["net"], "sink": ["lane"]})

    # base cells left without loads, swept back from the moved pins; a base
    # net that the patch reads keeps its driver
    patch_inputs = {net for cell in cells for pin, net in cell["pins"].items() if not net.startswith("eco_")}
    moved = {(item["instance"], item["pin"]) for item in rewire}
    loads = {net: [(name, pin) for name, pin in entries if (name, pin) not in moved]
             for net, entries in old_model.loads.items()}
    removed = []
    candidates = {old_model.drivers[item_net][0] for item_net in
                  {old.instances[item["instance"]][1][item["pin"]] for item in rewire}
                  if item_net in old_model.drivers}
    while candidates:
        name = candidates.pop()
        master, pins = old.instances[name]
        if base.is_flop(master) or base.is_gate(master) or master in macros or name.startswith(args.spare_prefix):
            continue
        if name in removed:
            continue
        outputs = [net for pin, net in pins.items() if library[master].get(pin, ("",))[0] == "output"]
        if any(loads.get(net) or net in old.outputs or net in patch_inputs for net in outputs):
            continue
        removed.append(name)
        for pin, net in pins.items():
            if library[master].get(pin, ("",))[0] == "input":
                loads[net] = [(load, load_pin) for load, load_pin in loads.get(net, []) if load != name]
                if net in old_model.drivers:
                    candidates.add(old_model.drivers[net][0])

    patch = {"cells": cells, "rewire": rewire, "removed": sorted(removed)}
    with open(f"{args.out}/patch.json", "w") as handle:
        json.dump(patch, handle, indent=1)

    # the same as tables for the layout script
    with open(f"{args.out}/cells.tsv", "w") as handle:
        handle.write("instance\tmaster\tclock\n")
        for cell in cells:
            clock = cell.get("clock", {})
            handle.write(f"{cell['name']}\t{cell['master']}\t{clock.get('port', clock.get('gate', ''))}\n")
    with open(f"{args.out}/pins.tsv", "w") as handle:
        handle.write("instance\tpin\tnet\n")
        for cell in cells:
            for pin, net in sorted(cell["pins"].items()):
                handle.write(f"{cell['name']}\t{pin}\t{net}\n")
    with open(f"{args.out}/rewire.tsv", "w") as handle:
        handle.write("instance\tpin\tnet\n")
        for item in rewire:
            handle.write(f"{item['instance']}\t{item['pin']}\t{item['net']}\n")
    with open(f"{args.out}/anchors.tsv", "w") as handle:
        handle.write("instance\tbeside\n")
        for cell in cells:
            beside = cell.get("sibling") or (cell["from"] if cell["name"].startswith(("eco_tree_", "eco_copy_")) else None)
            if beside:
                handle.write(f"{cell['name']}\t{beside}\n")
    with open(f"{args.out}/removed.txt", "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(removed)))
    kinds = {}
    for cell in cells:
        kinds[cell["master"]] = kinds.get(cell["master"], 0) + 1
    with open(f"{args.out}/extract.txt", "w") as handle:
        handle.write(f"new registers {len(new_registers)}\n")
        handle.write(f"changed sinks {len(changed)} (and {lane_sinks} registers of the moved lanes)\n")
        for key in changed:
            handle.write(f"  {' '.join(map(str, key))}\n")
        handle.write(f"moved lane pins {len(moves_out)}, pins of the other lanes kept {kept_pins}, "
                     f"cells cloned {len(clones)}, registers whose logic is copied {len(copied_registers)}\n")
        handle.write(f"new source registers read by the moved lanes {len(coverage)} of {len(sources)}\n")
        handle.write(f"patch cells {len(cells)}: {len(gates)} gates, {len(flops)} flops, {len(clones)} tree clones, "
                     f"{len(cells) - len(gates) - len(flops) - len(clones)} inverters\n")
        for master in sorted(kinds):
            handle.write(f"  {master} {kinds[master]}\n")
        handle.write(f"cut nets {len(cuts)}, taken inverted {len(inverted_cuts)}\n")
        handle.write(f"base cells removed {len(removed)}\n")
        for name in sorted(removed):
            handle.write(f"  {name} {old.instances[name][0]}\n")
    print(open(f"{args.out}/extract.txt").read(), end="")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-netlist", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--moves", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en"])
    parser.add_argument("--ignore", nargs="*", default=["scan_out"])
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--out", required=True)
    extract(parser.parse_args())


if __name__ == "__main__":
    main()
