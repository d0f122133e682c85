#!/usr/bin/env python3
"""The M4 pads that the tile's grid puts on the SRAMs' supply pins, held to rules that the drc deck leaves out.

usage: check_sram_pads.py TILE.def TECH.lef SRAM.lef...

Every via of the supply nets whose lower layer is M4 and which stands on an
SRAM is read from the DEF. Its pad must have a height in the technology
LEF's M4 width table, with both long edges on the wire edges of the M4
tracks, enclose each cut by 11 nm on two opposite sides, lie inside the
SRAM's supply pin under it, and keep the M4 spacing to the SRAM's signal
pins as the LEF draws them and to the other pads. The check prints CHECK
FAIL and exits 1 on any miss, on a line or via it cannot read, or if it
finds no pad.
"""

import math
import re
import sys

ENCLOSURE_NM = 11
# M4.S.1 across the tracks, M4.S.2 along them, and the LEF's 72 nm for metal wider than one track
SPACING_ACROSS_NM = 24
SPACING_ALONG_NM = 40
SPACING_WIDE_NM = 72


def read_tech(path):
    width = table = None
    layer = None
    with open(path) as lef:
        text = lef.read()
    for block in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1", text, re.M | re.S):
        if block.group(1) != "M4":
            continue
        layer = block.group(2)
        width = float(re.search(r"^\s*WIDTH ([\d.]+) ;", layer, re.M).group(1))
        found = re.search(r"WIDTHTABLE ([\d. ]+);", layer)
        table = [float(value) for value in found.group(1).split()] if found else None
    if layer is None or table is None:
        raise SystemExit(f"CHECK FAIL {path}: no M4 width table")
    vias = {}
    for block in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
        shapes = []
        for part in re.split(r"^\s*LAYER ", block.group(2), flags=re.M)[1:]:
            name = part.split()[0]
            shapes += [(name, tuple(float(value) for value in box)) for box in re.findall(r"RECT (\S+) (\S+) (\S+) (\S+) ;", part)]
        vias[block.group(1)] = shapes
    return width, table, vias


def read_macros(paths):
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    macros[name] = {"size": None, "supply": [], "signal": []}
                elif words[:1] == ["SIZE"] and name:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[:1] == ["PIN"]:
                    pin = words[1]
                elif words[:1] == ["OBS"]:
                    pin = None
                elif words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and name and pin and layer == "M4":
                    rect = tuple(float(value) for value in words[1:5])
                    macros[name]["supply" if pin in ("VDD", "VSS") else "signal"].append(rect)
    return macros


