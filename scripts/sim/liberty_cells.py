#!/usr/bin/env python3
"""Zero-delay simulation models of the standard cells that some netlists use,
made from the functions in the Liberty files."""

import argparse
import gzip
import re
import sys

ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
INSTANCE = re.compile(r'^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(')

# Physical cells with no signal pins
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        depth = 0
        cell = pin = group = None
        with open_text(path) as lines:
            for line in lines:
                opened = GROUP.match(line)
                if opened:
                    kind, args = opened.group(1), opened.group(2).strip().strip('"')
                    if depth == 1 and kind == 'cell':
                        cell = {'name': args, 'pins': {}, 'ff': None, 'latch': None, 'gating': None} \
                            if args in wanted and args not in cells else None
                    elif cell and depth == 2 and kind == 'pin':
                        pin = cell['pins'].setdefault(args, {})
                    elif cell and depth == 2 and kind in ('ff', 'latch'):
                        group = {'vars': [name.strip() for name in args.split(',')]}
                        cell[kind] = group
                elif cell and (pin is not None or group is not None):
                    attribute = ATTRIBUTE.match(line)
                    if attribute and depth == 3:
                        target = pin if pin is not None else group
                        target[attribute.group(1)] = attribute.group(2).strip()
                elif cell and depth == 2:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and attribute.group(1) == 'clock_gating_integrated_cell':
                        cell['gating'] = attribute.group(2).strip()

                depth += line.count('{') - line.count('}')
                if depth <= 2:
                    pin = group = None
                if depth <= 1 and cell:
                    cells[cell['name']] = cell
                    cell = None
    return cells


def expression(text):
    text = text.strip()
    if text in ('0', '1'):
        return "1'b" + text
    return text.replace('!', '~').replace('*', '&').replace('+', '|')


def clock_edge(clocked_on):
    clocked_on = clocked_on.strip().strip('()')
    if clocked_on.startswith('!'):
        return 'negedge', clocked_on[1:].strip(), "1'b0"
    return 'posedge', clocked_on, "1'b1"


def model(cell):
    name = cell['name']
    pins = cell['pins']
    inputs = sorted(pin for pin, attributes in pins.items() if attributes.get('direction') == 'input')
    outputs = sorted(pin for pin, attributes in pins.items() if attributes.get('direction') == 'output')
    ports = [f'input {pin}' for pin in inputs] + [f'output {pin}' for pin in outputs]
    sensitivity = ' or '.join(inputs)
    body = []

    if cell['ff']:
        ff = cell['ff']
        if 'clear' in ff or 'preset' in ff:
            raise ValueError(f'{name}: flops with clear or preset are not modelled')
        state, inverse = ff['vars']
        edge, clock, level = clock_edge(ff['clocked_on'])
        following = expression(ff['next_state'])
        # An edge to or from X loads X, unless the flop already holds the
        # value it would load.
        body += [f'  reg {state};',
                 f'  wire {inverse} = ~{state};',
                 f'  wire next_state = {following};',
                 f'  always @({edge} {clock})',
                 f"    {state} <= ({clock} === {level}) ? next_state : "
                 f"(({state} === next_state) ? {state} : 1'bx);"]
    elif cell['latch']:
        latch = cell['latch']
        state, inverse = latch['vars']
        enable = expression(latch['enable'])
        data = expression(latch['data_in'])
        body += [f'  reg {state};',
                 f'  wire {inverse} = ~{state};',
                 f'  always @({sensitivity})',
                 f"    if (({enable}) === 1'b1) {state} = {data};",
                 f"    else if (({enable}) !== 1'b0 && {state} !== ({data})) {state} = 1'bx;"]
    elif cell['gating']:
        if cell['gating'] != 'latch_posedge_precontrol':
            raise ValueError(f'{name}: clock gate {cell["gating"]} is not modelled')
        clock = next(pin for pin in inputs if pins[pin].get('clock_gate_clock_pin') == 'true')
        enables = [pin for pin in inputs if pin != clock]
        state = next(pin for pin, attributes in pins.items() if attributes.get('direction') == 'internal')
        enable = ' | '.join(enables)
        body += [f'  reg {state};',
                 f'  always @({sensitivity})',
                 f"    if ({clock} === 1'b0) {state} = {enable};",
                 f"    else if ({clock} !== 1'b1 && {state} !== ({enable})) {state} = 1'bx;"]

    for pin in outputs:
        function = pins[pin].get('function') or pins[pin].get('state_function')
        if function is None:
            raise ValueError(f'{name}: output {pin} has no function')
        body.append(f'  assign {pin} = {expression(function)};')

    return [f'module {name} ({", ".join(ports)});'] + body + ['endmodule', '']


def used_cells(netlists):
    names = set()
    for path in netlists:
        with open(path) as lines:
            for line in lines:
                found = INSTANCE.match(line)
                if found and found.group(1) not in ('module', 'input', 'output', 'wire', 'assign'):
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--known', nargs='*', default=[],
                        help='modules that other files define (tiles, memories)')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    wanted = used_cells(options.netlist) - set(options.known)
    defined = set()
    for path in options.netlist:
        with open(path) as lines:
            defined |= {line.split()[1].split('(')[0] for line in lines if line.startswith('module ')}
    wanted -= defined

    cells = read_cells(options.liberty, wanted)
    lines = [f'// Cell models from Liberty functions, written by scripts/sim/liberty_cells.py', '']
    missing = []
    for name in sorted(wanted):
        if name in cells:
            lines += model(cells[name])
        elif PHYSICAL.match(name):
            lines += [f'module {name} ();', 'endmodule', '']
        else:
            missing.append(name)
    if missing:
        sys.exit(f'liberty_cells: no Liberty function for {", ".join(missing)}')

    with open(options.out, 'w') as out:
        out.write('\n'.join(lines))
    print(f'liberty_cells: {len(wanted)} cells written to {options.out}')


if __name__ == '__main__':
    main()
