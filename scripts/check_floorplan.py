#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets.

Checks the utilization and outline, the SRAM macros' rows, orientations and
keep-outs, the side of every pin, the scan chains and the routing layers.
Exits 1 on any failure.
"""
import argparse
import re
import subprocess
import sys
from collections import defaultdict

GROUPS = ["outline", "utilization", "macros", "pins", "chains", "layers"]
SETTINGS = [
    "design_top", "tech_lef", "cell_lefs", "macro_lefs", "aspect_ratio", "target_utilization",
    "utilization_tolerance", "macro_master", "macro_halo", "channel_width", "gather_strip", "site",
    "pin_layer_horizontal", "pin_layer_vertical", "min_routing_layer", "max_routing_layer",
    "scan_chain_count", "scan_pclk_chain", "bank_plan",
]
PLAN_SETTINGS = ["gather_margin"]
# settings that only some levels give: the die as given, and llr and encoder
# pins held beside their pairs' rows
OPTIONAL = ["die_size", "pins_beside_rows"]
PLAN = ["bank_pairs", "bank_orientations"]
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    script = f"source {path}\n" + "".join(f'puts "{name}\\t${name}"\n' for name in SETTINGS)
    script += "".join(f'if {{[info exists {name}]}} {{ puts "{name}\\t${name}" }}\n' for name in OPTIONAL)
    # a bank plan of its own gives its pairs as {row {pair ...} ...}, each listed from the east edge
    script += 'if {$bank_plan ne ""} {\n  source $bank_plan\n' + "".join(
        f'  puts "{name}\\t[list {{*}}${name}]"\n' for name in PLAN + PLAN_SETTINGS) + "}\n"
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_dict(text):
    words = re.findall(r"\{([^{}]*)\}|(\S+)", text)
    words = [braced if braced or not bare else bare for braced, bare in words]
    return {words[index]: words[index + 1].split() for index in range(0, len(words) - 1, 2)}


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": None, "class": None, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "RECT" and pin is not None and "first_pin_y" not in master:
                    master["first_pin_y"] = round(500 * (float(words[2]) + float(words[4])))
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(lines):
    """Joins the lines of a DEF section into statements ending in ';'."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net_of = {}
        with open(path) as source:
            lines = source.read().splitlines()
        section = None
        body = []
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    self.read_section(section, body)
                    section = None
                    body = []
                else:
                    body.append(line)
                continue
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS"):
                section = words[0]
            elif words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                self.die = tuple(numbers[:4])
            elif words[0] == "ROW":
                self.rows.append(line)

    def um(self, value):
        return value / self.units

    def read_section(self, section, body):
        if section == "COMPONENTS":
            for statement in statements(body):
                match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", statement)
                if not match:
                    continue
                name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
                halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
                self.components[name] = {
                    "master": master,
                    "status": place.group(1) if place else None,
                    "location": (int(place.group(2)), int(place.group(3))) if place else None,
                    "orientation": place.group(4) if place else None,
                    "halo": tuple(int(value) for value in halo.groups()) if halo else None,
                }
        elif section == "PINS":
            for statement in statements(body):
                match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
                if not match:
                    continue
                layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                special = re.search(r"\+\s+SPECIAL", statement) or re.search(r"\+\s+USE\s+(POWER|GROUND)", statement)
                self.pins[unescape(match.group(1))] = {
                    "layer": layer.group(1) if layer else None,
                    "location": (int(place.group(2)), int(place.group(3))) if place else None,
                    "supply": bool(special),
                }
        elif section == "BLOCKAGES":
            for statement in statements(body):
                if "PLACEMENT" not in statement:
                    continue
                numbers = [int(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement) for value in value]
                self.blockages.append({"soft": "SOFT" in statement, "box": tuple(numbers[:4])})
        elif section == "NETS":
            for statement in statements(body):
                match = re.match(r"-\s+(\S+)(.*);", statement)
                if not match:
                    continue
                net = unescape(match.group(1))
                members = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
                self.nets[net] = members
                for member in members:
                    self.net_of[member] = net

    def core(self):
        boxes = []
        for row in self.rows:
            words = row.split()
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            boxes.append((x, y, x + count * step, y + 270))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


