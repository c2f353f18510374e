#!/usr/bin/env python3
"""Copy of a flat netlist with instance pins tied to constants, one 'INSTANCE PIN VALUE' a line."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('ties')
    parser.add_argument('output')
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    ties = []
    with open(args.ties) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or not re.fullmatch(r"1'b[01]", words[2]):
                sys.exit(f'{args.ties}:{number}: expected INSTANCE PIN 1\'b0 or 1\'b1')
            ties.append(words)
    if not ties:
        sys.exit(f'{args.ties}: no pins to tie')

    edits = []
    for name, pin, value in ties:
        starts = [m.end() for m in re.finditer(r'^\s*\S+\s+' + re.escape(name) + r'\s', text, re.MULTILINE)]
        if len(starts) != 1:
            sys.exit(f'{args.netlist}: {len(starts)} instances named {name}')
        end = text.find(';', starts[0])
        connection = re.compile(r'\.' + re.escape(pin) + r'\s*\(\s*(.*?)\s*\)', re.DOTALL).search(text, starts[0], end)
        if connection is None:
            sys.exit(f'{args.netlist}: {name} has no pin {pin}')
        edits.append((connection.start(1), connection.end(1), value))
        print(f'{name} {pin} tied to {value}, was {connection.group(1)}')

    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    with open(args.output, 'w') as out:
        out.write(text)


if __name__ == '__main__':
    main()