def read_def(path):
    with open(path) as text:
        design = text.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M).group(1))
    tracks = re.search(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M4 ;", design, re.M)
    if not tracks:
        raise SystemExit(f"CHECK FAIL {path}: no M4 tracks")
    vias = {}
    section = design[design.index("\nVIAS "):design.index("\nEND VIAS")]
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        shapes = [(layer, tuple(int(value) for value in box))
                  for layer, *box in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        generated = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        vias[name] = shapes if shapes else [(layer, None) for layer in generated.groups()] if generated else []
    components = re.findall(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", design, re.M)
    section = design[design.index("\nSPECIALNETS "):design.index("\nEND SPECIALNETS")]
    placed = []
    for net in section.split("\n    - ")[1:]:
        name = net.split()[0]
        for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)(?= ;|\n| \+)", net):
            placed.append((name, int(x), int(y), via))
    return units, tuple(int(value) for value in tracks.groups()), vias, components, placed


def to_macro(box, origin, orient, width):
    """A box of the tile in the macro's own frame, in um, for N and FN."""
    x0, y0, x1, y1 = box
    ox, oy = origin
    if orient == "N":
        return (x0 - ox, y0 - oy, x1 - ox, y1 - oy)
    if orient == "FN":
        return (ox + width - x1, y0 - oy, ox + width - x0, y1 - oy)
    raise SystemExit(f"CHECK FAIL orientation {orient} not handled")


def gap(first, second):
    """(along x, across y) gaps between two boxes; a negative one is an overlap."""
    return (max(second[0] - first[2], first[0] - second[2]), max(second[1] - first[3], first[1] - second[3]))


def spacing_ok(first, second, wide, units):
    along, across = gap(first, second)
    need_across = (SPACING_WIDE_NM if wide else SPACING_ACROSS_NM) * units / 1000
    need_along = SPACING_ALONG_NM * units / 1000
    if along < 0 and across < 0:
        return False, 0.0
    if along < 0:
        return across >= need_across - 1e-9, across
    if across < 0:
        return along >= need_along - 1e-9, along
    return math.hypot(along, across) >= need_along - 1e-9, math.hypot(along, across)


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    tile_def, tech_lef = sys.argv[1:3]
    width, table, tech_vias = read_tech(tech_lef)
    macros = read_macros(sys.argv[3:])
    units, (track_origin, _, track_step), vias, components, placed = read_def(tile_def)
    for name, shapes in tech_vias.items():
        vias.setdefault(name, [(layer, tuple(round(value * units) for value in box)) for layer, box in shapes])
    wire = round(width * units)
    table_dbu = {round(value * units) for value in table}
    srams = [(name, master, (int(x), int(y)), orient) for name, master, x, y, orient in components if master in macros]
    if not srams:
        raise SystemExit(f"CHECK FAIL {tile_def}: no SRAM of the LEFs placed")
    footprints = []
    for name, master, (ox, oy), orient in srams:
        w, h = (round(value * units) for value in macros[master]["size"])
        footprints.append(((ox, oy, ox + w, oy + h), name, master, (ox, oy), orient))

    # Pads on SRAMs
    pads = []
    for net, x, y, via in placed:
        if via not in vias:
            raise SystemExit(f"CHECK FAIL via {via} of {net} at {x} {y} has no RECT shapes in the DEF")
        shapes = vias[via]
        metal = [box for layer, box in shapes if layer == "M4"]
        if not metal:
            continue
        home = next((entry for entry in footprints if entry[0][0] <= x <= entry[0][2] and entry[0][1] <= y <= entry[0][3]), None)
        if home is None:
            continue
        if None in metal:
            raise SystemExit(f"CHECK FAIL via {via} of {net} on {home[1]} is a via rule, whose shapes this check does not derive")
        if len(metal) != 1:
            raise SystemExit(f"CHECK FAIL via {via} has {len(metal)} M4 shapes")
        pad = (x + metal[0][0], y + metal[0][1], x + metal[0][2], y + metal[0][3])
        cuts = [(x + b[0], y + b[1], x + b[2], y + b[3]) for layer, b in shapes if layer == "V4"]
        pads.append((net, via, pad, cuts, home))
    if not pads:
        raise SystemExit(f"CHECK FAIL {tile_def}: no M4 pad on an SRAM")

    misses = {}

    def miss(kind, text):
        misses.setdefault(kind, []).append(text)

    heights = {}
    nearest_signal = math.inf
    for net, via, pad, cuts, (_, sram, master, origin, orient) in pads:
        height = pad[3] - pad[1]
        heights[height] = heights.get(height, 0) + 1
        where = f"{via} at ({(pad[0] + pad[2]) / 2 / units:.3f}, {(pad[1] + pad[3]) / 2 / units:.3f}) on {sram}"
        if height not in table_dbu:
            miss("width table", f"{height / units:.3f} um, {where}")
        if height % wire == 0 and (height // wire) % 2 == 0:
            miss("even multiple (M4.W.3)", f"{height / units:.3f} um, {where}")
        off_grid = [edge for edge in (pad[1], pad[3]) if (edge - (track_origin - wire // 2)) % track_step not in (0, wire)]
        if off_grid:
            miss("track grid", f"edge at y {off_grid[0] / units:.3f}, {where}")
        for cut in cuts:
            sides = (cut[0] - pad[0], pad[2] - cut[2], cut[1] - pad[1], pad[3] - cut[3])
            if min(sides) < 0 or max(min(sides[0:2]), min(sides[2:4])) < ENCLOSURE_NM * units / 1000:
                miss("V4 enclosure", f"cut enclosed by {sides} dbu, {where}")
        local = to_macro(tuple(value / units for value in pad), (origin[0] / units, origin[1] / units), orient, macros[master]["size"][0])
        if not any(p[0] <= local[0] + 1e-9 and local[2] <= p[2] + 1e-9 and p[1] <= local[1] + 1e-9 and local[3] <= p[3] + 1e-9
                   for p in macros[master]["supply"]):
            miss("inside the supply pin", f"{where} reaches past the pin into the SRAM's M4 obstruction")
        for pin in macros[master]["signal"]:
            ok, distance = spacing_ok(local, pin, height > wire, 1.0)
            nearest_signal = min(nearest_signal, distance)
            if not ok:
                miss("spacing to signal pins", f"{distance:.3f} um, {where}")

    # Pads of other vias, in bins of 2 um
    bins = {}
    size = 2 * units
    for index, (_, _, pad, _, _) in enumerate(pads):
        for bx in range(pad[0] // size, pad[2] // size + 1):
            for by in range(pad[1] // size, pad[3] // size + 1):
                bins.setdefault((bx, by), []).append(index)
    nearest_pad = math.inf
    for index, (net, via, pad, _, _) in enumerate(pads):
        near = set()
        for bx in range(pad[0] // size - 1, pad[2] // size + 2):
            for by in range(pad[1] // size - 1, pad[3] // size + 2):
                near.update(bins.get((bx, by), []))
        for other in near:
            if other <= index:
                continue
            ok, distance = spacing_ok(pad, pads[other][2], max(pad[3] - pad[1], pads[other][2][3] - pads[other][2][1]) > wire, units)
            nearest_pad = min(nearest_pad, distance / units)
            if not ok and not (pads[other][0] == net and distance == 0):
                miss("spacing to other pads", f"{distance / units:.3f} um between {via} and {pads[other][1]} at {pad[0] / units:.3f} {pad[1] / units:.3f}")

    summary = ", ".join(f"{count} of {height / units:.3f} um" for height, count in sorted(heights.items()))
    print(f"sram pads: {len(pads)} pads on {len(srams)} SRAMs ({summary})")
    print(f"sram pads: nearest SRAM signal pin {nearest_signal:.3f} um, nearest other pad "
          + (f"{nearest_pad:.3f} um" if nearest_pad < math.inf else "none"))
    for kind, texts in misses.items():
        print(f"CHECK FAIL {kind}: {len(texts)} pads, such as {texts[0]}")
    if misses:
        sys.exit(1)
    print("sram pads: PASS")


if __name__ == "__main__":
    main()
