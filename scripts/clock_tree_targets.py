#!/usr/bin/env python3
"""A level's clock tree against its own targets.

Reads the clock arrival tables of scripts/clock_arrival.tcl (one a corner) and
the tree report of scripts/clock_tree_levels.tcl, and checks:

* the mean arrival of one clock over its registers, at one corner, at most
  --mean-limit ps;
* at every corner given, every SRAM bank on that clock takes its edge before
  the earliest register on it (--bank-lead ps ahead at least);
* the tree's clock buffers and inverters, at most --buffer-limit.

Prints each figure and a line FLOW PASS or FLOW FAIL. Exit status 0 when
every target is met, 1 when one is missed, 2 when an input is missing, lacks
a figure or has a line that does not parse.
"""
import argparse
import re
import sys

COLUMNS = ['pin', 'clock', 'kind', 'corner', 'early_ps', 'late_ps', 'arrival_ps']


class InputError(Exception):
    pass


def read_table(path, clock):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f'cannot read {path}: {error}')
    if not lines or lines[0].split('\t') != COLUMNS:
        raise InputError(f'{path} has not the header of clock_arrival.tcl')
    corners = set()
    registers = []
    banks = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split('\t')
        if len(fields) != len(COLUMNS):
            raise InputError(f'{path} line {number} does not parse: {line!r}')
        pin, pin_clock, kind, corner = fields[:4]
        try:
            arrival = float(fields[6])
        except ValueError:
            raise InputError(f'{path} line {number} does not parse: {line!r}')
        if kind not in ('register', 'macro'):
            raise InputError(f'{path} line {number}: unknown sink kind {kind!r}')
        corners.add(corner)
        if pin_clock != clock:
            continue
        (registers if kind == 'register' else banks).append((arrival, pin))
    if len(corners) != 1:
        raise InputError(f'{path} holds {len(corners)} corners, not one')
    if not registers:
        raise InputError(f'{path} has no register on {clock}')
    return corners.pop(), registers, banks


def read_buffers(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f'cannot read {path}: {error}')
    found = re.findall(r'^clock buffers and inverters: (\d+);', text, re.MULTILINE)
    if len(found) != 1:
        raise InputError(f'{path} has no single line of clock buffers and inverters')
    return int(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--arrival', action='append', required=True, help='clock arrival table of one corner')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--mean-corner', default='SS')
    parser.add_argument('--mean-limit', type=float, required=True, help='ps')
    parser.add_argument('--bank-lead', type=float, default=0.0, help='ps')
    parser.add_argument('--tree', required=True, help='tree report of clock_tree_levels.tcl')
    parser.add_argument('--buffer-limit', type=int, required=True)
    parser.add_argument('--report')
    args = parser.parse_args()

    lines = []
    missed = 0
    try:
        tables = [read_table(path, args.clock) for path in args.arrival]
        buffers = read_buffers(args.tree)
    except InputError as error:
        print(f'clock tree targets: {error}')
        return 2
    corners = [corner for corner, _, _ in tables]
    if len(set(corners)) != len(corners):
        print(f'clock tree targets: a corner is given twice ({", ".join(corners)})')
        return 2
    if args.mean_corner not in corners:
        print(f'clock tree targets: no table of the corner {args.mean_corner}')
        return 2
    for corner, registers, banks in tables:
        earliest, earliest_pin = min(registers)
        mean = sum(arrival for arrival, _ in registers) / len(registers)
        if corner == args.mean_corner:
            verdict = 'met' if mean <= args.mean_limit else 'MISSED'
            missed += verdict != 'met'
            lines.append(f'{args.clock} register mean at {corner}: {mean:.1f} ps over {len(registers)} registers, '
                         f'limit {args.mean_limit:.1f} ps: {verdict}')
        if not banks:
            lines.append(f'{corner}: no bank on {args.clock}')
            continue
        latest, latest_pin = max(banks)
        late = [pin for arrival, pin in sorted(banks) if arrival > earliest - args.bank_lead]
        verdict = 'met' if not late else 'MISSED'
        missed += verdict != 'met'
        lines.append(f'{corner}: latest of {len(banks)} banks {latest:.1f} ps ({latest_pin}), earliest register '
                     f'{earliest:.1f} ps ({earliest_pin}), lead {earliest - latest:.1f} ps, '
                     f'at least {args.bank_lead:.1f}: {verdict}')
        for pin in late:
            lines.append(f'  bank not ahead: {pin}')
    verdict = 'met' if buffers <= args.buffer_limit else 'MISSED'
    missed += verdict != 'met'
    lines.append(f'clock buffers and inverters: {buffers}, limit {args.buffer_limit}: {verdict}')
    lines.append(f'FLOW FAIL: {missed} clock tree targets missed' if missed else 'FLOW PASS: every clock tree target met')
    text = '\n'.join(lines) + '\n'
    print(text, end='')
    if args.report:
        with open(args.report, 'w') as out:
            out.write(text)
    return 1 if missed else 0


if __name__ == '__main__':
    sys.exit(main())
