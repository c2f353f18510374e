#!/usr/bin/env python3
"""Zero-delay Verilog models of the library cells that a netlist instantiates, from their Liberty functions."""
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import netlist  # noqa: E402


def edge(text):
    expression = liberty.Expression(text)
    tree = expression.tree
    if tree[0] == 'var':
        return f'posedge {tree[1]}', None
    if tree[0] == 'not' and tree[1][0] == 'var':
        return f'negedge {tree[1][1]}', None
    return 'posedge clocked', expression.verilog()


def level(value, state):
    return {'L': "1'b0", 'H': "1'b1", 'N': state}.get(value)


def model(cell):
    lines = []
    ports = [f'input {p}' for p in cell.inputs()] + [f'output {p}' for p in cell.outputs()]
    lines.append(f'module {cell.name} ({", ".join(ports)});')

    for kind, (state, inverse), attrs in cell.sequential:
        lines.append(f'  reg {state};')
        lines.append(f'  wire {inverse} = ~{state};')
        if kind == 'ff':
            clock, clock_expression = edge(attrs['clocked_on'])
            if clock_expression:
                lines.append(f'  wire clocked = {clock_expression};')
            triggers = [clock]
            if 'clear' in attrs:
                lines.append(f'  wire clear = {liberty.Expression(attrs["clear"]).verilog()};')
                triggers.append('posedge clear')
            if 'preset' in attrs:
                lines.append(f'  wire preset = {liberty.Expression(attrs["preset"]).verilog()};')
                triggers.append('posedge preset')
            next_state = liberty.Expression(attrs['next_state']).verilog()
            lines.append(f'  always @({" or ".join(triggers)})')
            branches = []
            if 'clear' in attrs and 'preset' in attrs:
                both = level(attrs.get('clear_preset_var1', 'L'), state) or "1'bx"
                branches.append(f'if (clear && preset) {state} <= {both};')
            if 'clear' in attrs:
                branches.append(f'if (clear) {state} <= 1\'b0;')
            if 'preset' in attrs:
                branches.append(f'if (preset) {state} <= 1\'b1;')
            branches.append(f'{state} <= {next_state};')
            lines.append('    ' + '\n    else '.join(branches))
        else:
            enable = liberty.Expression(attrs['enable']).verilog()
            data = liberty.Expression(attrs['data_in']).verilog()
            lines.append(f'  always_latch if ({enable}) {state} = {data};')

    if cell.statetable:
        inputs, states, rows = cell.statetable
        for state in states:
            lines.append(f'  reg {state};')
        lines.append('  always_latch begin')
        first = True
        for row in rows:
            values, current, following = row
            terms = []
            for name, value in zip(inputs + states, values + current):
                if value in ('L', 'H'):
                    terms.append(f'{"!" if value == "L" else ""}{name}')
                elif value != '-':
                    raise ValueError(f'{cell.name}: statetable entry {value}')
            target = level(following[0], None)
            if target is None:
                continue
            condition = ' && '.join(terms) or "1'b1"
            lines.append(f'    {"if" if first else "else if"} ({condition}) {states[0]} = {target};')
            first = False
        lines.append('  end')

    for pin in cell.outputs():
        function = cell.output_function(pin)
        if function is None:
            raise ValueError(f'{cell.name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {liberty.Expression(function).verilog()};')
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7'))
    parser.add_argument('--lib', action='append', default=[], help='Liberty file, in place of the platform list')
    parser.add_argument('--model', action='append', default=[], help='cell with a model of its own')
    args = parser.parse_args()

    design = netlist.Netlist(args.netlist)
    wanted = set(design.masters()) - set(args.model)
    cells = liberty.read_cells(args.lib or liberty.default_libraries(args.platform), wanted)

    # physical cells (taps, fill, decap) have no Liberty view and no connections
    empty = []
    for name in sorted(wanted - set(cells)):
        if any(design.instances_of(name, connected=True)):
            sys.exit(f'cell {name} has connections but no Liberty function')
        empty.append(name)

    with open(args.output, 'w') as out:
        for name in sorted(cells):
            out.write(model(cells[name]) + '\n\n')
        for name in empty:
            out.write(f'module {name} ();\nendmodule\n\n')
    print(f'{len(cells)} cell models and {len(empty)} empty physical cells written to {args.output}')


if __name__ == '__main__':
    main()
