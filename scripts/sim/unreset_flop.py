#!/usr/bin/env python3
"""Copy of a netlist in which one flop takes its own output as data, so that
no reset reaches it and it keeps the X it starts with."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--flop', required=True, help='instance name, without the escape')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()

    # Instance header up to the end of its pin list
    header = re.compile(r'^ \S+ \\?' + re.escape(options.flop) + r' +\((.*?)\);', re.M | re.S)
    found = header.search(text)
    if not found:
        sys.exit(f'unreset_flop: no instance {options.flop} in {options.netlist}')
    pins = found.group(1)
    output = re.search(r'\.QN?\(([^)]*)\)', pins)
    data = re.search(r'\.D\(([^)]*)\)', pins)
    if not output or not data:
        sys.exit(f'unreset_flop: {options.flop} has no D and Q or QN pins')

    # QN back into D toggles the flop, and an X stays X
    pins = pins[:data.start(1)] + output.group(1) + pins[data.end(1):]
    text = text[:found.start(1)] + pins + text[found.end(1):]
    with open(options.out, 'w') as out:
        out.write(text)
    print(f'unreset_flop: {options.flop} now takes {output.group(1)} in place of {data.group(1)}')


if __name__ == '__main__':
    main()
