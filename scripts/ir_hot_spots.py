#!/usr/bin/env python3
"""Residual static IR hot spots of both levels at a scaled power.

usage: ir_hot_spots.py TILE_IR_DIR CLUSTER_IR_DIR CLUSTER.def SCALE OUT.txt

Reads the sign-off's voltage tables (ir/VDD.voltage.csv, ir/VSS.voltage.csv)
of the tile and the cluster, with the supply that each run analysed (from its
report.json, which must agree between the levels), scales every drop by SCALE (static drop follows
the current), and lists for each level and rail the worst places, their
margin to the level's share and to the sum over both levels, and the worst
cell at the two places the specification names as risks: the multiplier
rows with their clock buffers, and the notch, which cuts the straps short.
The shares are the levels' parts of the limit at the virus power, and are
scaled by SCALE too.
"""

import csv
import re
import sys

import numpy as np

from ir_map import supply_volts

SHARE_PCT = {"tile": 0.8, "cluster": 1.6}
SUM_PCT = 3.0
NOTCH_UM = (40.0, 70.0)
TILE_WIDTH_UM = 156.006
CORNER_RADIUS_UM = 15.0
MAC_BIN_UM = 10.0
MAC_SHARE = 0.4
PLACES = 5


def read_table(path, rail, nominal):
    names, xs, ys, drops = [], [], [], []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            voltage = float(row["Voltage"])
            names.append(row["Instance"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(nominal - voltage if rail == "VDD" else voltage)
    if not names:
        sys.exit(f"ir_hot_spots: no rows in {path}")
    return names, np.array(xs), np.array(ys), np.array(drops)


def notch_distance(xs, ys, x0, y0, x1, y1):
    dx = np.maximum(np.maximum(x0 - xs, xs - x1), 0.0)
    dy = np.maximum(np.maximum(y0 - ys, ys - y1), 0.0)
    return np.hypot(dx, dy)


def tile_notches(def_path):
    """Notch of each tile in the cluster, in um"""
    notches = []
    pattern = re.compile(r"- (u_tile\d+) conv_tile \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;")
    units = None
    with open(def_path) as design:
        for line in design:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.search(line)
            if match:
                name, x, y, orient = match.groups()
                x = float(x) / units
                y = float(y) / units
                if orient == "N":
                    notches.append((name, x, y, x + NOTCH_UM[0], y + NOTCH_UM[1]))
                elif orient == "FN":
                    notches.append((name, x + TILE_WIDTH_UM - NOTCH_UM[0], y, x + TILE_WIDTH_UM, y + NOTCH_UM[1]))
                else:
                    sys.exit(f"ir_hot_spots: {name} has orientation {orient}, not handled")
    if len(notches) != 8:
        sys.exit(f"ir_hot_spots: {len(notches)} tiles found in {def_path}, expected 8")
    return notches


def pct(drop, nominal):
    return drop / nominal * 100.0


def worst_places(names, xs, ys, drops, count):
    """Worst cells, one per 2 um place"""
    places = []
    seen = set()
    for index in np.argsort(-drops):
        key = (int(xs[index] / 2.0), int(ys[index] / 2.0))
        if key in seen:
            continue
        seen.add(key)
        places.append(index)
        if len(places) == count:
            break
    return places


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    tile_dir, cluster_dir, def_path, scale, out_path = sys.argv[1:]
    scale = float(scale)
    notches = tile_notches(def_path)
    supplies = {level: supply_volts(f"{folder}/report.json") for level, folder in (("tile", tile_dir), ("cluster", cluster_dir))}
    if supplies["tile"] != supplies["cluster"]:
        sys.exit(f"ir_hot_spots: the tile was analysed at {supplies['tile']} V and the cluster at "
                 f"{supplies['cluster']} V, so their drops do not add")
    nominal = supplies["tile"]
    lines = [f"Static drop at {scale:g} times the power-virus power, supply {nominal:g} V as both sign-off runs analysed it"]

    tables = {}
    for level, folder in (("tile", tile_dir), ("cluster", cluster_dir)):
        for rail in ("VDD", "VSS"):
            names, xs, ys, drops = read_table(f"{folder}/ir/{rail}.voltage.csv", rail, nominal)
            tables[level, rail] = (names, xs, ys, drops * scale)

    for rail in ("VDD", "VSS"):
        worst = {level: tables[level, rail][3].max() for level in ("tile", "cluster")}
        total = pct(worst["tile"], nominal) + pct(worst["cluster"], nominal)
        lines.append("")
        lines.append(f"{rail}: tile {pct(worst['tile'], nominal):.3f}% + cluster {pct(worst['cluster'], nominal):.3f}% = "
                     f"{total:.3f}% against {SUM_PCT}%, margin {SUM_PCT - total:.3f} points")
        for level in ("tile", "cluster"):
            names, xs, ys, drops = tables[level, rail]
            other = "cluster" if level == "tile" else "tile"
            share = SHARE_PCT[level] * scale
            lines.append(f"  {level} (share {SHARE_PCT[level]}% at the virus power, {share:g}% here): place, x um, y um, drop mV, drop %, "
                         f"margin to share %, margin to sum % with the {other}'s worst")
            for index in worst_places(names, xs, ys, drops, PLACES):
                drop_pct = pct(drops[index], nominal)
                lines.append(f"    {names[index]}, {xs[index]:.1f}, {ys[index]:.1f}, {drops[index] * 1000:.2f}, "
                             f"{drop_pct:.3f}, {share - drop_pct:.3f}, "
                             f"{SUM_PCT - drop_pct - pct(worst[other], nominal):.3f}")

            # Risk places
            if level == "tile":
                mac = np.array([".u_mac/" in name for name in names])
                logic = np.array([not name.startswith(("FILLER", "TAP", "PHY")) for name in names])
                bins_x = (xs / MAC_BIN_UM).astype(int)
                bins_y = (ys / MAC_BIN_UM).astype(int)
                keys = bins_x * 1000 + bins_y
                all_count = {}
                mac_count = {}
                for key, is_mac, is_logic in zip(keys, mac, logic):
                    all_count[key] = all_count.get(key, 0) + is_logic
                    if is_mac:
                        mac_count[key] = mac_count.get(key, 0) + 1
                dense = {key for key, count in all_count.items() if count and mac_count.get(key, 0) >= MAC_SHARE * count}
                in_rows = np.array([key in dense for key in keys])
                clock = np.array([name.startswith("clkbuf") for name in names])
                regions = [
                    (f"multiplier rows (10 um bins whose logic cells are at least {MAC_SHARE:.0%} MAC cells)", in_rows),
                    ("clock buffers in the multiplier rows", in_rows & clock),
                ]
                near = notch_distance(xs, ys, 0.0, 0.0, *NOTCH_UM) <= CORNER_RADIUS_UM
                regions.append((f"within {CORNER_RADIUS_UM:g} um of the notch (0 to {NOTCH_UM[0]:g} um by "
                                f"0 to {NOTCH_UM[1]:g} um)", near))
            else:
                near = np.zeros(len(names), dtype=bool)
                for _, x0, y0, x1, y1 in notches:
                    near |= notch_distance(xs, ys, x0, y0, x1, y1) <= CORNER_RADIUS_UM
                regions = [(f"top cells in a tile's notch or within {CORNER_RADIUS_UM:g} um of it", near)]
            for label, mask in regions:
                if not mask.any():
                    lines.append(f"    risk: {label}: no cells")
                    continue
                index = np.flatnonzero(mask)[np.argmax(drops[mask])]
                drop_pct = pct(drops[index], nominal)
                lines.append(f"    risk: {label}: {mask.sum()} cells, worst {names[index]} at "
                             f"({xs[index]:.1f}, {ys[index]:.1f}), {drops[index] * 1000:.2f} mV, {drop_pct:.3f}%, "
                             f"margin to share {share - drop_pct:.3f}")

    with open(out_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
