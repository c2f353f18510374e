#!/usr/bin/env python3
"""Instance changes between two DEF files of one block, by kind of cell."""
import argparse
import fnmatch
import re
import subprocess
import sys
from collections import Counter

KINDS = ["register", "clock gate", "clock buffer", "buffer", "inverter", "delay cell", "logic", "tap",
         "filler and decap", "macro"]
CHANGES = ["added", "removed", "moved", "resized"]
FILL = "filler and decap"
CLOCK_KINDS = ("clock gate", "clock buffer")
REGISTER = re.compile(r"(ASYNC_)?(DFF|SDF|DHL|DLL)")
SHOWN = 20


class DefError(Exception):
    pass


def fail(message):
    print(f"FLOW FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


def read_lef_classes(settings):
    script = f"if {{[catch {{source {settings}}} message]}} {{ puts stderr $message; exit 1 }}\n" \
        "puts [concat $cell_lefs $macro_lefs]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        fail(f"cannot read {settings}: {result.stderr.strip()}")
    classes = {}
    for path in result.stdout.split():
        master = None
        try:
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) > 1:
                        master = words[1]
                    elif words[0] == "CLASS" and master is not None and master not in classes:
                        classes[master] = words[1].rstrip(";")
                    elif words[0] == "END" and words[1:] == [master]:
                        master = None
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
    return classes


def read_component(words):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise DefError("component statement")
    location = None
    orient = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise DefError("component location")
            location = (int(words[index + 2]), int(words[index + 3]))
            orient = words[index + 5]
    return unescape(words[1]), words[2], location, orient


def read_def(path):
    design = None
    units = None
    components = {}
    clock_instances = set()
    declared = {}
    found = Counter()
    section = None
    statement = []
    net_is_clock = False
    net_pins = []
    in_pins = False
    ended = False
    number = 0
    with open(path) as source:
        try:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN" and len(words) > 1:
                        design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[0] in ("COMPONENTS", "NETS"):
                        section = words[0]
                        declared[section] = int(words[1])
                    elif words == ["END", "DESIGN"]:
                        ended = True
                    continue
                if words[0] == "END":
                    if words[1:] != [section] or statement:
                        raise DefError(f"unfinished {section} section")
                    section = None
                    continue

                if section == "COMPONENTS":
                    statement.extend(words)
                    if words[-1] == ";":
                        name, master, location, orient = read_component(statement)
                        if name in components:
                            raise DefError(f"component {name} twice")
                        components[name] = (master, location, orient)
                        found[section] += 1
                        statement = []
                    continue

                # nets: the connections come before the first '+', routing after it
                last = words[-1]
                if words[0] == "-":
                    if statement:
                        raise DefError("net statement without ';'")
                    statement = [words[1]]
                    net_is_clock = False
                    net_pins = []
                    in_pins = True
                    words = words[2:]
                elif not statement:
                    raise DefError("net statement")
                if in_pins:
                    for index, word in enumerate(words):
                        if word == "+":
                            in_pins = False
                            break
                        if word == "(" and words[index + 1] != "PIN":
                            net_pins.append(words[index + 1])
                if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                    net_is_clock = True
                if last == ";":
                    if net_is_clock:
                        clock_instances.update(unescape(pin) for pin in net_pins)
                    found[section] += 1
                    statement = []
        except UnicodeDecodeError:
            raise DefError(f"not a text file (line {number + 1})")
        except (ValueError, IndexError, DefError) as error:
            reason = str(error) if isinstance(error, DefError) else "unreadable line"
            raise DefError(f"line {number}: {reason}")
    if section is not None:
        raise DefError(f"the file ends inside {section}")
    for keyword, value in (("DESIGN", design), ("UNITS", units)):
        if value is None:
            raise DefError(f"no {keyword} statement")
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise DefError(f"no {section} section")
        if found[section] != declared[section]:
            raise DefError(f"{section} declares {declared[section]} and holds {found[section]}")
    if not ended:
        raise DefError("no END DESIGN, the file is cut short")
    return design, units, components, clock_instances


def kind_of(name, master, clock_instances, classes):
    if master not in classes:
        raise DefError(f"master {master} of {name} is in no LEF")
    if classes[master] == "BLOCK":
        return "macro"
    base = master.split("_ASAP7")[0]
    if base.startswith("TAPCELL"):
        return "tap"
    if base.startswith(("FILLER", "DECAP")):
        return FILL
    if base.startswith("ICG"):
        return "clock gate"
    if REGISTER.match(base):
        return "register"
    if name in clock_instances or name.startswith("clkbuf_"):
        return "clock buffer"
    if base.startswith("BUF"):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("HB"):
        return "delay cell"
    return "logic"


