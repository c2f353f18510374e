#!/usr/bin/env python3
"""Spare clusters of a routed layout by the unit around them, with their kinds
and their share of the placed cells. A cluster belongs to the unit that owns
most registers within the radius; logic cells carry no unit in the flat netlist."""

import argparse
import collections
import math
import re
import sys

UNITS = [
    (r"^g_lane\[", "demapper lanes"),
    (r"^u_rx_(capture|control)\.", "receive capture and control"),
    (r"^u_llr_pack\.", "pack crossbar and window"),
    (r"^u_realign\.", "realign write path and gather"),
    (r"^u_tx_(unpack|buffer)\.", "transmit unpack, Gray map and buffer"),
    (r"^u_apb_regs\.", "APB registers"),
    (r"^u_config_sync\.", "configuration transfer"),
]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(f"FLOW FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--radius", type=float, default=12.0)
    parser.add_argument("--used", help="spares_used.tsv of a metal-only change")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error}")
    units_per_micron = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    spares = []
    registers = []
    placed = 0
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        master = match.group(2)
        x = int(match.group(3)) / units_per_micron
        y = int(match.group(4)) / units_per_micron
        if master.startswith(PHYSICAL) or master.startswith("fakeram"):
            continue
        placed += 1
        if name.startswith("spare_"):
            spares.append((name, master, x, y))
        elif master.startswith(("SDFH", "DFF")):
            for pattern, unit in UNITS:
                if re.match(pattern, name):
                    registers.append((unit, x, y))
                    break
    if not spares:
        fail("no spare cells in the layout")

    clusters = collections.defaultdict(list)
    for name, master, x, y in spares:
        clusters[name.rsplit("_", 2)[0]].append((name, master, x, y))
    region_of = {}
    for cluster, members in clusters.items():
        cx = sum(member[2] for member in members) / len(members)
        cy = sum(member[3] for member in members) / len(members)
        votes = collections.Counter(unit for unit, x, y in registers if math.hypot(x - cx, y - cy) <= args.radius)
        region_of[cluster] = votes.most_common(1)[0][0] if votes else "no registers within reach"

    kinds = sorted({re.sub(r"_ASAP7.*", "", master) for name, master, x, y in spares})
    rows = collections.defaultdict(collections.Counter)
    cluster_count = collections.Counter()
    for cluster, members in clusters.items():
        region = region_of[cluster]
        cluster_count[region] += 1
        for name, master, x, y in members:
            rows[region][re.sub(r"_ASAP7.*", "", master)] += 1
    lines = ["region\tclusters\t" + "\t".join(kinds) + "\tspare cells"]
    for region in sorted(rows):
        counts = [rows[region][kind] for kind in kinds]
        lines.append(f"{region}\t{cluster_count[region]}\t" + "\t".join(map(str, counts)) + f"\t{sum(counts)}")
    if args.used:
        try:
            used_rows = [line.rstrip("\n").split("\t") for line in open(args.used)][1:]
        except OSError as error:
            fail(f"cannot read {args.used}: {error}")
        used = collections.defaultdict(collections.Counter)
        for row in used_rows:
            cluster = row[0].rsplit("_", 2)[0]
            if cluster not in region_of:
                fail(f"spare {row[0]} is not in the layout")
            used[region_of[cluster]][re.sub(r"_ASAP7.*", "", row[1])] += 1
        lines.append("")
        lines.append("region\tclusters used\t" + "\t".join(kinds) + "\tspares used")
        for region in sorted(used):
            counts = [used[region][kind] for kind in kinds]
            clusters_used = len({row[0].rsplit("_", 2)[0] for row in used_rows
                                 if region_of[row[0].rsplit("_", 2)[0]] == region})
            lines.append(f"{region}\t{clusters_used}\t" + "\t".join(map(str, counts)) + f"\t{sum(counts)}")
        lines.append(f"spares used {len(used_rows)} of {len(spares) - 2 * len(clusters)}")
    total = len(spares)
    lines.append("")
    lines.append(f"spare cells {total} in {len(clusters)} clusters, of {placed} placed cells ({100.0 * total / placed:.2f}%)")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
