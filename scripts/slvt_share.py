#!/usr/bin/env python3
"""Share of SLVT cells among the placed standard cells of a DEF; exits 1 above the limit.

Taps, fill and decap cells are not counted.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    args = parser.parse_args()

    counts = {"SL": 0, "L": 0, "R": 0}
    in_components = False
    with open(args.def_file) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)_ASAP7_75t_(SL|L|R)\b", line)
                if match and not re.match(r"(TAPCELL|FILLER|DECAP)", match.group(1)):
                    counts[match.group(2)] += 1
    total = sum(counts.values())
    if not total:
        sys.exit("no standard cells found")
    share = 100.0 * counts["SL"] / total
    print(f"SLVT {counts['SL']} of {total} cells, {share:.1f}% (LVT {counts['L']}, RVT {counts['R']}), limit {args.limit:.0f}%")
    sys.exit(1 if share > args.limit else 0)


if __name__ == "__main__":
    main()
