#!/usr/bin/env python3
"""Copy of a stitched netlist with broken scan chains, which the shift test must reject."""
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_INPUT = re.compile(r'\.SI\s*\(\s*(.*?)\s*\)\s*(?=[,)])', re.DOTALL)


def chain_flops(design, chain):
    """Flops of a chain in shift order, as long as each QN drives the next SI directly."""
    by_input = {}
    for instance in design.instances:
        if 'SI' in instance.pins and 'QN' in instance.pins:
            by_input.setdefault(instance.pins['SI'], []).append(instance)
    flops = []
    net = f'scan_in[{chain}]'
    while len(by_input.get(net, [])) == 1:
        flop = by_input[net][0]
        flops.append(flop)
        net = flop.pins['QN']
    return flops


def scan_input_text(design, instance):
    return SCAN_INPUT.search(design.text, instance.start, instance.end)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--swap', nargs=2, type=int, metavar='CHAIN', help='exchange the loads of two scan_in ports')
    parser.add_argument('--skip', type=int, metavar='CHAIN', help='bypass a flop in the middle of a chain')
    parser.add_argument('--cut', type=int, metavar='CHAIN', help='tie a scan input in the middle of a chain low')
    args = parser.parse_args()

    design = netlist.Netlist(args.netlist)
    edits = []

    if args.skip is not None:
        flops = chain_flops(design, args.skip)
        if len(flops) < 3:
            sys.exit(f'chain {args.skip}: too few directly stitched flops to bypass one')
        middle = len(flops) // 2
        source = scan_input_text(design, flops[middle])
        target = scan_input_text(design, flops[middle + 1])
        edits.append((target.start(1), target.end(1), source.group(1)))
        print(f'chain {args.skip}: {flops[middle].name} bypassed')

    if args.cut is not None:
        flops = chain_flops(design, args.cut)
        if len(flops) < 2:
            sys.exit(f'chain {args.cut}: too few directly stitched flops to cut')
        target = scan_input_text(design, flops[len(flops) // 2])
        edits.append((target.start(1), target.end(1), "1'b0"))
        print(f'chain {args.cut}: scan input of {flops[len(flops) // 2].name} tied low')

    if args.swap:
        first, second = (f'scan_in[{c}]' for c in args.swap)
        swapped = {first: second, second: first}
        count = 0
        for instance in design.instances:
            for match in re.finditer(r'\(\s*(scan_in\s*\[\s*\d+\s*\])\s*\)', design.text[instance.start:instance.end]):
                name = re.sub(r'\s', '', match.group(1))
                if name in swapped:
                    start = instance.start + match.start(1)
                    edits.append((start, instance.start + match.end(1), swapped[name]))
                    count += 1
        if count < 2:
            sys.exit(f'found {count} loads of {first} and {second}')
        print(f'loads of {first} and {second} exchanged')

    # an escaped name ends at white space, so it keeps one before the parenthesis
    text = design.text
    for start, end, replacement in sorted(edits, reverse=True):
        if replacement.startswith('\\'):
            replacement += ' '
        text = text[:start] + replacement + text[end:]
    with open(args.output, 'w') as out:
        out.write(text)


if __name__ == '__main__':
    main()
