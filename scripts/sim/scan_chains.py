#!/usr/bin/env python3
"""Chain lengths and inversions from a chain file of the scan stitch, as a
testbench include."""

import argparse
import re
import sys

CHAIN = re.compile(r'^chain (\d+) in (\S+) out (\S+) length (\d+) inverting (yes|no)$')
TILE = re.compile(r'^\s+tile (\S+) .* length (\d+) ')


def read_chains(path):
    chains = []
    chain = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip('\n')
            if not line.strip() or line.startswith('#'):
                continue
            header = CHAIN.match(line)
            if header:
                index, scan_in, scan_out, length, inverting = header.groups()
                chain = {'index': int(index), 'in': scan_in, 'out': scan_out, 'length': int(length),
                         'inverting': inverting == 'yes', 'tile': 0, 'flops': 0}
                chains.append(chain)
            elif chain is None:
                sys.exit(f'{path}:{number}: line outside a chain: {line}')
            elif line == 'end':
                chain = None
            elif TILE.match(line):
                chain['tile'] = int(TILE.match(line).group(2))
            elif line.lstrip().startswith('flop '):
                chain['flops'] += 1
            elif not line.lstrip().startswith('enable '):
                sys.exit(f'{path}:{number}: unknown line: {line}')
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('chains')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    chains = read_chains(options.chains)
    if not chains:
        sys.exit(f'{options.chains}: no chains')
    if [chain['index'] for chain in chains] != list(range(len(chains))):
        sys.exit(f'{options.chains}: chains are not numbered 0 to {len(chains) - 1} in order')

    # A file that lists its flops must count them right. A file of chain
    # lines alone is taken at its word, and the simulation judges it.
    for chain in chains:
        listed = chain['tile'] + chain['flops']
        if chain['flops'] and listed != chain['length']:
            sys.exit(f'{options.chains}: chain {chain["index"]} has length {chain["length"]} '
                     f'but lists {listed} flops')
        if chain['in'] != f'scan_in[{chain["index"]}]' or chain['out'] != f'scan_out[{chain["index"]}]':
            sys.exit(f'{options.chains}: chain {chain["index"]} runs from {chain["in"]} to {chain["out"]}')

    lengths = ', '.join(str(chain['length']) for chain in chains)
    inverting = ', '.join('1' if chain['inverting'] else '0' for chain in chains)
    with open(options.out, 'w') as out:
        out.write(f'// Chains of {options.chains}, written by scripts/sim/scan_chains.py\n')
        out.write(f'localparam int CHAINS = {len(chains)};\n')
        out.write(f'localparam int LENGTH [CHAINS] = \'{{{lengths}}};\n')
        out.write(f'localparam bit INVERTING [CHAINS] = \'{{{inverting}}};\n')
    print(f'scan_chains: {len(chains)} chains of {min(c["length"] for c in chains)} '
          f'to {max(c["length"] for c in chains)} flops')


if __name__ == '__main__':
    main()
