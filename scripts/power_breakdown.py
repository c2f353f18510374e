#!/usr/bin/env python3
"""Power of a routed layout by cell class, unit, register group and clock branch.

Reads sign-off's power/instances.tsv and the routed DEF of the same layout.
Logic cells carry no hierarchy in the flat netlist, so each one is counted in
the unit of the first register that its output reaches.
"""

import argparse
import collections
import csv
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
BUFFER_PREFIXES = ("BUF", "INV", "HB")
FILL_PREFIXES = ("TAP", "FILL", "DECAP")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    cells = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "components" and words[0] == "-":
                cells[words[1].replace("\\", "")] = words[2]
            elif section == "nets":
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                    nets[current] = []
                    words = words[2:]
                if current is None:
                    continue
                for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words)):
                    nets[current].append((match.group(1).replace("\\", ""), match.group(2)))
                if ";" in words:
                    current = None
    if not cells or not nets:
        fail(f"{path} has no COMPONENTS or NETS")
    return cells, nets


def cell_class(name, cell):
    if name.startswith("spare_"):
        return "spare"
    if cell.startswith("fakeram"):
        return "SRAM"
    if cell.startswith(REGISTER_PREFIXES):
        return "register"
    if cell.startswith("ICG"):
        return "clock gate"
    if name.startswith(("clkbuf", "clkload", "clkinv")):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith("rebuffer"):
        return "repair buffer"
    if name.startswith(("input", "output")):
        return "port buffer"
    if cell.startswith(BUFFER_PREFIXES):
        return "other buffer and inverter"
    if cell.startswith(FILL_PREFIXES):
        return "fill and tap"
    return "logic"


def unit_of(name):
    if "." not in name:
        return None
    head = name.split(".")[0]
    return re.sub(r"\[\d+\]", "[*]", head)


