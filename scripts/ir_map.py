#!/usr/bin/env python3
"""Static IR map of one rail from the sign-off's voltage table.

usage: ir_map.py VOLTAGES.csv RAIL REPORT.json SHARE_PCT OUT.png OUT.txt [SCALE FULL_PCT]

The supply is the one that the sign-off run of REPORT.json analysed, from its
ir_drop_mv and ir_drop_pct figures. Draws the drop over the die, a 4-pixel square per 2 um bin, white for no drop and
dark red at the share, and writes the worst spots with their margin. With SCALE
every drop is multiplied by it (the static drop follows the current) and dark red
stands at FULL_PCT instead. A bar under the map runs from no drop to dark red.
"""

import csv
import json
import struct
import sys
import zlib

import numpy as np

BIN_UM = 2.0


def supply_volts(report_path):
    """Supply of the run's IR analysis: its worst drop in mV over the same drop in percent"""
    with open(report_path) as text:
        figures = json.load(text).get("figures", {})
    millivolts = figures.get("ir_drop_mv")
    percent = figures.get("ir_drop_pct")
    if not millivolts or not percent:
        sys.exit(f"{report_path}: no ir_drop_mv and ir_drop_pct, so the supply is not known")
    return round(millivolts / percent / 10.0, 4)


def read_drops(path, rail, nominal):
    xs, ys, drops, names = [], [], [], []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            voltage = float(row["Voltage"])
            drop = nominal - voltage if rail == "VDD" else voltage
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(drop)
            names.append(row["Instance"])
    if not drops:
        sys.exit(f"ir_map: no rows in {path}")
    return np.array(xs), np.array(ys), np.array(drops), names


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", header))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (7, 9):
        sys.exit(__doc__)
    path, rail, report, share, out_png, out_txt = sys.argv[1:7]
    nominal = supply_volts(report)
    share = float(share)
    xs, ys, drops, names = read_drops(path, rail, nominal)
    scale = 1.0
    full = share
    if len(sys.argv) == 9:
        scale = float(sys.argv[7])
        full = float(sys.argv[8])
        drops = drops * scale
    limit = nominal * share * scale / 100.0
    top = nominal * full / 100.0

    # Worst drop in each bin; the map's y runs north up
    columns = int(np.ceil(xs.max() / BIN_UM)) + 1
    rows = int(np.ceil(ys.max() / BIN_UM)) + 1
    grid = np.full((rows, columns), np.nan)
    for x, y, drop in zip(xs, ys, drops):
        i = int(y / BIN_UM)
        j = int(x / BIN_UM)
        if np.isnan(grid[i, j]) or drop > grid[i, j]:
            grid[i, j] = drop
    grid = grid[::-1]

    # White at no drop through yellow to dark red at the share; bins
    # without a supply pin stay grey
    level = np.clip(np.nan_to_num(grid, nan=0.0) / top, 0.0, 1.0)
    bar = np.tile(np.linspace(0.0, 1.0, grid.shape[1]), (3, 1))
    level = np.vstack([level, np.zeros((1, grid.shape[1])), bar])
    red = np.where(level < 0.5, 255, 255 - (level - 0.5) * 2 * 115)
    green = np.where(level < 0.5, 255 - level * 2 * 40, 215 * (1 - (level - 0.5) * 2))
    blue = np.where(level < 0.5, 255 * (1 - level * 2), 0)
    pixels = np.stack([red, green, blue], axis=-1).astype(np.uint8)
    pixels[:grid.shape[0]][np.isnan(grid)] = (128, 128, 128)
    pixels = np.repeat(np.repeat(pixels, 4, axis=0), 4, axis=1)
    write_png(out_png, pixels)

    # Worst spots, one line per instance
    order = np.argsort(-drops)
    seen = set()
    lines = [
        f"{rail}: worst drop {drops.max() * 1000:.2f} mV ({drops.max() / nominal * 100:.3f}% of {nominal:g} V) at {scale:g} times the power, "
        f"share {share * scale:g}% ({limit * 1000:.2f} mV), margin {(limit - drops.max()) * 1000:.2f} mV, "
        f"map's dark red at {full:g}% ({top * 1000:.2f} mV)",
        "instance, x um, y um, drop mV, margin mV",
    ]
    for index in order:
        if names[index] in seen:
            continue
        seen.add(names[index])
        drop = drops[index]
        lines.append(f"{names[index]}, {xs[index]:.2f}, {ys[index]:.2f}, {drop * 1000:.2f}, {(limit - drop) * 1000:.2f}")
        if len(seen) == 10:
            break
    with open(out_txt, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(lines[0])


if __name__ == "__main__":
    main()
