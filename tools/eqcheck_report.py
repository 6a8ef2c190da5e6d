#!/usr/bin/env python3
"""Verdict, claim and differing points of an eqcheck report (report.json)."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--expect", metavar="POINT",
                        help="exit 0 only if the report shows a difference at this point")
    args = parser.parse_args()

    try:
        with open(args.report) as channel:
            report = json.load(channel)
    except (OSError, ValueError) as error:
        print(f"  no report: {error}")
        sys.exit(1)

    print(f"  verdict: {report.get('verdict')} (exit {report.get('exit_code')})")
    if report.get("why"):
        print(f"  why: {report['why']}")
    for assumption in report.get("assumes", []):
        print(f"  assumes: {assumption}")
    counted = report.get("counted", {})
    if counted:
        print(f"  compared: {counted.get('outputs_compared')} outputs, "
              f"{counted.get('box_pins_compared')} macro pins, registers {counted.get('stores')}")

    points = []
    for difference in report.get("comparison", {}).get("differences", []):
        points.append(difference.get("golden"))
        print(f"  differs: {difference.get('golden')} (netlist {difference.get('candidate')}, "
              f"frame {difference.get('frames')})")

    if args.expect is not None:
        sys.exit(0 if report.get("exit_code") == 1 and args.expect in points else 1)


if __name__ == "__main__":
    main()