class Checker:
    def __init__(self, design, settings, masters, legal, revision=1):
        self.revision = revision
        self.design = design
        self.legal = legal
        self.settings = settings
        self.masters = masters
        self.failures = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)

    def number(self, name):
        return float(self.settings[name])

    def macros(self):
        master = self.settings["macro_master"]
        return {name: part for name, part in self.design.components.items() if part["master"] == master}

    def box(self, name):
        part = self.design.components[name]
        width, height = self.masters[part["master"]]["size"]
        if ORIENTATIONS.get(part["orientation"], "R0") in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        x, y = part["location"]
        return (x, y, x + round(width * self.design.units), y + round(height * self.design.units))

    def macro_rows(self):
        rows = defaultdict(dict)
        for name in self.macros():
            group = re.fullmatch(r"u_realign\.g_group\[(\d)\]\.g_bank\[(\d)\]\.u_bank\.u_macro", name)
            tx = re.fullmatch(r"u_tx_buffer\.g_bank\[(\d)\]\.u_bank\.u_macro", name)
            if group:
                rows[f"group{group.group(1)}"][int(group.group(2))] = name
            elif tx:
                rows["tx"][int(tx.group(1))] = name
            else:
                rows["unknown"][len(rows["unknown"])] = name
        return rows

    def row_span(self, row):
        boxes = [self.box(name) for name in self.macro_rows().get(row, {}).values()]
        if not boxes:
            return None
        return min(box[1] for box in boxes), max(box[3] for box in boxes)

    # outline: the die's ratio and direction
    def check_outline(self):
        x0, y0, x1, y1 = self.design.die
        width, height = x1 - x0, y1 - y0
        ratio = width / height
        target = self.number("aspect_ratio")
        self.expect(abs(ratio - target) <= 0.01 * target, f"die ratio {ratio:.3f}, target {target} long east-west")
        # a level whose die is given holds it to the nanometre
        size = self.settings.get("die_size", "").split()
        if size:
            planned = [round(float(value) * self.design.units) for value in size]
            self.expect([width, height] == planned,
                        f"die {self.design.um(width):.3f} x {self.design.um(height):.3f} um, "
                        f"{self.design.um(planned[0]):.3f} x {self.design.um(planned[1]):.3f} um planned")
            print(f"die {self.design.um(width):.3f} x {self.design.um(height):.3f} um, "
                  f"{self.design.um(width) * self.design.um(height):.1f} um2")

    # utilization of cells, taps and macros over the core
    def check_utilization(self):
        x0, y0, x1, y1 = self.design.core()
        core_area = self.design.um(x1 - x0) * self.design.um(y1 - y0)
        used = 0.0
        for part in self.design.components.values():
            master = self.masters.get(part["master"])
            if master is None:
                self.failures.append(f"no LEF for {part['master']}")
                continue
            if master["class"] and "SPACER" in master["class"]:
                continue
            used += master["size"][0] * master["size"][1]
        utilization = used / core_area
        target = self.number("target_utilization")
        tolerance = self.number("utilization_tolerance")
        self.expect(abs(utilization - target) <= tolerance,
                    f"utilization {100 * utilization:.1f}%, target {100 * target:.0f}% within {100 * tolerance:.0f} points")
        print(f"utilization {100 * utilization:.1f}% of a {core_area:.0f} um2 core")

    # macros: rows, orientation, channels, grid and keep-outs
    def check_macros(self):
        if self.settings.get("bank_plan"):
            self.check_macro_pairs()
            return
        rows = self.macro_rows()
        macros = self.macros()
        self.expect(len(macros) == 20, f"{len(macros)} {self.settings['macro_master']} macros, 20 expected")
        self.expect("unknown" not in rows, f"macros outside the planned rows: {sorted(rows.get('unknown', {}).values())}")
        order = ["group0", "group1", "group2", "group3", "tx"]
        for row in order:
            self.expect(sorted(rows.get(row, {})) == [0, 1, 2, 3], f"row {row} does not hold banks 0 to 3")
        spans = [self.row_span(row) for row in order]
        if None not in spans:
            self.expect(all(spans[index][0] >= spans[index + 1][1] for index in range(len(order) - 1)),
                        "macro rows are not stacked group 0 to 3 and tx from north to south")
        x0, y0, x1, y1 = self.design.die
        core = self.design.core()
        halo = round(self.number("macro_halo") * self.design.units)
        channel = round(self.number("channel_width") * self.design.units)
        site_width = 54
        row_height = 270
        for row in order:
            banks = rows.get(row, {})
            if sorted(banks) != [0, 1, 2, 3]:
                continue
            boxes = [self.box(banks[bank]) for bank in range(4)]
            self.expect(len({box[1] for box in boxes}) == 1, f"banks of {row} are not in one row")
            self.expect(all(boxes[index][2] <= boxes[index + 1][0] for index in range(3)),
                        f"banks of {row} are not in order 0 to 3 from west to east")
            for west in (0, 2):
                gap = boxes[west + 1][0] - boxes[west][2]
                self.expect(gap >= channel, f"channel of {row} banks {west} and {west + 1} is {self.design.um(gap):.2f} um")
                self.expect(self.soft_mouths(boxes[west], boxes[west + 1], core),
                            f"channel of {row} banks {west} and {west + 1} has no soft blockage at its mouths")
            strip = round((self.number("gather_strip") + self.number("macro_halo") + 1.0) * self.design.units)
            self.expect(core[2] - boxes[3][2] <= strip, f"{row} does not stand against the east edge")
            for bank in range(4):
                orientation = ORIENTATIONS.get(self.design.components[banks[bank]]["orientation"])
                expected = "MY" if bank % 2 == 0 else "R0"
                self.expect(orientation == expected, f"{banks[bank]} is {orientation}, {expected} expected")
        placed = self.check_macro_placement(macros, core, halo)
        self.check_macro_common(macros, placed, halo)

    def check_macro_placement(self, macros, core, halo):
        site_width = 54
        row_height = 270
        placed = []
        for name, part in sorted(macros.items()):
            box = self.box(name)
            self.expect(part["status"] in ("FIXED", "FIRM", "COVER"), f"{name} is not fixed")
            self.expect(part["halo"] is not None and min(part["halo"]) >= halo, f"{name} has no halo of {self.number('macro_halo')} um")
            self.expect((box[0] - core[0]) % site_width == 0 and (box[1] - core[1]) % row_height == 0,
                        f"{name} is off the placement grid")
            self.expect(box[0] - halo >= core[0] and box[1] - halo >= core[1] and box[2] + halo <= core[2] and box[3] + halo <= core[3],
                        f"{name} with its halo leaves the core")
            placed.append((name, box))
        return placed

    def check_macro_common(self, macros, placed, halo):
        for index, (name, box) in enumerate(placed):
            for other, other_box in placed[index + 1:]:
                apart = (box[2] + halo <= other_box[0] or other_box[2] + halo <= box[0]
                         or box[3] + halo <= other_box[1] or other_box[3] + halo <= box[1])
                self.expect(apart, f"{name} and {other} overlap with their halos")
        self.check_keep_outs([box for _, box in placed], halo)

    # two rows of facing pairs, each pair's channel between half 0 and half 1
    def check_macro_pairs(self):
        plan = tcl_dict(self.settings["bank_pairs"])
        orientations = tcl_dict(self.settings["bank_orientations"])
        macros = self.macros()
        pairs = defaultdict(dict)
        for name in macros:
            group = re.fullmatch(r"u_realign\.g_group\[(\d)\]\.g_bank\[(\d)\]\.u_bank\.u_macro", name)
            tx = re.fullmatch(r"u_tx_buffer\.g_bank\[(\d)\]\.u_bank\.u_macro", name)
            if group:
                pairs[f"group{group.group(1)}"][int(group.group(2))] = name
            elif tx:
                pairs["tx"][int(tx.group(1))] = name
            else:
                pairs["unknown"][len(pairs["unknown"])] = name
        planned = [pair for row in plan.values() for pair in row]
        self.expect(len(plan) <= 2, f"{len(plan)} rows of banks, at most two fit the core")
        self.expect(len(macros) == 2 * len(planned), f"{len(macros)} {self.settings['macro_master']} macros, {2 * len(planned)} expected")
        self.expect("unknown" not in pairs, f"macros outside the planned pairs: {sorted(pairs.get('unknown', {}).values())}")
        core = self.design.core()
        halo = round(self.number("macro_halo") * self.design.units)
        channel = round(self.number("channel_width") * self.design.units)
        strip = round((self.number("gather_strip") + self.number("macro_halo") + 1.0) * self.design.units)
        pin_offset = self.masters[self.settings["macro_master"]].get("first_pin_y")
        row_boxes = {}
        for row, names in plan.items():
            boxes = []
            for position, pair in enumerate(names):
                banks = pairs.get(pair, {})
                self.expect(sorted(banks) == [0, 1], f"pair {pair} does not hold halves 0 and 1")
                if sorted(banks) != [0, 1]:
                    continue
                west, east = self.box(banks[0]), self.box(banks[1])
                boxes += [west, east]
                self.expect(west[2] <= east[0], f"half 0 of {pair} does not lie west of half 1")
                self.expect(east[0] - west[2] >= channel, f"channel of {pair} is {self.design.um(east[0] - west[2]):.2f} um")
                self.expect(self.soft_mouths(west, east, core, 270), f"channel of {pair} has no soft blockage at its mouths")
                if position == 0:
                    self.expect(core[2] - east[2] <= strip, f"{pair} does not stand against the east edge")
                for half in (0, 1):
                    orientation = ORIENTATIONS.get(self.design.components[banks[half]]["orientation"])
                    expected = orientations.get(row, ["?", "?"])[half]
                    self.expect(orientation == expected, f"{banks[half]} is {orientation}, {expected} expected")
                    box = self.box(banks[half])
                    if pin_offset is not None:
                        mirrored = orientation in ("MX", "R180")
                        pin_y = box[3] - pin_offset if mirrored else box[1] + pin_offset
                        self.expect((pin_y - 12) % 48 == 0, f"pins of {banks[half]} lie off the M4 tracks")
            if boxes:
                self.expect(len({box[1] for box in boxes}) == 1, f"banks of the {row} row are not in one row")
                self.expect(all(boxes[index + 3][2] <= boxes[index][0] for index in range(0, len(boxes) - 2, 2)),
                            f"pairs of the {row} row are not placed from the east edge in the planned order")
                row_boxes[row] = (min(box[1] for box in boxes), max(box[3] for box in boxes))
        spans = sorted(row_boxes.values(), reverse=True)
        self.expect(all(spans[index][0] >= spans[index + 1][1] + 2 * halo for index in range(len(spans) - 1)),
                    "rows of banks overlap with their halos")
        placed = self.check_macro_placement(macros, core, halo)
        self.check_macro_common(macros, placed, halo)
        if self.legal:
            self.check_gathers()

    # each slot's llr_data registers beside their own pins on the east edge
    def check_gathers(self):
        reach = round((self.number("gather_strip") + self.number("gather_margin")) * self.design.units)
        for slot in range(4):
            pins = [self.design.pins.get(f"llr_data[{bit}]", {}).get("location") for bit in range(64 * slot, 64 * slot + 64)]
            registers = [name for name in self.design.components
                         if (match := re.fullmatch(r"u_realign\.llr_data\[(\d+)\]\S*", name)) and int(match.group(1)) // 64 == slot]
            if None in pins or len(registers) != 64:
                self.failures.append(f"gather {slot}: {len(registers)} registers and {64 - pins.count(None)} pins placed, 64 expected")
                continue
            low, high = min(pin[1] for pin in pins), max(pin[1] for pin in pins)
            far = []
            for name in registers:
                x, y = self.design.components[name]["location"]
                gap = max(self.design.die[2] - x, low - y, y - high, 0)
                if self.design.die[2] - x > reach or y < low - reach or y > high + reach:
                    far.append((gap, name))
            self.expect(not far, f"gather {slot}: {len(far)} registers more than {self.design.um(reach):.1f} um from their pins, "
                        f"such as {max(far)[1] if far else ''}")

    def soft_mouths(self, west, east, core, row_gap=0):
        left, right = west[2], east[0]
        found = {"below": west[1] - 1000 - row_gap <= core[1], "above": west[3] + 1000 + row_gap >= core[3]}
        for blockage in self.design.blockages:
            if not blockage["soft"]:
                continue
            bx0, by0, bx1, by1 = blockage["box"]
            if bx0 < left - 1 or bx1 > right + 1 or bx1 - bx0 < (right - left) / 2:
                continue
            if by1 <= west[1] and by1 >= west[1] - 3000:
                found["below"] = True
            if by0 >= west[3] and by0 <= west[3] + 3000:
                found["above"] = True
        return all(found.values())

    def check_keep_outs(self, boxes, halo):
        rows = []
        for row in self.design.rows:
            words = row.split()
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            row_box = (x, y, x + count * step, y + 270)
            if any(row_box[0] < box[2] + halo and row_box[2] > box[0] - halo and row_box[1] < box[3] + halo
                   and row_box[3] > box[1] - halo for box in boxes):
                rows.append(words[1])
        self.expect(not rows, f"{len(rows)} rows enter macro keep-outs, such as {rows[:3]}")
        # global placement is not legal yet, so movable cells are judged only on a legal placement
        statuses = ("PLACED", "FIXED", "FIRM") if self.legal else ("FIXED", "FIRM")
        intruders = []
        for name, part in self.design.components.items():
            if part["status"] not in statuses or part["master"] == self.settings["macro_master"]:
                continue
            master = self.masters.get(part["master"])
            if master is None or (master["class"] and master["class"].startswith("CORE WELLTAP")):
                continue
            cell = self.box(name)
            for box in boxes:
                if cell[0] < box[2] + halo and cell[2] > box[0] - halo and cell[1] < box[3] + halo and cell[3] > box[1] - halo:
                    intruders.append(name)
                    break
        self.expect(not intruders, f"{len(intruders)} cells inside macro keep-outs, such as {intruders[:3]}")

    # pins: each interface on its edge and span
    def edge(self, location):
        x0, y0, x1, y1 = self.design.die
        x, y = location
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distances, key=distances.get)
        return side if distances[side] <= 1000 else "inside"

    def pin_rule(self, name):
        x0, y0, x1, y1 = self.design.die
        width, height = x1 - x0, y1 - y0
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        if base in ("rx_data", "rx_valid", "rx_frame"):
            return "west", (y0 + height / 2, y1), "upper west"
        if base in ("tx_data", "tx_valid") and self.revision == 2:
            return "south", (x0, x0 + width / 2), "south west half"
        if base in ("tx_data", "tx_valid"):
            return "west", (y0, y0 + height / 2), "lower west"
        if base in ("llr_data", "llr_valid", "llr_start", "enc_data", "enc_valid", "enc_ready") and self.settings.get("bank_plan"):
            return "east", (y0, y1), "east"
        if base == "llr_data" or base in ("llr_valid", "llr_start"):
            row = f"group{index // 64}" if base == "llr_data" else "group0"
            return "east", self.row_span(row), f"east beside realign {row}"
        if base in ("enc_data", "enc_valid", "enc_ready"):
            return "east", self.row_span("tx"), "east beside the tx row"
        if base in ("paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"):
            return "north", (x0, x1), "north"
        if base in ("clk", "rst_n", "pclk", "presetn"):
            return "north", (x0 + 0.4 * width, x0 + 0.6 * width), "north middle"
        if base in ("scan_en", "scan_in", "scan_out"):
            return "south", (x0 + width / 2, x1), "south east half"
        return None, None, "no side"

    # each llr slot beside the row of its realign pair, the encoder pins beside
    # the transmit pair's row
    def check_pins_beside_rows(self):
        plan = tcl_dict(self.settings["bank_pairs"])
        row_of = {pair: row for row, pairs in plan.items() for pair in pairs}
        spans = {}
        for row, pairs in plan.items():
            boxes = [self.box(name) for pair in pairs for name in self.macro_rows().get(pair, {}).values()]
            if boxes:
                spans[row] = (min(box[1] for box in boxes), max(box[3] for box in boxes))
        groups = [(f"llr_data slot {slot}", f"group{slot}", [f"llr_data[{bit}]" for bit in range(64 * slot, 64 * slot + 64)])
                  for slot in range(4)]
        groups.append(("encoder", "tx", ["enc_valid", "enc_ready"] + [f"enc_data[{bit}]" for bit in range(64)]))
        for label, pair, names in groups:
            row = row_of.get(pair)
            if row not in spans:
                self.failures.append(f"{label}: pair {pair} has no placed row")
                continue
            low, high = spans[row]
            outside = [name for name in names if self.design.pins.get(name, {}).get("location") is None
                       or not low <= self.design.pins[name]["location"][1] <= high]
            self.expect(not outside, f"{label}: {len(outside)} pins outside the {row} row, such as {outside[:1]}")

    def check_pins(self):
        x0, y0, x1, y1 = self.design.die
        self.check_pin_order()
        if self.settings.get("pins_beside_rows", "0") == "1":
            self.check_pins_beside_rows()
        for name, pin in sorted(self.design.pins.items()):
            if pin["supply"]:
                continue
            if pin["location"] is None:
                self.failures.append(f"pin {name} is not placed")
                continue
            side, span, label = self.pin_rule(name)
            actual = self.edge(pin["location"])
            if side is None:
                self.failures.append(f"pin {name} has no planned side")
                continue
            along = pin["location"][1] if side in ("west", "east") else pin["location"][0]
            inside = span is not None and span[0] <= along <= span[1]
            self.expect(actual == side and inside, f"pin {name} lies {actual} at {self.design.um(along):.1f} um, planned {label}")
            if actual == "south" and label != "south west half":
                self.expect(pin["location"][0] >= (x0 + x1) / 2, f"pin {name} lies in the south-west half, kept free")
            layer = self.settings["pin_layer_vertical"] if side in ("north", "south") else self.settings["pin_layer_horizontal"]
            self.expect(pin["layer"] == layer, f"pin {name} is on {pin['layer']}, {layer} expected")

    # the tx bus keeps one order: tx_valid, then tx_data from the top bit down,
    # from north to south on the west edge and from west to east on the south edge
    def check_pin_order(self):
        bits = sorted((int(re.fullmatch(r"tx_data\[(\d+)\]", name).group(1)), name)
                      for name in self.design.pins if re.fullmatch(r"tx_data\[\d+\]", name))
        expected = ["tx_valid"] + [name for _, name in reversed(bits)]
        placed = [name for name in expected if self.design.pins.get(name, {}).get("location") is not None]
        if len(placed) != len(expected) or len(bits) == 0:
            self.failures.append(f"tx bus: {len(placed)} of {len(expected)} pins placed")
            return
        if self.revision == 2:
            actual = sorted(expected, key=lambda name: self.design.pins[name]["location"][0])
            direction = "west to east"
        else:
            actual = sorted(expected, key=lambda name: -self.design.pins[name]["location"][1])
            direction = "north to south"
        wrong = [(index, want, got) for index, (want, got) in enumerate(zip(expected, actual)) if want != got]
        self.expect(not wrong, f"tx bus out of order from {direction}: position {wrong[0][0]} holds {wrong[0][2]}, "
                    f"{wrong[0][1]} expected" if wrong else "")

    # scan chains: count, domains, ends
    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                continue
            master = self.masters.get(self.design.components.get(inst, {}).get("master"), {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_port(self, net):
        for _ in range(32):
            for inst, pin in self.design.nets.get(net, []):
                if inst == "PIN":
                    return pin
            driver = self.driver(net)
            if driver is None:
                return None
            master = self.design.components[driver[0]]["master"]
            source = "CLK" if master.startswith("ICG") else "A"
            net = self.design.net_of.get((driver[0], source))
            if net is None:
                return None
        return None

    def scan_hop(self, net, port):
        """The scan inputs and the scan output that a net reaches through buffers and inverters."""
        following = []
        ended = False
        nets = [net]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen or len(seen) > 64:
                continue
            seen.add(net)
            for inst, pin in self.design.nets.get(net, []):
                if inst == "PIN":
                    ended = ended or pin == port
                elif pin == "SI":
                    following.append(inst)
                elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", self.design.components[inst]["master"]):
                    output = self.design.net_of.get((inst, "Y"))
                    if output:
                        nets.append(output)
        return following, ended

    def check_chains(self):
        count = int(self.settings["scan_chain_count"])
        pclk_chain = int(self.settings["scan_pclk_chain"])
        chained = set()
        for chain in range(count):
            net = self.design.net_of.get(("PIN", f"scan_in[{chain}]"))
            flops = []
            ended = False
            while net is not None and len(flops) <= len(self.design.components):
                following, ended = self.scan_hop(net, f"scan_out[{chain}]")
                if ended or len(following) != 1:
                    break
                flops.append(following[0])
                net = self.design.net_of.get((following[0], "QN"))
            self.expect(ended and flops, f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            if not flops:
                continue
            chained.update(flops)
            domain = "pclk" if chain == pclk_chain else "clk"
            strangers = [flop for flop in flops if self.clock_port(self.design.net_of.get((flop, "CLK"))) != domain]
            self.expect(not strangers, f"chain {chain} holds {len(strangers)} flops not on {domain}, such as {strangers[:2]}")
            self.expect(not re.search(r"\.stage1(\$|$)", flops[-1]), f"chain {chain} ends on the synchronizer stage {flops[-1]}")
            print(f"chain {chain}: {len(flops)} flops on {domain}")
        scan_flops = {name for name, part in self.design.components.items() if part["master"].startswith("SDFH")}
        self.expect(scan_flops == chained, f"{len(scan_flops - chained)} scan flops lie on no chain")

    # routing layers
    def check_layers(self):
        low, high = self.settings["min_routing_layer"], self.settings["max_routing_layer"]
        self.expect((low, high) == ("M2", "M7"), f"signal routing on {low} to {high}, M2 to M7 expected")
        allowed = LAYER_ORDER[LAYER_ORDER.index(low):LAYER_ORDER.index(high) + 1]
        wrong = [name for name, pin in self.design.pins.items() if not pin["supply"] and pin["layer"] not in allowed]
        self.expect(not wrong, f"signal pins outside {low} to {high}: {wrong[:4]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--only", action="append", choices=GROUPS)
    parser.add_argument("--legal", action="store_true", help="the placement is legalized")
    parser.add_argument("--revision", type=int, choices=[1, 2], default=1, help="pin plan of this layout revision")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    checker = Checker(Design(args.def_file), settings, read_lef(lefs), args.legal, args.revision)
    for group in args.only or GROUPS:
        getattr(checker, f"check_{group}")()
    for failure in checker.failures:
        print(f"FAIL {failure}")
    print(f"{checker.passed} passed, {len(checker.failures)} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