def register_group(name):
    stem = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"(_reg)?(\$\S*)?$", "", stem)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("def_file")
    parser.add_argument("--groups", type=int, default=25)
    args = parser.parse_args()

    power = {}
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    if not power:
        fail(f"{args.instances} has no rows")
    cells, nets = read_def(args.def_file)
    missing = [name for name in power if name not in cells]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the DEF, first {missing[0]}")

    classes = {name: cell_class(name, power[name][0]) for name in power}
    total = sum(entry[4] for entry in power.values())

    # fan-out graph
    drives = collections.defaultdict(list)
    driver_of = {}
    for net, pins in nets.items():
        outputs = [(inst, pin) for inst, pin in pins if inst != "PIN" and pin in OUTPUT_PINS]
        for inst, _ in outputs:
            driver_of.setdefault(net, inst)
            for load, load_pin in pins:
                if load != "PIN" and load != inst:
                    drives[inst].append((load, load_pin))
    output_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in OUTPUT_PINS:
                output_net.setdefault(inst, net)

    # logic cells join the unit of the first register downstream
    unit = {}
    for name in power:
        if classes[name] in ("register", "SRAM", "clock gate"):
            unit[name] = unit_of(name) or "(top)"
    for name in power:
        if name in unit or classes[name] in ("fill and tap", "clock tree"):
            continue
        seen = {name}
        frontier = [name]
        found = None
        while frontier and found is None:
            following = []
            for inst in frontier:
                for load, load_pin in drives.get(inst, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if classes.get(load) in ("register", "SRAM"):
                        if load_pin in ("SI", "SE", "CLK", "clk"):
                            continue
                        found = unit[load]
                        break
                    following.append(load)
                if found:
                    break
            frontier = following
        unit[name] = found or "(outputs)"

    # clock branches below the root and each gate
    branch = {}
    clock_nets = [net for net, pins in nets.items() if ("PIN", "clk") in pins or ("PIN", "pclk") in pins]
    for root in clock_nets:
        port = "clk" if ("PIN", "clk") in nets[root] else "pclk"
        stack = [(root, f"{port}, ungated")]
        while stack:
            net, label = stack.pop()
            for inst, pin in nets[net]:
                if inst == "PIN" or inst not in classes or pin in OUTPUT_PINS:
                    continue
                kind = classes[inst]
                if kind == "clock gate" and pin == "CLK":
                    branch[inst] = label
                    stack.append((output_net[inst], inst))
                elif kind in ("clock tree", "other buffer and inverter", "port buffer") and inst in output_net:
                    if inst in branch:
                        continue
                    branch[inst] = label
                    stack.append((output_net[inst], label))
                elif kind in ("register", "SRAM") and pin in ("CLK", "clk"):
                    branch[inst] = label

    def table(title, keys, rows):
        print(f"\n{title}")
        print("\t".join(keys))
        for row in rows:
            print("\t".join(row))

    def figures(names):
        entries = [power[name] for name in names]
        return (len(entries), sum(e[1] for e in entries), sum(e[2] for e in entries),
                sum(e[3] for e in entries), sum(e[4] for e in entries))

    def mw(value):
        return f"{value * 1e3:.3f}"

    print(f"total\t{mw(total)} mW\tlogic (SRAMs aside)\t{mw(total - figures([n for n in power if classes[n] == 'SRAM'])[4])} mW")

    by_class = collections.defaultdict(list)
    for name, kind in classes.items():
        by_class[kind].append(name)
    rows = []
    for kind in sorted(by_class, key=lambda k: -figures(by_class[k])[4]):
        count, internal, switching, leakage, whole = figures(by_class[kind])
        rows.append([kind, str(count), mw(internal), mw(switching), mw(leakage), mw(whole), f"{100 * whole / total:.1f}"])
    table("by cell class", ["class", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"], rows)

    by_unit = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, owner in unit.items():
        kind = classes[name]
        if kind == "SRAM":
            continue
        by_unit[owner][kind].append(name)
    rows = []
    for owner in sorted(by_unit, key=lambda u: -sum(figures(v)[4] for v in by_unit[u].values())):
        parts = by_unit[owner]
        registers = figures(parts.get("register", []))
        logic = figures([n for k, v in parts.items() if k not in ("register",) for n in v])
        rows.append([owner, str(registers[0]), mw(registers[4]), str(logic[0]), mw(logic[4]), mw(registers[4] + logic[4])])
    table("by unit, SRAMs and clock tree aside", ["unit", "registers", "registers_mw", "other_cells", "other_mw", "total_mw"], rows)

    groups = collections.defaultdict(list)
    for name, kind in classes.items():
        if kind == "register":
            groups[register_group(name)].append(name)
    rows = []
    for group in sorted(groups, key=lambda g: -figures(groups[g])[4])[:args.groups]:
        count, internal, switching, leakage, whole = figures(groups[group])
        rows.append([group, str(count), mw(internal), mw(whole), f"{whole / count * 1e6:.2f}"])
    table(f"register groups, largest {args.groups}", ["group", "registers", "internal_mw", "total_mw", "uw_each"], rows)

    branches = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, label in branch.items():
        branches[label][classes[name]].append(name)
    rows = []
    for label in sorted(branches, key=lambda b: -sum(figures(v)[4] for v in branches[b].values())):
        parts = branches[label]
        tree = figures([n for k, v in parts.items() if k not in ("register", "SRAM") for n in v])
        registers = figures(parts.get("register", []))
        rows.append([label, str(tree[0]), mw(tree[4]), str(registers[0]), mw(registers[4]), str(len(parts.get("SRAM", [])))])
    table("by clock branch", ["branch", "tree_cells", "tree_mw", "registers", "registers_mw", "srams"], rows)

    untraced = [n for n in power if classes[n] == "register" and n not in branch]
    if untraced:
        fail(f"{len(untraced)} registers are on no clock branch, first {untraced[0]}")


if __name__ == "__main__":
    main()
