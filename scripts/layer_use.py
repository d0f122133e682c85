#!/usr/bin/env python3
"""Share of each routing layer's free tracks that a routed layout uses.

usage: layer_use.py ROUTED.def WINDOW_UM [X0 Y0 X1 Y1 [MARKERS.txt]]

The die (or the given box, in um) is cut into square windows. In each, the
signal wires' length on a layer along its direction is divided by the track
length that the supply wires leave free there. Windows with under a quarter
of their tracks free are left out. Printed per layer: the windows counted
and the 50th, 90th and 99th percentile and the largest share. With the
sign-off's list of router markers ("KIND/LAYER: ... at X Y um"), the same
figures follow for the windows without a marker on that layer and for
those with one.
"""

import re
import sys
from collections import defaultdict

import numpy as np

DIRECTION = {"M1": "V", "M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V", "M8": "H", "M9": "V"}


def parse(path):
    units = None
    die = None
    density = {}
    signal = defaultdict(list)
    supply = defaultdict(list)
    section = None
    layer = None
    width = 0.0
    last = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                values = [float(v) for v in re.findall(r"-?\d+", stripped)]
                die = values[:4] if len(values) == 4 else [min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])]
            elif stripped.startswith("TRACKS"):
                parts = stripped.split()
                name = parts[-2]
                axis = parts[1]
                if (axis == "Y") == (DIRECTION.get(name) == "H"):
                    density[name] = density.get(name, 0.0) + 1.0 / float(parts[6])
            elif stripped.startswith("SPECIALNETS"):
                section = "supply"
            elif stripped.startswith("NETS"):
                section = "signal"
            elif stripped.startswith("END SPECIALNETS") or stripped.startswith("END NETS"):
                section = None
            elif section and (stripped.startswith("+ ROUTED") or stripped.startswith("NEW") or stripped.startswith("+ FIXED") or stripped.startswith("+ COVER")):
                words = stripped.replace("+ ROUTED", "NEW").replace("+ FIXED", "NEW").replace("+ COVER", "NEW").split()
                layer = words[1]
                if section == "supply":
                    width = float(words[2])
                points = point.findall(stripped)
                if "RECT" in words:
                    continue
                last = None
                coordinates = []
                for x, y in points:
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    coordinates.append((x, y))
                    last = (x, y)
                if len(coordinates) == 2:
                    target = supply if section == "supply" else signal
                    target[layer].append((coordinates[0], coordinates[1], width if section == "supply" else 0.0))
    if units is None or die is None:
        raise SystemExit(f"layer_use: no UNITS or DIEAREA in {path}")
    pitch = {name: 1.0 / value for name, value in density.items()}
    return units, die, pitch, signal, supply


def main():
    if len(sys.argv) not in (3, 7, 8):
        raise SystemExit(__doc__)
    units, die, pitch, signal, supply = parse(sys.argv[1])
    window = float(sys.argv[2]) * units
    box = [float(v) * units for v in sys.argv[3:7]] if len(sys.argv) >= 7 else die
    markers = defaultdict(list)
    if len(sys.argv) == 8:
        pattern = re.compile(r"^[^/]+/(\w+):.* at (-?[\d.]+) (-?[\d.]+) um")
        with open(sys.argv[7]) as listing:
            for line in listing:
                match = pattern.match(line)
                if not match:
                    raise SystemExit(f"layer_use: unparsed marker line: {line.strip()}")
                markers[match.group(1)].append((float(match.group(2)) * units, float(match.group(3)) * units))
    columns = int((box[2] - box[0]) // window)
    rows = int((box[3] - box[1]) // window)
    print(f"layer_use: {sys.argv[1]}, {columns} x {rows} windows of {sys.argv[2]} um")
    for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
        if layer not in pitch:
            raise SystemExit(f"layer_use: no tracks for {layer}")
        horizontal = DIRECTION[layer] == "H"
        used = np.zeros((rows, columns))
        blocked = np.zeros((rows, columns))

        for a, b, _ in signal.get(layer, []):
            (x0, y0), (x1, y1) = a, b
            if (y0 == y1) != horizontal:
                continue
            xa, xb = sorted((x0, x1))
            ya, yb = sorted((y0, y1))
            c0 = max(0, int((xa - box[0]) // window))
            c1 = min(columns - 1, int((xb - box[0]) // window))
            r0 = max(0, int((ya - box[1]) // window))
            r1 = min(rows - 1, int((yb - box[1]) // window))
            for r in range(r0, r1 + 1):
                for c in range(c0, c1 + 1):
                    if horizontal:
                        wx0 = box[0] + c * window
                        used[r, c] += max(0.0, min(xb, wx0 + window) - max(xa, wx0))
                    else:
                        wy0 = box[1] + r * window
                        used[r, c] += max(0.0, min(yb, wy0 + window) - max(ya, wy0))
        for a, b, width in supply.get(layer, []):
            (x0, y0), (x1, y1) = a, b
            xa, xb = sorted((x0, x1))
            ya, yb = sorted((y0, y1))
            xa -= width / 2
            xb += width / 2
            ya -= width / 2
            yb += width / 2
            c0 = max(0, int((xa - box[0]) // window))
            c1 = min(columns - 1, int((xb - box[0]) // window))
            r0 = max(0, int((ya - box[1]) // window))
            r1 = min(rows - 1, int((yb - box[1]) // window))
            for r in range(r0, r1 + 1):
                wy0 = box[1] + r * window
                dy = max(0.0, min(yb, wy0 + window) - max(ya, wy0))
                for c in range(c0, c1 + 1):
                    wx0 = box[0] + c * window
                    dx = max(0.0, min(xb, wx0 + window) - max(xa, wx0))
                    blocked[r, c] += dx * dy + (pitch[layer] * (dx if horizontal else dy) if dx * dy > 0 else 0.0)
        capacity = window * window / pitch[layer]
        free = np.clip(1.0 - blocked / (window * window), 0.0, 1.0) * capacity
        counted = free > 0.25 * capacity
        share = used[counted] / free[counted]
        if share.size == 0:
            print(f"{layer}: no window with free tracks")
            continue
        p50, p90, p99 = np.percentile(share, [50, 90, 99])
        print(f"{layer}: {share.size} windows, share of free tracks used p50 {100 * p50:.0f}% p90 {100 * p90:.0f}% p99 {100 * p99:.0f}% max {100 * share.max():.0f}%")
        if len(sys.argv) == 8:
            marked = np.zeros((rows, columns), dtype=bool)
            for x, y in markers.get(layer, []):
                c = int((x - box[0]) // window)
                r = int((y - box[1]) // window)
                if 0 <= r < rows and 0 <= c < columns:
                    marked[r, c] = True
            for label, group in (("clean", counted & ~marked), ("marked", counted & marked)):
                values = used[group] / free[group]
                if values.size == 0:
                    print(f"    {label}: no window")
                    continue
                q50, q90, q99 = np.percentile(values, [50, 90, 99])
                print(f"    {label}: {values.size} windows, p50 {100 * q50:.0f}% p90 {100 * q90:.0f}% p99 {100 * q99:.0f}% max {100 * values.max():.0f}%")


if __name__ == "__main__":
    main()