def place(component, units):
    master, location, orient = component
    if location is None:
        return f"{master} unplaced"
    return f"{master} ({location[0] / units:g} {location[1] / units:g}) {orient}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--limit", type=int, default=2500, help="added and moved instances outside fill")
    parser.add_argument("--report")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--clock-added", nargs="*", default=[],
                        help="name patterns of clock cells that an ECO may add, every other clock change fails")
    args = parser.parse_args()

    classes = read_lef_classes(args.settings)
    layouts = []
    for path in (args.before, args.after):
        try:
            design, units, components, clock_instances = read_def(path)
            kinds = {name: kind_of(name, component[0], clock_instances, classes)
                     for name, component in components.items()}
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        except DefError as error:
            fail(f"cannot parse {path}: {error}")
        layouts.append((design, units, components, kinds))
    (design, units, before, before_kinds), (after_design, after_units, after, after_kinds) = layouts
    if after_design != design:
        fail(f"{args.before} holds {design} and {args.after} holds {after_design}")

    # changes by name
    changes = []
    for name in before.keys() - after.keys():
        changes.append(("removed", before_kinds[name], name))
    for name in after.keys() - before.keys():
        changes.append(("added", after_kinds[name], name))
    for name in before.keys() & after.keys():
        master, location, orient = before[name]
        new_master, new_location, new_orient = after[name]
        if master == new_master and location == new_location and orient == new_orient:
            continue
        kinds = (before_kinds[name], after_kinds[name])
        kind = next((kind for kind in ("macro",) + CLOCK_KINDS if kind in kinds), kinds[1])
        if master != new_master:
            changes.append(("resized", kind, name))
        if location is not None and new_location is not None and units != after_units:
            location = (location[0] * after_units, location[1] * after_units)
            new_location = (new_location[0] * units, new_location[1] * units)
        if location != new_location or orient != new_orient:
            changes.append(("moved", kind, name))
    changes.sort(key=lambda change: (CHANGES.index(change[0]), change[2]))

    # table by kind
    table = Counter((change, kind) for change, kind, _ in changes)
    counted = sum(count for (change, kind), count in table.items()
                  if change in ("added", "moved") and kind != FILL)
    lines = ["kind\t" + "\t".join(CHANGES)]
    for kind in KINDS:
        lines.append(kind + "".join(f"\t{table[change, kind]}" for change in CHANGES))
    lines.append("all" + "".join(f"\t{sum(table[change, kind] for kind in KINDS)}" for change in CHANGES))
    lines.append("")
    lines.append(f"added and moved outside fill\t{counted}\tlimit {args.limit}")

    listed = {}
    full = []
    listing = []
    for title, group in (("macro changes", ("macro",)), ("clock cell changes", CLOCK_KINDS)):
        rows = []
        for change, kind, name in changes:
            if kind not in group:
                continue
            was = place(before[name], units) if name in before else "-"
            now = place(after[name], after_units) if name in after else "-"
            rows.append(f"{change}\t{kind}\t{name}\t{was}\t{now}")
        listed[title] = rows
        full += ["", f"{title}\t{len(rows)}"] + rows
        listing += ["", f"{title}\t{len(rows)}"] + rows[:SHOWN]
        if len(rows) > SHOWN:
            listing.append(f"... {len(rows) - SHOWN} more in the report")

    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines + full) + "\n")
    print("\n".join(lines + listing))

    failures = []
    if counted > args.limit:
        failures.append(f"{counted} instances outside fill added or moved, over the limit of {args.limit}")
    if listed["macro changes"]:
        failures.append(f"macro changes: {len(listed['macro changes'])}")
    allowed = [row for row in listed["clock cell changes"]
               if row.startswith("added\t") and any(fnmatch.fnmatchcase(row.split("\t")[2], pattern)
                                                    for pattern in args.clock_added)]
    clock_changes = len(listed["clock cell changes"]) - len(allowed)
    if clock_changes:
        failures.append(f"clock cell changes: {clock_changes}")
    if failures:
        fail(", ".join(failures))
    added = f", {len(allowed)} clock cells added as listed" if allowed else ""
    print(f"eco instances: {counted} added or moved outside fill, within {args.limit}, no macro change, "
          f"no other clock cell change{added}")


if __name__ == "__main__":
    main()
