#!/usr/bin/env python3
"""Map of the global route's overflow over the cluster's spine column.

usage: congestion_map.py CONGESTION.rpt TRACK_BUDGET.csv X0 X1 OUT.png

Each overflowing gcell edge of the router's congestion report is drawn as
its bounding box, shaded from yellow (one track short) to dark red (ten or
more), horizontal edges in the upper half of a pixel pair and vertical ones
in the lower; the pockets and bands of the track budget are outlined in
blue. The picture spans X0 to X1 um across and the whole die's height, at
four pixels a micron.
"""

import csv
import re
import struct
import sys
import zlib

import numpy as np

SCALE = 4


def read_report(path):
    entries = []
    kind = None
    shortfall = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                kind = "H" if "Horizontal" in line else "V"
            elif line.startswith("comment:"):
                match = re.search(r"capacity:(\d+) usage:(\d+)", line)
                if not match:
                    raise SystemExit(f"congestion_map: unparsed line: {line}")
                shortfall = int(match.group(2)) - int(match.group(1))
            elif line.startswith("bbox"):
                numbers = [float(v) for v in re.findall(r"-?\d+\.\d+", line)]
                if len(numbers) != 4 or kind is None or shortfall is None:
                    raise SystemExit(f"congestion_map: unparsed line: {line}")
                entries.append((kind, shortfall, numbers))
                kind = None
                shortfall = None
    return entries


def read_regions(path):
    regions = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            regions[row["region"]] = [float(row[key]) for key in ("x0", "y0", "x1", "y1")]
    if not regions:
        raise SystemExit(f"congestion_map: no regions in {path}")
    return regions


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    entries = read_report(sys.argv[1])
    regions = read_regions(sys.argv[2])
    x0, x1 = float(sys.argv[3]), float(sys.argv[4])
    top = max(box[3] for box in regions.values()) + 20.0
    if entries:
        top = max(top, max(box[3] for _, _, box in entries))
    width = int((x1 - x0) * SCALE)
    height = int(top * SCALE)
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def pixels(box):
        bx0, by0, bx1, by1 = box
        c0 = max(0, int((bx0 - x0) * SCALE))
        c1 = min(width, int((bx1 - x0) * SCALE))
        r0 = max(0, height - int(by1 * SCALE))
        r1 = min(height, height - int(by0 * SCALE))
        return r0, r1, c0, c1

    for kind, shortfall, box in entries:
        r0, r1, c0, c1 = pixels(box)
        if c1 <= c0 or r1 <= r0:
            continue
        middle = (r0 + r1) // 2
        rows = slice(r0, middle) if kind == "H" else slice(middle, r1)
        level = min(max(shortfall, 1), 10) / 10.0
        colour = np.array([255 - 115 * level, 230 * (1.0 - level), 0], dtype=np.float64)
        image[rows, c0:c1] = colour.astype(np.uint8)

    for box in regions.values():
        r0, r1, c0, c1 = pixels(box)
        if c1 <= c0 or r1 <= r0:
            continue
        blue = np.array([30, 60, 200], dtype=np.uint8)
        image[r0, c0:c1] = blue
        image[r1 - 1, c0:c1] = blue
        image[r0:r1, c0] = blue
        image[r0:r1, c1 - 1] = blue

    write_png(sys.argv[5], image)
    shorts = {"H": 0, "V": 0}
    for kind, _, _ in entries:
        shorts[kind] += 1
    print(f"congestion_map: {len(entries)} overflowing edges ({shorts['H']} horizontal, {shorts['V']} vertical) drawn to {sys.argv[5]}")


if __name__ == "__main__":
    main()
