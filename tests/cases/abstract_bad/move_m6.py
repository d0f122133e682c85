#!/usr/bin/env python3
"""Bad case of the abstract check: the tile's LEF with its first M6 shape
(a supply pin's) moved 0.048 um east. python3 move_m6.py IN OUT"""
import sys

lines = open(sys.argv[1]).read().split('\n')
in_m6 = False
for index, line in enumerate(lines):
    if line.strip().startswith('LAYER '):
        in_m6 = line.strip() == 'LAYER M6 ;'
    elif in_m6 and line.strip().startswith('RECT'):
        words = line.split()
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        lines[index] = f'     RECT  {x0 + 0.048:g} {y0:g} {x1 + 0.048:g} {y1:g} ;'
        break
else:
    sys.exit('no M6 shape found')
open(sys.argv[2], 'w').write('\n'.join(lines))
