#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of the plan."""
import argparse
import glob
import re
import sys
from collections import defaultdict


def parse_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    return sizes


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.rows = []
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, nx, ny, sx, sy = row.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, int(nx), int(ny), int(sx) / self.units, int(sy) / self.units))
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if section:
            for entry in section.group(1).split(";"):
                found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
                if not found:
                    continue
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
                halo = re.search(r"\+\s+HALO\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", entry)
                self.components[found.group(1)] = {
                    "master": found.group(2),
                    "placed": place is not None,
                    "x": int(place.group(2)) / self.units if place else None,
                    "y": int(place.group(3)) / self.units if place else None,
                    "orient": place.group(4) if place else None,
                    "halo": tuple(int(v) / self.units for v in halo.groups()) if halo else None,
                }
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
        if section:
            for entry in section.group(1).split(";"):
                found = re.search(r"-\s+(\S+)", entry)
                if not found:
                    continue
                layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
                place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                self.pins[found.group(1)] = {
                    "layer": layer.group(1) if layer else None,
                    "x": int(place.group(2)) / self.units if place else None,
                    "y": int(place.group(3)) / self.units if place else None,
                }

    def core(self):
        xs = [r[1] for r in self.rows]
        ys = [r[2] for r in self.rows]
        xe = [r[1] + r[3] * r[5] for r in self.rows]
        ye = [r[2] + r[6] for r in self.rows]
        return (min(xs), min(ys), max(xe), max(ye))


class Report:
    def __init__(self, pending):
        self.failures = 0
        self.pending = pending

    def check(self, key, ok, what, detail=""):
        # A miss listed in the pending file under its key is printed as open and doesn't fail
        if ok:
            verdict = "PASS"
        elif key in self.pending:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            self.failures += 1
        print(f"{verdict} {key}: {what}" + (f": {detail}" if detail else ""))


def read_pending(path):
    keys = set()
    if path:
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def pin_side(layout, pin, tolerance=0.5):
    x0, y0, x1, y1 = layout.die
    p = layout.pins[pin]
    if p["x"] is None:
        return "unplaced"
    if abs(p["y"] - y1) < tolerance:
        return "north"
    if abs(p["y"] - y0) < tolerance:
        return "south"
    if abs(p["x"] - x0) < tolerance:
        return "west"
    if abs(p["x"] - x1) < tolerance:
        return "east"
    return "inside"


