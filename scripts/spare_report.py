#!/usr/bin/env python3
"""Spare sets of a routed level from its final DEF: each set's place, kinds
and the standard cells' distance to their nearest set.
python3 scripts/spare_report.py DEF REACH_UM [REGIONS]
REGIONS is an optional file of 'name x0 y0 x1 y1' lines in um; each set is
named after the first region that holds its centre. Exits 1 if a set has no
flop or no tie, or if fewer than 95% of the cells are within REACH_UM of a
set."""
import math
import re
import sys
from collections import defaultdict


def main():
    def_path, reach = sys.argv[1], float(sys.argv[2])
    regions = []
    if len(sys.argv) > 3:
        for line in open(sys.argv[3]):
            words = line.split()
            if len(words) == 5:
                regions.append((words[0], *(float(word) for word in words[1:])))
    text = open(def_path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    body = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
    used = set(re.findall(r'\( (spare_\d+_\d+) (?:Y|QN) \)', nets.group(1) if nets else ''))
    sets = defaultdict(list)
    others = []
    for name, master, x, y in re.findall(r'^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)', body, re.M):
        point = (float(x) / units, float(y) / units)
        spare = re.match(r'spare_(\d+)_(\w+)$', name)
        if spare:
            sets[int(spare.group(1))].append((master, point, name in used))
        elif not re.match(r'(DECAP|FILLER|TAPCELL|fakeram|conv_tile)', master):
            others.append(point)
    if not sets:
        sys.exit('no spare cells found')

    bad = 0
    centres = []
    print('set  x_um     y_um     region          cells')
    for index in sorted(sets):
        cells = sets[index]
        x = sum(point[0] for _, point, _ in cells) / len(cells)
        y = sum(point[1] for _, point, _ in cells) / len(cells)
        centres.append((x, y))
        region = next((r[0] for r in regions if r[1] <= x <= r[3] and r[2] <= y <= r[4]), '-')
        kinds = sorted(master.split('_ASAP7')[0] + ('(used)' if taken else '') for master, _, taken in cells)
        if not any(kind.startswith('SDF') for kind in kinds) or not any(kind.startswith('TIE') for kind in kinds):
            bad += 1
        print(f'{index:<4} {x:8.2f} {y:8.2f} {region:<15} {" ".join(kinds)}')

    distances = sorted(min(math.hypot(px - cx, py - cy) for cx, cy in centres) for px, py in others)
    near = sum(1 for distance in distances if distance <= reach)
    share = 100.0 * near / len(distances)
    print(f'sets {len(sets)}, spare and tie cells {sum(len(cells) for cells in sets.values())}, '
          f'standard cells {len(distances)}')
    if used:
        taken_sets = sorted({int(name.split('_')[1]) for name in used})
        print(f'used: {len(used)} spare cells in sets {" ".join(str(index) for index in taken_sets)}; '
              f'{sum(len(cells) for cells in sets.values()) - len(sets) - len(used)} spare cells left')
    print(f'reach: {share:.1f}% of the cells within {reach:g} um of a set, '
          f'95th percentile {distances[int(0.95 * len(distances))]:.1f} um, farthest {distances[-1]:.1f} um')
    if bad:
        print(f'FAIL: {bad} sets without a flop or a tie')
    if share < 95.0:
        print(f'FAIL: under 95% of the cells within {reach:g} um')
    return 1 if bad or share < 95.0 else 0


if __name__ == '__main__':
    sys.exit(main())
