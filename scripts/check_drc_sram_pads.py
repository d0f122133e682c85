#!/usr/bin/env python3
"""Where the cluster's drc markers of one rule lie: on the tiles' SRAMs or not.

usage: check_drc_sram_pads.py VIOLATIONS.txt RULE CLUSTER.def TILE.def LEF... [--report REPORT.json]

At the cluster, each tile enters as its GDS, in which the SRAMs are empty
cells: the tile's own drc draws their pins from the LEF, the cluster's does
not. Vias that the tile's grid puts on an SRAM's M4 supply pins then stand
alone in the cluster's GDS. This check maps every marker of RULE into the
tile that holds it and finds the SRAM under it. It prints CHECK FAIL and
exits 1 if any marker lies elsewhere, if a line cannot be read, or if the
rule has no marker at all. With the sign-off report, a rule without markers
passes if the report's drc check ran its deck and holds no failing item of
the rule, since the check then has nothing to stand in for.
"""

import json
import re
import sys


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path, kinds):
    units = None
    die = None
    found = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(v) for v in re.findall(r"-?\d+", line)]
                die = (values[2], values[3])
            match = pattern.match(line)
            if match and match.group(2) in kinds:
                found.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    if units is None or die is None:
        raise SystemExit(f"CHECK FAIL {path}: no UNITS or DIEAREA")
    return units, die, found


def to_local(x, y, origin_x, origin_y, orient, width, height):
    """A point of the parent into an instance's own frame, for N and FN."""
    dx, dy = x - origin_x, y - origin_y
    if orient == "N":
        return dx, dy
    if orient == "FN":
        return width - dx, dy
    raise SystemExit(f"CHECK FAIL orientation {orient} not handled")


def rule_clean(report_path, rule):
    """True if the report's drc ran its deck and has no failing item of the rule"""
    with open(report_path) as text:
        report = json.load(text)
    items = report.get("checks", {}).get("drc", {}).get("items", [])
    deck = [item for item in items if item.get("name") == "deck"]
    if not deck or deck[0].get("status") != "pass":
        print(f"CHECK FAIL {report_path}: the drc deck did not run")
        return False
    failing = [item for item in items if item.get("name") == f"rule/{rule}" and item.get("status") != "pass"]
    for item in failing:
        print(f"CHECK FAIL {report_path}: {item['name']} {item.get('text', '')[:120]}")
    return not failing


def main():
    arguments = sys.argv[1:]
    report = None
    if "--report" in arguments:
        at = arguments.index("--report")
        report = arguments[at + 1] if at + 1 < len(arguments) else None
        if report is None:
            raise SystemExit(__doc__)
        del arguments[at:at + 2]
    if len(arguments) < 5:
        raise SystemExit(__doc__)
    violations, rule, cluster_def, tile_def = arguments[0:4]
    sizes = read_sizes(arguments[4:])
    units, _, tiles = read_components(cluster_def, {"conv_tile"})
    tile_units, (tile_w, tile_h), srams = read_components(tile_def, set(sizes))
    tile_w /= tile_units
    tile_h /= tile_units
    if len(tiles) != 8 or not srams:
        raise SystemExit(f"CHECK FAIL {len(tiles)} tiles and {len(srams)} SRAMs found")
    markers = 0
    outside = []
    with open(violations) as text:
        for line in text:
            words = line.split()
            if not words or words[0] != rule:
                continue
            if len(words) != 5:
                raise SystemExit(f"CHECK FAIL unread line: {line.strip()}")
            markers += 1
            x = (float(words[1]) + float(words[3])) / 2
            y = (float(words[2]) + float(words[4])) / 2
            home = None
            for name, _, ox, oy, orient in tiles:
                lx, ly = to_local(x, y, ox / units, oy / units, orient, tile_w, tile_h)
                if 0 <= lx <= tile_w and 0 <= ly <= tile_h:
                    home = (name, lx, ly)
                    break
            on_sram = False
            if home:
                _, lx, ly = home
                for _, master, sx, sy, orient in srams:
                    w, h = sizes[master]
                    mx, my = to_local(lx, ly, sx / tile_units, sy / tile_units, orient, w, h)
                    if 0 <= mx <= w and 0 <= my <= h:
                        on_sram = True
                        break
            if not on_sram:
                outside.append((x, y, home[0] if home else "the top"))
    if markers == 0:
        if report and rule_clean(report, rule):
            print(f"drc pads: no marker of {rule} in {violations}, and none fails in {report}")
            print("drc pads: PASS")
            return
        raise SystemExit(f"CHECK FAIL no marker of {rule} in {violations}")
    print(f"drc pads: {markers} markers of {rule}, {markers - len(outside)} on a tile's SRAM, {len(outside)} elsewhere")
    for x, y, where in outside[:10]:
        print(f"CHECK FAIL {rule} at {x:.3f} {y:.3f} um in {where}, on no SRAM")
    if outside:
        sys.exit(1)
    print("drc pads: PASS")


if __name__ == "__main__":
    main()