def bit(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def check_order(report, key, layout, groups, what):
    # groups: index -> list of pin names; every pin of index i lies west of every pin of index i + 1
    ordered = True
    spans = []
    for index in sorted(groups):
        xs = [layout.pins[p]["x"] for p in groups[index] if layout.pins[p]["x"] is not None]
        if not xs:
            ordered = False
            continue
        spans.append((index, min(xs), max(xs)))
    for (a, _, a_max), (b, b_min, _) in zip(spans, spans[1:]):
        if a_max >= b_min:
            ordered = False
            report.check(key, False, what, f"group {a} reaches x {a_max:.2f}, group {b} starts at {b_min:.2f}")
            return
    report.check(key, ordered and len(spans) == len(groups), what, f"{len(spans)} groups west to east")


def cell_area(layout, sizes, skip=()):
    area = 0.0
    missing = set()
    for name, comp in layout.components.items():
        master = comp["master"]
        if any(re.match(pattern, master) for pattern in skip):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        area += w * h
    return area, missing


def check_plane(report, layout, sizes, args):
    x0, y0, x1, y1 = layout.core()
    core_area = (x1 - x0) * (y1 - y0)
    area, missing = cell_area(layout, sizes, skip=(r"^FILLER", r"^DECAP"))
    report.check("floorplan_plane_masters", not missing, "plane: every master has a LEF size", ", ".join(sorted(missing)[:5]))
    utilization = 100.0 * area / core_area
    report.check("floorplan_plane_utilization", abs(utilization - args.utilization) <= args.utilization_tolerance,
                 f"plane: utilization {utilization:.1f}% against {args.utilization}% +- {args.utilization_tolerance}")
    unplaced = [n for n, c in layout.components.items() if not c["placed"]]
    report.check("floorplan_plane_placed", not unplaced, "plane: every instance placed", f"{len(unplaced)} unplaced")
    lanes_in = defaultdict(list)
    lanes_out = defaultdict(list)
    sides_ok = True
    for pin in layout.pins:
        side = pin_side(layout, pin)
        if pin.startswith("lane_in"):
            lanes_in[bit(pin) // 20].append(pin)
            sides_ok &= side == "north"
        elif pin.startswith("lane_credit"):
            lanes_in[bit(pin)].append(pin)
            sides_ok &= side == "north"
        elif pin.startswith("lane_out"):
            lanes_out[bit(pin) // 20].append(pin)
            sides_ok &= side == "south"
        elif pin in ("VDD", "VSS"):
            continue
        else:
            sides_ok &= side == "north"
        layer = layout.pins[pin]["layer"]
        if layer and int(layer[1:]) > 6:
            report.check("floorplan_plane_pin_layers", False, f"plane: pin {pin} on {layer}, above M6")
    report.check("floorplan_plane_pin_sides", sides_ok, "plane: lanes in and credits north, lanes out south, controls north")
    check_order(report, "floorplan_plane_north_order", layout, lanes_in, "plane: north pins in input order")
    check_order(report, "floorplan_plane_south_order", layout, lanes_out, "plane: south pins in output order")


def port_of_north(pin):
    b = bit(pin)
    if pin.startswith("ing_req") or pin.startswith("ing_valid") or pin.startswith("gnt_credit"):
        return b // 8
    if pin.startswith("ing_data"):
        return b // 128
    if pin.startswith("gnt_valid"):
        return b
    if pin.startswith("gnt_plane") or pin.startswith("gnt_dest"):
        return b // 3
    return None


def port_of_south(pin):
    b = bit(pin)
    if pin.startswith("egr_data"):
        return b // 64
    if pin.startswith("egr_valid") or pin.startswith("egr_last") or pin.startswith("egr_credit"):
        return b
    return None


def check_bfe(report, layout, sizes, args):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    report.check("floorplan_bfe_outline", 4.5 <= ratio <= 5.5, f"bfe: outline {width:.1f} x {height:.1f} um, aspect {ratio:.2f} against 5:1")
    cx0, cy0, cx1, cy1 = layout.core()
    unplaced = [n for n, c in layout.components.items() if not c["placed"]]
    report.check("floorplan_bfe_placed", not unplaced, "bfe: every instance placed", f"{len(unplaced)} unplaced")

    # Tiles in one row, west to east, narrow channels
    tiles = []
    for index in range(8):
        comp = layout.components.get(f"u_plane{index}")
        if comp is None:
            report.check("floorplan_bfe_tiles", False, f"bfe: u_plane{index} present")
            continue
        w, h = sizes.get(comp["master"], (None, None))
        tiles.append((index, comp, w, h))
    report.check("floorplan_bfe_tiles", len(tiles) == 8 and all(t[2] for t in tiles), "bfe: eight tiles with LEF sizes")
    if len(tiles) == 8 and all(t[2] for t in tiles):
        same_row = len({round(t[1]["y"], 3) for t in tiles}) == 1
        report.check("floorplan_bfe_tile_row", same_row, "bfe: tiles in one row")
        report.check("floorplan_bfe_tile_orientation", all(t[1]["orient"] == "N" for t in tiles), "bfe: tiles unrotated",
                     ", ".join(t[1]["orient"] for t in tiles))
        gaps = [tiles[i + 1][1]["x"] - (tiles[i][1]["x"] + tiles[i][2]) for i in range(7)]
        report.check("floorplan_bfe_channels", all(0 < g <= args.channel for g in gaps), f"bfe: channels between tiles at most {args.channel} um",
                     " ".join(f"{g:.2f}" for g in gaps))
        tile_bottom = tiles[0][1]["y"]
        tile_top = tile_bottom + tiles[0][3]
        report.check("floorplan_bfe_bands", tile_top < cy1 and tile_bottom > cy0, "bfe: north and south bands around the tile row",
                     f"north band {cy1 - tile_top:.1f} um, south band {tile_bottom - cy0:.1f} um")

    # SRAMs: flush south, unrotated or mirrored, in back-to-back pairs, four per egress port
    srams = {n: c for n, c in layout.components.items() if c["master"] == "fakeregfile_64x64"}
    report.check("floorplan_bfe_srams", len(srams) == 32, f"bfe: 32 SRAMs placed", f"{len(srams)} found")
    if srams:
        sw, sh = sizes["fakeregfile_64x64"]
        flush = all(abs(c["y"] - cy0) < 0.01 for c in srams.values())
        report.check("floorplan_bfe_sram_south", flush, "bfe: SRAMs flush with the south edge of the core")
        orient_ok = all(c["orient"] in ("N", "FN") for c in srams.values())
        report.check("floorplan_bfe_sram_orientation", orient_ok, "bfe: SRAMs unrotated (R0) or mirrored (MY)")
        pairs_ok = True
        for name, comp in srams.items():
            if comp["orient"] != "N":
                continue
            partner = [c for c in srams.values() if c["orient"] == "FN" and abs(c["x"] - (comp["x"] + sw)) < 0.01 and abs(c["y"] - comp["y"]) < 0.01]
            if len(partner) != 1:
                pairs_ok = False
        report.check("floorplan_bfe_sram_pairs", pairs_ok and sum(c["orient"] == "N" for c in srams.values()) == 16,
                     "bfe: back-to-back pairs, pinless edges touching")
        halos = all(c["halo"] is not None for c in srams.values())
        report.check("floorplan_bfe_sram_halo", halos, "bfe: keep-out halo on every SRAM")
        per_port = defaultdict(list)
        for name, comp in srams.items():
            found = re.search(r"g_port\\?\[(\d+)\\?\]", name)
            per_port[int(found.group(1)) if found else -1].append(comp["x"])
        report.check("floorplan_bfe_sram_ports", sorted(per_port) == list(range(8)) and all(len(v) == 4 for v in per_port.values()),
                     "bfe: four SRAMs for each egress port")
        if sorted(per_port) == list(range(8)):
            order = [min(per_port[p]) for p in range(8)]
            report.check("floorplan_bfe_sram_order", order == sorted(order), "bfe: SRAM groups in egress port order west to east")

    # Pins by edge and in port order
    north = defaultdict(list)
    south = defaultdict(list)
    sides_ok = True
    bad = []
    for pin in layout.pins:
        side = pin_side(layout, pin)
        if pin.startswith(("ing_", "gnt_")):
            want = "north"
            port = port_of_north(pin)
            if port is not None:
                north[port].append(pin)
        elif pin.startswith("egr_"):
            want = "south"
            port = port_of_south(pin)
            if port is not None:
                south[port].append(pin)
        elif pin in ("VDD", "VSS"):
            continue
        else:
            want = "west"
        if side != want:
            sides_ok = False
            bad.append(f"{pin} {side}")
        layer = layout.pins[pin]["layer"]
        if layer and int(layer[1:]) > 7:
            report.check("floorplan_bfe_pin_layers", False, f"bfe: pin {pin} on {layer}, above M7")
    report.check("floorplan_bfe_pin_sides", sides_ok, "bfe: lanes and grants north, egress south, cfg, clocks and scan west", " ".join(bad[:6]))
    check_order(report, "floorplan_bfe_north_order", layout, north, "bfe: north pins in ingress port order")
    check_order(report, "floorplan_bfe_south_order", layout, south, "bfe: south pins in egress port order")



def read_chains(path):
    # chain lines of the stitching report: "chain N in PORT out PORT length L ..."
    chains = {}
    for line in open(path):
        found = re.match(r"chain\s+(\d+)\s.*\blength\s+(\d+)", line)
        if found:
            chains[int(found.group(1))] = int(found.group(2))
    return chains


def check_chains(report, level, path, count, spread_pct=5.0):
    chains = read_chains(path) if path else {}
    report.check(f"floorplan_{level}_scan_chains", sorted(chains) == list(range(count)),
                 f"{level}: {count} scan chains stitched", f"{len(chains)} found")
    if chains:
        longest, shortest = max(chains.values()), min(chains.values())
        spread = 100.0 * (longest - shortest) / longest if longest else 100.0
        report.check(f"floorplan_{level}_chain_lengths", spread <= spread_pct,
                     f"{level}: chain lengths {shortest} to {longest}, spread {spread:.2f}% against {spread_pct:.0f}%")


def check_settings(report, level, top_layer, files):
    text = "\n".join(open(f).read() for f in files)
    found = re.findall(r"set_routing_layers\s+-signal\s+\S+-(M\d)", text)
    report.check(f"floorplan_{level}_routing_layers", bool(found) and all(layer == top_layer for layer in found),
                 f"{level}: signal routing up to {top_layer} in the flow", ", ".join(found) or "no set_routing_layers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plane", help="placed DEF of the plane tile")
    parser.add_argument("--bfe", help="placed DEF of the top")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for sizes (glob)")
    parser.add_argument("--plane-flow", nargs="*", default=[], help="flow scripts of the tile")
    parser.add_argument("--bfe-flow", nargs="*", default=[], help="flow scripts of the top")
    parser.add_argument("--plane-chains", help="scan chain report of the tile")
    parser.add_argument("--bfe-chains", help="scan chain report of the top")
    parser.add_argument("--utilization", type=float, default=68.0)
    parser.add_argument("--utilization-tolerance", type=float, default=3.0)
    parser.add_argument("--channel", type=float, default=12.0)
    parser.add_argument("--pending", help="the pending list; misses listed there are open, not failed")
    args = parser.parse_args()

    report = Report(read_pending(args.pending))
    lefs = [p for pattern in args.lef for p in glob.glob(pattern)]
    report.check("floorplan_inputs", bool(lefs), "LEF files found", " ".join(args.lef))
    sizes = parse_lef_sizes(lefs)
    if not args.plane and not args.bfe:
        report.check("floorplan_inputs", False, "a DEF to check")
    if args.plane:
        check_plane(report, Def(args.plane), sizes, args)
        check_settings(report, "plane", "M6", args.plane_flow)
        check_chains(report, "plane", args.plane_chains, 2)
    if args.bfe:
        check_bfe(report, Def(args.bfe), sizes, args)
        check_settings(report, "bfe", "M7", args.bfe_flow)
        check_chains(report, "bfe", args.bfe_chains, 16)
    print(f"floorplan check: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
