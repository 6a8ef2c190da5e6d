#!/usr/bin/env python3
"""Hold the static IR drop of both levels, and their sum at the tiles, to the limit at the scaled power."""
import argparse
import sys

RAILS = ("VDD", "VSS")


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


def read_record(folder, level, mode, scale):
    """The settings and power that the run wrote beside its voltages."""
    path = f"{folder}/power.txt"
    record = {"tile": [], "macro": [], "sources": []}
    try:
        for line in open(path):
            key, _, value = line.rstrip("\n").partition(" ")
            if key.startswith("#"):
                continue
            if key in ("tile", "macro", "sources"):
                record[key].append(value)
            elif key:
                record[key] = value
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for key in ("level", "mode", "date", "layout", "activity", "power_w", "scale", "supply_v"):
        if key not in record:
            raise Unreadable(f"{path}: no {key} line")
    if record["level"] != level or record["mode"] != mode:
        raise Unreadable(f"{path}: a run of {record['level']} in {record['mode']}, not {level} in {mode}")
    try:
        record["power_w"] = float(record["power_w"])
        record["supply_v"] = float(record["supply_v"])
        if abs(float(record["scale"]) - scale) > 1e-9:
            raise Unreadable(f"{path}: power scaled by {record['scale']}, not {scale}")
    except ValueError:
        raise Unreadable(f"{path}: power, scale or supply is no number")
    if len(record["sources"]) != len(RAILS):
        raise Unreadable(f"{path}: sources of {len(record['sources'])} rails, not {len(RAILS)}")
    return record


def read_voltages(folder, rail, supply, tiles=()):
    """Worst drop of a rail over every cell pin, and over the named tiles' pins."""
    path = f"{folder}/{rail}.csv"
    reference = supply if rail == "VDD" else 0.0
    worst = None
    worst_tile = None
    seen = set()
    count = 0
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        header = handle.readline().strip().split(",")
        if header[-1:] != ["Voltage"] or header[:1] != ["Instance"]:
            raise Unreadable(f"{path}: not a voltage file")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: not understood")
            drop = reference - volts if rail == "VDD" else volts - reference
            if drop < -1e-6:
                raise Unreadable(f"{path}:{number}: {volts} V lies beyond the supply")
            count += 1
            place = (drop, fields[0].replace("\\", ""), x, y)
            if worst is None or drop > worst[0]:
                worst = place
            if fields[0] in tiles:
                seen.add(fields[0])
                if worst_tile is None or drop > worst_tile[0]:
                    worst_tile = place
    if not count:
        raise Unreadable(f"{path}: no pins")
    missing = set(tiles) - seen
    if missing:
        raise Unreadable(f"{path}: no voltage for the tiles {' '.join(sorted(missing))}")
    return worst, worst_tile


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


def millivolts(drop, supply):
    return f"{1000 * drop:.2f} mV ({100 * drop / supply:.2f}%)"


def check_mode(report, mode, plane_folder, bfe_folder, args):
    limit = args.limit_pct / 100 * args.supply
    plane = read_record(plane_folder, "plane", mode, args.scale)
    bfe = read_record(bfe_folder, "bfe", mode, args.scale)
    if not bfe["tile"]:
        raise Unreadable(f"{bfe_folder}/power.txt: no tile instances")

    # The top must have drawn the tile's power of the same mode
    tile_power = [line.split() for line in bfe["macro"] if line.split()[0] == "plane"]
    if len(tile_power) != 1 or abs(float(tile_power[0][2]) - plane["power_w"]) > 1e-6 * plane["power_w"]:
        raise Unreadable(f"{bfe_folder}/power.txt: tile power {tile_power} is not the tile's own "
                         f"{plane['power_w']:.6e} W of {plane_folder}")

    for name, record in (("plane", plane), ("bfe", bfe)):
        print(f"{mode} {name}: {record['layout']}, {record['date']}, activity {record['activity']}")
        print(f"{mode} {name}: {1000 * record['power_w']:.2f} mW, analysed at {record['scale']} times, "
              + ", ".join(record["sources"] + [f"{m.split()[1]} {m.split()[0]} at {1000 * float(m.split()[2]):.3f} mW"
                                               for m in record["macro"]]))

    for rail in RAILS:
        tile_worst, _ = read_voltages(plane_folder, rail, plane["supply_v"])
        top_worst, top_at_tiles = read_voltages(bfe_folder, rail, bfe["supply_v"], bfe["tile"])
        report.check(f"ir_{mode}_plane_{rail.lower()}", tile_worst[0] <= limit,
                     f"{mode} plane {rail}: {millivolts(tile_worst[0], args.supply)} at {tile_worst[1]} "
                     f"({tile_worst[2]:.1f}, {tile_worst[3]:.1f}) against {1000 * limit:.2f} mV")
        report.check(f"ir_{mode}_bfe_{rail.lower()}", top_worst[0] <= limit,
                     f"{mode} bfe {rail}: {millivolts(top_worst[0], args.supply)} at {top_worst[1]} "
                     f"({top_worst[2]:.1f}, {top_worst[3]:.1f}) against {1000 * limit:.2f} mV")
        combined = tile_worst[0] + top_at_tiles[0]
        report.check(f"ir_{mode}_combined_{rail.lower()}", combined <= limit,
                     f"{mode} {rail}: tile {1000 * tile_worst[0]:.2f} mV + top {1000 * top_at_tiles[0]:.2f} mV "
                     f"at {top_at_tiles[1]} = {millivolts(combined, args.supply)} against {1000 * limit:.2f} mV")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("MODE", "PLANE", "BFE"),
                        help="a mode and the folders of its tile and top runs")
    parser.add_argument("--supply", type=float, default=0.63, help="volts that the percentages refer to")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--scale", type=float, default=1.25, help="multiple of each mode's power")
    parser.add_argument("--pending")
    args = parser.parse_args()

    report = Report(set())
    try:
        report.pending = read_pending(args.pending)
    except Unreadable as error:
        report.unreadable("ir_inputs", str(error))
    if not args.run:
        report.unreadable("ir_inputs", "no run given")
    print(f"static IR drop at {args.scale} times each mode's power, at most {args.limit_pct}% of "
          f"{args.supply} V ({10 * args.limit_pct * args.supply:.2f} mV) on each rail")
    for mode, plane_folder, bfe_folder in args.run:
        try:
            check_mode(report, mode, plane_folder, bfe_folder, args)
        except Unreadable as error:
            report.unreadable(f"ir_{mode}_inputs", str(error))
    print(f"ir check: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
