#!/usr/bin/env python3
"""The clock network's share of a sign-off power run.

Reads the per-instance table that sign-off's power check writes
(power/instances.tsv: instance, cell, internal, switching, leakage and total
power in watts) and sums the clock tree's cells: the buffers that the tree
builder and the flow put on the clock nets (instances named clkbuf*) and the
integrated clock gates (ICG cells). A cell's switching power is that of the
net it drives, so the buffers' sum holds the clock wires' power too; the
register clock pins' internal power stays with the registers. Logic is every
instance but the SRAM macros, named by --macro.

Exit status 0 with the report written, 2 when the table is missing, a line
does not parse, or no clock cell is found.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--instances', required=True, help="sign-off's power/instances.tsv")
    parser.add_argument('--macro', action='append', default=[], help='a macro cell, left out of logic')
    parser.add_argument('--report', help='file to write the report to as well')
    args = parser.parse_args()

    try:
        lines = open(args.instances).read().splitlines()
    except OSError as error:
        print(f'clock power: cannot read {args.instances}: {error}')
        return 2
    if not lines or lines[0].split('\t')[:2] != ['instance', 'cell']:
        print(f'clock power: {args.instances} has no header line "instance<TAB>cell..."')
        return 2

    groups = {'clock buffers': [0, 0.0], 'clock gates': [0, 0.0]}
    logic = 0.0
    macros = 0.0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split('\t')
        if len(fields) != 6:
            print(f'clock power: line {number} does not parse: {line!r}')
            return 2
        name, cell = fields[0], fields[1]
        try:
            total = float(fields[5])
        except ValueError:
            print(f'clock power: line {number} has no total power: {line!r}')
            return 2
        if cell in args.macro:
            macros += total
            continue
        logic += total
        if name.startswith('clkbuf'):
            groups['clock buffers'][0] += 1
            groups['clock buffers'][1] += total
        elif cell.startswith('ICG'):
            groups['clock gates'][0] += 1
            groups['clock gates'][1] += total

    if groups['clock buffers'][0] == 0:
        print(f'clock power: no clock buffer (clkbuf*) in {args.instances}')
        return 2
    network = sum(power for _, power in groups.values())
    out = [f'clock power from {args.instances}']
    for label, (count, power) in groups.items():
        out.append(f'{label}: {count} cells, {power * 1e3:.3f} mW')
    out.append(f'clock network: {network * 1e3:.3f} mW of {logic * 1e3:.3f} mW logic '
               f'({100.0 * network / logic:.1f}%); macros {macros * 1e3:.3f} mW')
    text = '\n'.join(out) + '\n'
    sys.stdout.write(text)
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
