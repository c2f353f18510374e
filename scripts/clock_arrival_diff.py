#!/usr/bin/env python3
"""Clock arrival at each register and SRAM clock pin, rev 2 against rev 1."""
import argparse
import csv
import sys

COLUMNS = ["pin", "clock", "kind", "corner", "arrival_ps"]
SHOWN = 20


class TableError(Exception):
    pass


def fail(message):
    print(f"FLOW FAIL: {message}")
    sys.exit(1)


def read_arrivals(path):
    arrivals = {}
    corners = set()
    with open(path, newline="") as source:
        rows = csv.reader(source, delimiter="\t")
        header = next(rows, None)
        if header is None or any(column not in header for column in COLUMNS):
            raise TableError(f"the header lacks one of {', '.join(COLUMNS)}")
        index = {column: header.index(column) for column in COLUMNS}
        for row in rows:
            if not row:
                continue
            if len(row) != len(header):
                raise TableError(f"line {rows.line_num} has {len(row)} fields, the header {len(header)}")
            key = (row[index["pin"]], row[index["clock"]])
            if key in arrivals:
                raise TableError(f"line {rows.line_num}: {key[0]} of {key[1]} twice")
            try:
                arrivals[key] = (row[index["kind"]], float(row[index["arrival_ps"]]))
            except ValueError:
                raise TableError(f"line {rows.line_num}: arrival '{row[index['arrival_ps']]}' is not a number")
            corners.add(row[index["corner"]])
    if not arrivals:
        raise TableError("no arrivals")
    if len(corners) > 1:
        raise TableError(f"arrivals of several corners: {', '.join(sorted(corners))}")
    return arrivals, corners.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--limit", type=float, default=5.0, help="largest change in ps")
    parser.add_argument("--report")
    args = parser.parse_args()

    tables = []
    for path in (args.before, args.after):
        try:
            tables.append(read_arrivals(path))
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        except (TableError, UnicodeDecodeError, csv.Error) as error:
            fail(f"cannot parse {path}: {error}")
    (before, corner), (after, after_corner) = tables
    if corner != after_corner:
        fail(f"{args.before} holds arrivals at {corner} and {args.after} at {after_corner}")

    # rounded, so that a change of exactly the limit passes
    differences = [(round(after[key][1] - before[key][1], 6), key) for key in before.keys() & after.keys()]
    differences.sort(key=lambda item: (-abs(item[0]), item[1]))
    over = [(difference, key) for difference, key in differences if abs(difference) > args.limit]
    lost = sorted(before.keys() - after.keys())
    new = sorted(after.keys() - before.keys())

    summary = [f"corner\t{corner}", f"pins compared\t{len(differences)}"]
    if differences:
        difference, (pin, clock) = differences[0]
        summary.append(f"largest change\t{difference:+.2f} ps\t{pin}\t{clock}")
    summary.append(f"over {args.limit:g} ps\t{len(over)}")
    summary.append(f"only in rev 1\t{len(lost)}")
    summary.append(f"only in rev 2\t{len(new)}")

    full = []
    listing = []
    lists = [
        ("over the limit", [f"{pin}\t{clock}\t{before[pin, clock][0]}\t{difference:+.2f}"
                            for difference, (pin, clock) in over]),
        ("only in rev 1", [f"{pin}\t{clock}\t{before[pin, clock][0]}\t{before[pin, clock][1]:.2f}"
                           for pin, clock in lost]),
        ("only in rev 2", [f"{pin}\t{clock}\t{after[pin, clock][0]}\t{after[pin, clock][1]:.2f}"
                           for pin, clock in new]),
    ]
    for title, rows in lists:
        if not rows:
            continue
        full += ["", title] + rows
        listing += ["", title] + rows[:SHOWN]
        if len(rows) > SHOWN:
            listing.append(f"... {len(rows) - SHOWN} more in the report")

    if args.report:
        table = ["", "pin\tclock\tkind\tbefore_ps\tafter_ps\tdifference_ps"]
        for difference, (pin, clock) in differences:
            table.append(f"{pin}\t{clock}\t{before[pin, clock][0]}\t{before[pin, clock][1]:.2f}\t"
                         f"{after[pin, clock][1]:.2f}\t{difference:+.2f}")
        with open(args.report, "w") as report:
            report.write("\n".join(summary + full + table) + "\n")
    print("\n".join(summary + listing))

    failures = []
    if over:
        failures.append(f"{len(over)} clock pins changed arrival by more than {args.limit:g} ps")
    if lost:
        failures.append(f"{len(lost)} clock pins of rev 1 are missing in rev 2")
    if failures:
        fail(" and ".join(failures) + f" at {corner}")
    print(f"clock arrival: {len(differences)} pins within {args.limit:g} ps at {corner}")


if __name__ == "__main__":
    main()
