#!/usr/bin/env python3
"""Copy of a flat netlist in which the buffer that drives one net is an
inverter of the same size, a known bad input for the equivalence check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--net", required=True, help="net or port bit, such as lane_credit[0]")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as channel:
        text = channel.read()

    # A buffer instance whose output pin Y is on the net
    instance = re.compile(
        r"^(\s*)BUF(x\w+?)(_ASAP7_75t_\w+)(\s+\S+\s*\([^;]*?\.Y\(" + re.escape(args.net) + r"\)\s*\)\s*;)",
        re.M | re.S,
    )
    matches = list(instance.finditer(text))
    if len(matches) != 1:
        sys.exit(f"swap_cell: {len(matches)} buffers drive {args.net}, expected exactly one")

    match = matches[0]
    size = match.group(2).rstrip("f")
    inverter = f"INV{size}{match.group(3)}"
    text = text[: match.start()] + match.group(1) + inverter + match.group(4) + text[match.end():]
    print(f"swap_cell: BUF{match.group(2)}{match.group(3)} driving {args.net} is now {inverter}")

    with open(args.out, "w") as channel:
        channel.write(text)


if __name__ == "__main__":
    main()
