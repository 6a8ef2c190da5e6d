#!/usr/bin/env python3
"""Judge the flat timing and shift group skew reports of the routed top."""
import argparse
import re
import sys

SKEW_MAX_PS = 120.0
TILES = 8
# Cells with a layout and no Liberty, which the timing links as empty boxes
PHYSICAL_ONLY = ("TAPCELL_", "FILLER", "DECAP")


def read_pending(path):
    keys = set()
    if path:
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def read_report(path):
    """The report's text and what is wrong with it as a whole."""
    try:
        text = open(path).read()
    except OSError:
        return "", [f"{path} missing"]
    faults = []
    if not text.rstrip().endswith("end of report"):
        faults.append(f"{path} is cut short")
    found = re.search(r"^tiles (\d+) linked as netlists", text, re.M)
    if not found:
        faults.append("no tile count")
    elif int(found.group(1)) != TILES:
        faults.append(f"{found.group(1)} tiles linked as netlists, not {TILES}")
    for master, count in re.findall(r"^empty boxes (\S+) (\d+)", text, re.M):
        if not master.startswith(PHYSICAL_ONLY):
            faults.append(f"{count} instances of {master} linked as empty boxes")
    found = re.search(r"^unannotated drivers \d+, with loads (\d+)", text, re.M)
    if not found:
        faults.append("no parasitic annotation count")
    elif int(found.group(1)):
        faults.append(f"{found.group(1)} loaded drivers without parasitics")
    return text, faults


def figure(text, pattern):
    found = re.search(pattern, text, re.M)
    return float(found.group(1)) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", nargs=3, action="append", default=[], metavar=("MODE", "CORNER", "REPORT"))
    parser.add_argument("--skew", nargs=2, action="append", default=[], metavar=("CORNER", "REPORT"))
    parser.add_argument("--pending")
    parser.add_argument("--summary", help="the verdicts alone, one line a key")
    args = parser.parse_args()
    pending = read_pending(args.pending)
    verdicts = []

    def check(key, ok, what):
        verdict = "PASS" if ok else ("OPEN" if key in pending else "FAIL")
        verdicts.append(f"{verdict} {key}: {what}")

    for mode, corner, path in args.flat:
        key = f"flat_timing_bfe_{mode}_{corner}"
        text, faults = read_report(path)
        slack = {}
        negative = {}
        for side in ("setup", "hold"):
            slack[side] = figure(text, rf"^worst {side} slack (-?[\d.]+) ps$")
            negative[side] = re.search(rf"^worst {side} slack -", text, re.M) is not None
            if slack[side] is None and text:
                faults.append(f"no worst {side} slack")
        check(f"{key}_report", not faults, f"{mode} at {corner}: " + ("; ".join(faults) or f"read from {path}"))
        for side in ("setup", "hold"):
            if faults:
                check(f"{key}_{side}", False, f"{mode} at {corner}: {side} not measured")
                continue
            boundary = re.search(rf"^worst {side} slack through a tile port (.+)$", text, re.M)
            total = figure(text, rf"^total negative {side} slack (-?[\d.]+) ps$")
            # A slack printed as -0.0 is negative by less than its rounding
            check(f"{key}_{side}", slack[side] >= 0.0 and not negative[side],
                  f"{mode} at {corner}: worst {side} slack {slack[side]:.1f} ps, TNS "
                  + (f"{total:.1f} ps" if total is not None else "?")
                  + f", through a tile port {boundary.group(1) if boundary else '?'}")

    for corner, path in args.skew:
        key = "shift_skew_bfe"
        text, faults = read_report(path)
        rows = {}
        for row in re.findall(r"^(\d)\s+(scan_clk\d)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)$", text, re.M):
            rows[int(row[0])] = row
        missing = [str(group) for group in range(4) if group not in rows]
        if missing and text:
            faults.append(f"no figures for group {', '.join(missing)}")
        check(f"{key}_{corner}_report", not faults, f"shift at {corner}: " + ("; ".join(faults) or f"read from {path}"))
        for group in range(4):
            name = f"{key}_group{group}_{corner}"
            if faults:
                check(name, False, f"group {group} at {corner}: not measured")
                continue
            _, clock, count, stray, _, _, spread = rows[group]
            if int(count) == 0:
                check(name, False, f"group {group} at {corner}: no register on {clock}")
                continue
            ok = float(spread) <= SKEW_MAX_PS and int(stray) == 0
            check(name, ok, f"group {group} at {corner}: spread {float(spread):.1f} ps against at most "
                  f"{SKEW_MAX_PS:.0f} ps over {count} registers on {clock}, {stray} off it")

    for line in verdicts:
        print(line)
    if args.summary:
        with open(args.summary, "w") as summary:
            summary.write("".join(line + "\n" for line in verdicts))
    failures = sum(line.startswith("FAIL") for line in verdicts)
    print(f"timing check: {failures} failed")
    sys.exit(1 if failures or not verdicts else 0)


if __name__ == "__main__":
    main()
