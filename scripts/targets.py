#!/usr/bin/env python3
"""Hold the routed layouts to the utilization, SLVT, hold-buffer and scan-chain targets."""
import argparse
import re
import sys

UTILIZATION_PCT = 68.0
UTILIZATION_TOLERANCE = 1.0
SLVT_MAX_PCT = 32.0
HOLD_MAX_PCT = 7.0
CHAIN_SPREAD_PCT = 5.0
CHAINS = {"plane": 2, "bfe": 16}

# Physical cells, which the cell count leaves out
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}


class Unreadable(Exception):
    pass


def read_pending(path):
    keys = set()
    if path:
        try:
            for line in open(path):
                words = line.split()
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    keys.add(words[0])
        except OSError as error:
            raise Unreadable(f"pending list {path}: {error.strerror}")
    return keys


def read_lefs(paths):
    """Class and size of every macro and site."""
    masters = {}
    for path in paths:
        name = None
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and (words[0] == "MACRO" or words[0] == "SITE" and name is None):
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(words[1:])
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    if not masters:
        raise Unreadable("no MACRO in the LEF files " + " ".join(paths))
    return masters


def read_def(path):
    """Units, the rows' bounding box and (instance, master) of every component."""
    units = None
    rows = []
    components = []
    declared = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[0] == "-" and len(words) >= 3:
                    components.append((words[1].replace("\\", ""), words[2]))
                elif words[:2] == ["END", "COMPONENTS"]:
                    section = "done"
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "ROW" and len(words) >= 12 and words[6] == "DO" and words[8] == "BY":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((words[2], x, y, x + count * step))
            elif words[0] == "COMPONENTS" and section is None:
                declared = int(words[1])
                section = "COMPONENTS"
    if units is None or not rows or declared is None or section != "done":
        raise Unreadable(f"DEF {path}: units, rows or components missing or cut short")
    if len(components) != declared:
        raise Unreadable(f"DEF {path}: {len(components)} components read, {declared} declared")
    return units, rows, components


def last_figure(path, pattern):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"log {path}: {error.strerror}")
    found = re.findall(pattern, text, re.M)
    if not found:
        raise Unreadable(f"log {path}: no line matching '{pattern}'")
    return float(found[-1])


def read_chains(path):
    """Chains with their stated length, tile segments and own flops."""
    chains = {}
    current = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"scan chain report {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                found = re.match(r"chain (\d+) in \S+ out \S+ length (\d+)\b", line)
                if not found:
                    raise Unreadable(f"{path}:{number}: chain line not understood")
                current = {"length": int(found.group(2)), "tiles": 0, "flops": []}
                chains[int(found.group(1))] = current
            elif current is None:
                raise Unreadable(f"{path}:{number}: '{words[0]}' before the first chain")
            elif words[0] == "flop" and len(words) == 2:
                current["flops"].append(words[1])
            elif words[0] == "tile":
                found = re.search(r"\blength (\d+)\b", line)
                if not found:
                    raise Unreadable(f"{path}:{number}: tile line without a length")
                current["tiles"] += int(found.group(1))
            elif words[0] not in ("enable", "end"):
                raise Unreadable(f"{path}:{number}: '{words[0]}' not understood")
    if not chains:
        raise Unreadable(f"scan chain report {path}: no chains")
    return chains


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.failures = 0

    def check(self, key, ok, what):
        verdict = "PASS" if ok else ("OPEN" if key in self.pending else "FAIL")
        self.failures += verdict == "FAIL"
        print(f"{verdict} {key}: {what}")

    def unreadable(self, key, message):
        # Whatever can't be read fails, listed or not
        self.failures += 1
        print(f"FAIL {key}: cannot check, {message}")


