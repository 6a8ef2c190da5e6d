#!/usr/bin/env python3
"""Hold each level's placed summary to the targets that sign-off doesn't judge at this stage."""
import argparse
import re
import sys

SLVT_MAX_PCT = 32.0


def read_pending(path):
    keys = set()
    if path:
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def summary(path):
    text = open(path).read()
    figures = {}
    patterns = {
        "cells": r"^standard cells\s+(\d+)",
        "slvt_pct": r"^SLVT cells\s+\d+\s+([\d.]+)%",
        "wns_ps": r"^worst setup slack\s+(-?[\d.]+) ps",
        "tns_ps": r"^total negative slack\s+(-?[\d.]+) ps",
        "utilization_pct": r"^utilization\s+([\d.]+)%",
        "hold_ps": r"^worst hold slack\s+(-?[\d.]+) ps",
    }
    for name, pattern in patterns.items():
        found = re.findall(pattern, text, re.M)
        if found:
            figures[name] = float(found[-1])
    errors = re.findall(r"^\[ERROR [A-Z]+-\d+\].*$", text, re.M)
    return figures, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "LOG"), required=True)
    parser.add_argument("--routed", nargs=4, action="append", default=[], metavar=("NAME", "LOG", "DRC", "CHECKS"),
                        help="a routed level: its routing log, the router's DRC report (empty when clean) "
                             "and the routed checks report")
    parser.add_argument("--pending")
    args = parser.parse_args()
    pending = read_pending(args.pending)
    failures = 0

    def check(key, ok, what):
        nonlocal failures
        verdict = "PASS" if ok else ("OPEN" if key in pending else "FAIL")
        failures += verdict == "FAIL"
        print(f"{verdict} {key}: {what}")

    for level, log in args.level:
        figures, errors = summary(log)
        for name in ("cells", "slvt_pct", "wns_ps", "tns_ps", "utilization_pct"):
            check(f"flow_{level}_report", name in figures, f"{level}: {name} read from {log}")
        check(f"flow_{level}_errors", not errors, f"{level}: no tool errors" + (f" ({errors[0]})" if errors else ""))
        if "wns_ps" in figures:
            check(f"flow_{level}_setup", figures["wns_ps"] >= 0.0,
                  f"{level}: placed setup slack {figures['wns_ps']:.1f} ps, TNS {figures.get('tns_ps', 0):.1f} ps")
        if "slvt_pct" in figures:
            check(f"slvt_{level}", figures["slvt_pct"] <= SLVT_MAX_PCT,
                  f"{level}: SLVT {figures['slvt_pct']:.1f}% of cells against at most {SLVT_MAX_PCT:.0f}%")
    for level, log, drc, checks in args.routed:
        figures, errors = summary(log)
        check(f"flow_{level}_route_report", "wns_ps" in figures and "hold_ps" in figures,
              f"{level}: routed setup and hold read from {log}")
        check(f"flow_{level}_route_errors", not errors, f"{level}: no tool errors in routing")
        if "wns_ps" in figures:
            check(f"flow_{level}_route_setup", figures["wns_ps"] >= 0.0, f"{level}: routed setup slack {figures['wns_ps']:.1f} ps")
        if "hold_ps" in figures:
            check(f"flow_{level}_route_hold", figures["hold_ps"] >= 0.0, f"{level}: routed hold slack {figures['hold_ps']:.1f} ps")
        try:
            markers = [line for line in open(drc) if line.strip()]
            check(f"flow_{level}_route_drc", not markers, f"{level}: router DRC report, {len(markers)} lines")
        except OSError:
            check(f"flow_{level}_route_drc", False, f"{level}: router DRC report {drc} missing")
        try:
            text = open(checks).read()
            for name, key in (("unconstrained endpoints", "unconstrained"), ("supply nets not whole", "supply"),
                              ("unrouted nets", "unrouted"), ("illegal macros", "macros")):
                found = re.search(rf"^{name}\s+(\d+)$", text, re.M)
                check(f"flow_{level}_route_{key}", found is not None and int(found.group(1)) == 0,
                      f"{level}: {name} " + (found.group(1) if found else f"not read from {checks}"))
        except OSError:
            check(f"flow_{level}_route_checks", False, f"{level}: routed checks report {checks} missing")
    print(f"flow check: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
