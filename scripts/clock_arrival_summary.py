#!/usr/bin/env python3
"""Mean, earliest, latest and spread of clock arrival by clock and sink kind.

Reads the tables of scripts/clock_arrival.tcl (pin, clock, kind, corner,
early_ps, late_ps, arrival_ps; arrival midway between early and late) and
prints a line for each clock, kind and corner. Exit status 2 when a table is
missing or a line does not parse.
"""
import sys


def main():
    if len(sys.argv) < 2:
        print('usage: clock_arrival_summary.py TABLE...')
        return 2
    groups = {}
    for path in sys.argv[1:]:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f'clock arrival summary: cannot read {path}: {error}')
            return 2
        if not lines or lines[0].split('\t') != ['pin', 'clock', 'kind', 'corner', 'early_ps', 'late_ps', 'arrival_ps']:
            print(f'clock arrival summary: {path} has not the header of clock_arrival.tcl')
            return 2
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split('\t')
            try:
                pin, clock, kind, corner = fields[:4]
                arrival = float(fields[6])
            except (ValueError, IndexError):
                print(f'clock arrival summary: {path} line {number} does not parse: {line!r}')
                return 2
            groups.setdefault((clock, kind, corner), []).append(arrival)
    if not groups:
        print('clock arrival summary: no sink in the tables')
        return 2
    order = {'SS': 0, 'TT': 1, 'FF': 2}
    for (clock, kind, corner), values in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], order.get(item[0][2], 9))):
        mean = sum(values) / len(values)
        print(f'{clock}\t{kind}\t{corner}\t{len(values)} sinks\tmean {mean:.1f} ps\t'
              f'{min(values):.1f} to {max(values):.1f} ps\tspread {max(values) - min(values):.1f} ps')
    return 0


if __name__ == '__main__':
    sys.exit(main())