def check_level(report, level, def_path, chains_path, masters):
    units, rows, components = read_def(def_path)
    cell_area = 0.0
    cells = 0
    slvt = 0
    hold_area = 0.0
    hold_cells = 0
    macro_area = 0.0
    scan_flops = set()
    unknown = set()
    for name, master in components:
        entry = masters.get(master)
        if entry is None or entry["size"] is None or entry["class"] is None:
            unknown.add(master)
            continue
        area = entry["size"][0] * entry["size"][1]
        if entry["class"].startswith("BLOCK"):
            macro_area += area
            continue
        if entry["class"] in PHYSICAL_CLASSES or not entry["class"].startswith("CORE"):
            continue
        cells += 1
        cell_area += area
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1
        if name.startswith("hold"):
            hold_cells += 1
            hold_area += area
        if master.startswith("SDF"):
            scan_flops.add(name)
    if unknown:
        raise Unreadable(f"{len(unknown)} masters of {def_path} have no LEF class or size, "
                         f"for example {sorted(unknown)[0]}")
    if not cells:
        raise Unreadable(f"DEF {def_path}: no standard cells")

    slvt_pct = 100.0 * slvt / cells
    report.check(f"target_{level}_slvt", slvt_pct <= SLVT_MAX_PCT,
                 f"{level}: {slvt} SLVT of {cells} cells, {slvt_pct:.1f}% against at most {SLVT_MAX_PCT:.0f}% ({def_path})")
    hold_pct = 100.0 * hold_area / cell_area
    report.check(f"target_{level}_hold_buffers", hold_pct < HOLD_MAX_PCT,
                 f"{level}: {hold_cells} hold buffers, {hold_area:.1f} of {cell_area:.1f} um2 of cells, "
                 f"{hold_pct:.2f}% against under {HOLD_MAX_PCT:.0f}%")

    chains = read_chains(chains_path)
    lengths = {index: chain["length"] for index, chain in chains.items()}
    want = CHAINS[level]
    longest, shortest = max(lengths.values()), min(lengths.values())
    spread = 100.0 * (longest - shortest) / longest
    report.check(f"target_{level}_scan_chains", sorted(lengths) == list(range(want)) and spread <= CHAIN_SPREAD_PCT,
                 f"{level}: {len(lengths)} chains against {want}, {shortest} to {longest} flops, "
                 f"spread {spread:.2f}% against {CHAIN_SPREAD_PCT:.0f}% ({chains_path})")

    # The report must describe this layout: stated lengths add up, and its
    # own flops are exactly the scan flops of the DEF
    wrong = [index for index, chain in chains.items() if chain["length"] != chain["tiles"] + len(chain["flops"])]
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    listed_set = set(listed)
    report.check(f"target_{level}_scan_report", not wrong and len(listed) == len(listed_set) and listed_set == scan_flops,
                 f"{level}: {len(listed)} flops in the chains, {len(scan_flops)} scan flops in the DEF, "
                 f"{len(listed_set - scan_flops)} listed but absent, {len(scan_flops - listed_set)} unlisted, "
                 f"{len(wrong)} chains whose length doesn't add up")
    return units, rows, cell_area, macro_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", default=[], metavar=("NAME", "DEF", "CHAINS"),
                        help="a routed level: its final DEF and its scan chain report")
    parser.add_argument("--floorplan", nargs=2, action="append", default=[], metavar=("NAME", "LOG"),
                        help="a tile's floorplan log, whose utilization is judged")
    parser.add_argument("--stage-log", nargs=2, action="append", default=[], metavar=("NAME", "LOG"),
                        help="a later stage log of a tile, whose utilization is shown")
    parser.add_argument("--lef", nargs="+", action="extend", default=[])
    parser.add_argument("--pending")
    args = parser.parse_args()

    report = Report(set())
    try:
        report.pending = read_pending(args.pending)
    except Unreadable as error:
        report.unreadable("target_inputs", str(error))
    masters = {}
    try:
        masters = read_lefs(args.lef)
    except Unreadable as error:
        report.unreadable("target_inputs", str(error))
    if not args.level:
        report.unreadable("target_inputs", "no level given")

    routed = {}
    for level, def_path, chains_path in args.level:
        if level not in CHAINS:
            report.unreadable(f"target_{level}_inputs", f"unknown level {level}")
            continue
        try:
            routed[level] = check_level(report, level, def_path, chains_path, masters)
        except Unreadable as error:
            report.unreadable(f"target_{level}_inputs", str(error))

    stage_logs = {}
    for level, log in args.stage_log:
        stage_logs.setdefault(level, []).append(log)
    pattern = r"^utilization\s+([\d.]+)%"
    for level, log in args.floorplan:
        try:
            planned = last_figure(log, pattern)
            stages = [f"{last_figure(path, pattern):.1f}% in {path}" for path in stage_logs.get(level, [])]
        except Unreadable as error:
            report.unreadable(f"target_{level}_inputs", str(error))
            continue
        if level not in routed:
            report.unreadable(f"target_{level}_utilization", f"no routed DEF of {level} for the routed figure")
            continue
        units, rows, cell_area, macro_area = routed[level]
        sites = {r[0] for r in rows}
        if any(masters.get(site, {}).get("size") is None for site in sites):
            report.unreadable(f"target_{level}_inputs", f"no LEF size for the row sites {' '.join(sorted(sites))}")
            continue
        x0 = min(r[1] for r in rows) / units
        x1 = max(r[3] for r in rows) / units
        y0 = min(r[2] for r in rows) / units
        y1 = max(r[2] / units + masters[r[0]]["size"][1] for r in rows)
        core_area = (x1 - x0) * (y1 - y0)
        routed_pct = 100.0 * cell_area / (core_area - macro_area)
        report.check(f"target_{level}_utilization", abs(planned - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                     f"{level}: {planned:.1f}% at the floorplan ({log}) against {UTILIZATION_PCT:.0f}% "
                     f"+- {UTILIZATION_TOLERANCE:.0f}; " + "".join(s + "; " for s in stages)
                     + f"{routed_pct:.1f}% routed, {cell_area:.1f} um2 of cells in {core_area:.1f} um2 of core")

    print(f"target check: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
