#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports of its top turned into wires."""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.compile(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", re.M | re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports: module {top} not found")

    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    new_header = f"module {top} (" + ",\n    ".join(kept) + ");"
    text = text[: match.start()] + new_header + text[match.end():]

    # The declarations lie between the header and the end of the module
    body_start = match.start() + len(new_header)
    body_end = text.find("\nendmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not an output of {top}")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to drop")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as channel:
        text = channel.read()
    text = drop_ports(text, args.top, args.port)
    with open(args.out, "w") as channel:
        channel.write(text)


if __name__ == "__main__":
    main()
