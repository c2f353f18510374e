#!/usr/bin/env python3
"""Expected length and polarity of each scan chain, for the shift testbench."""
import argparse
import itertools
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import netlist  # noqa: E402


def classify(cell):
    """'buffer', 'inverter', 'scan' (with the polarity from SI to its output) or None."""
    outputs = cell.outputs()
    if len(outputs) != 1:
        return None
    function = cell.output_function(outputs[0])
    if function is None:
        return None
    output = liberty.Expression(function)
    inputs = cell.inputs()
    if not cell.sequential and len(inputs) == 1:
        values = [output.evaluate({inputs[0]: v}) for v in (0, 1)]
        return {(0, 1): ('buffer', 0), (1, 0): ('inverter', 1)}.get(tuple(values))
    if 'SI' in inputs and 'SE' in inputs and len(cell.sequential) == 1:
        kind, (state, inverse), attrs = cell.sequential[0]
        if kind != 'ff':
            return None
        next_state = liberty.Expression(attrs['next_state'])
        others = [p for p in next_state.variables() if p not in ('SE', 'SI')]
        polarities = set()
        for si, rest in itertools.product((0, 1), itertools.product((0, 1), repeat=len(others))):
            values = dict(zip(others, rest), SE=1, SI=si)
            held = next_state.evaluate(values)
            polarities.add(output.evaluate({state: held, inverse: 1 - held}) ^ si)
        if len(polarities) == 1:
            return ('scan', polarities.pop())
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('record', help='chain list written at stitching')
    parser.add_argument('output')
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7'))
    parser.add_argument('--lib', action='append', default=[])
    args = parser.parse_args()

    recorded = {}
    with open(args.record) as handle:
        for line in handle:
            match = re.match(r'chain (\d+): (\d+) flops', line)
            if match:
                recorded[int(match.group(1))] = int(match.group(2))

    design = netlist.Netlist(args.netlist)
    cells = liberty.read_cells(args.lib or liberty.default_libraries(args.platform), design.masters())
    roles = {name: classify(cell) for name, cell in cells.items()}

    sinks = {}
    for instance in design.instances:
        role = roles.get(instance.master)
        if role is None:
            continue
        if role[0] == 'scan':
            pin = 'SI'
        else:
            pin = cells[instance.master].inputs()[0]
        net = instance.pins.get(pin)
        if net:
            sinks.setdefault(net, []).append((instance, role))
    aliases = {}
    for left, right in design.assigns:
        aliases.setdefault(right, []).append(left)

    # follow buffers and inverters from a net to the next scan input or a scan_out port
    def next_stage(net):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith('scan_out['):
                found.append((current, None, parity))
            for alias in aliases.get(current, []):
                queue.append((alias, parity))
            for instance, (kind, inversion) in sinks.get(current, []):
                if kind == 'scan':
                    found.append((None, instance, parity))
                else:
                    output = cells[instance.master].outputs()[0]
                    if instance.pins.get(output):
                        queue.append((instance.pins[output], parity ^ inversion))
        return found

    problems = 0
    on_chains = 0
    with open(args.output, 'w') as out:
        for chain in sorted(recorded):
            net = f'scan_in[{chain}]'
            flops = 0
            parity = 0
            end = None
            visited = set()
            while True:
                stages = next_stage(net)
                if len(stages) != 1:
                    end = f'{len(stages)} successors after {flops} flops'
                    break
                port, instance, inversion = stages[0]
                parity ^= inversion
                if port:
                    end = port
                    break
                if instance.name in visited:
                    end = f'a loop at {instance.name}'
                    break
                visited.add(instance.name)
                flops += 1
                parity ^= roles[instance.master][1]
                output = cells[instance.master].outputs()[0]
                net = instance.pins.get(output)
                if not net:
                    end = f'an open output at {instance.name}'
                    break
            traced = end == f'scan_out[{chain}]'
            on_chains += flops if traced else 0
            if not traced or flops != recorded[chain]:
                problems += 1
                print(f'chain {chain}: traced {flops} flops to {end}, recorded {recorded[chain]}')
            polarity = parity if traced else -1
            out.write(f'{chain} {recorded[chain]} {polarity}\n')
    scan_flops = sum(1 for instance in design.instances if (roles.get(instance.master) or ('',))[0] == 'scan')
    print(f'{len(recorded)} chains traced, {problems} differ from the record, '
          f'{on_chains} of {scan_flops} scan flops on complete chains')


if __name__ == '__main__':
    main()
