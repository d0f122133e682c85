#!/usr/bin/env python3
"""Splits a LEF macro into its pins and its obstruction layers and compares
two of them section by section: python3 scripts/lef_layers.py OLD NEW.
Prints one line per section that differs and exits 1 if the header (size,
class, site), a pin, a metal or a cut layer differs; other layers (the
threshold implants) are reported only."""
import re
import sys


def sections(path):
    found = {}
    current = 'HEADER'
    in_obs = False
    for line in open(path):
        if line.startswith('#'):
            continue
        text = line.strip()
        pin = re.match(r'PIN (\S+)', text)
        if pin and not in_obs:
            current = 'PIN ' + pin.group(1)
        elif text == 'OBS':
            in_obs = True
            current = None
        elif in_obs and re.match(r'LAYER (\S+) ;', text):
            current = 'LAYER ' + re.match(r'LAYER (\S+) ;', text).group(1)
        elif text.startswith('END ') and not in_obs and current and current.startswith('PIN'):
            found.setdefault(current, []).append(text)
            current = None
            continue
        if current:
            found.setdefault(current, []).append(text)
    return {key: sorted(lines) for key, lines in found.items()}


def main():
    old, new = (sections(path) for path in sys.argv[1:3])
    routing = re.compile(r'^(HEADER$|PIN |LAYER (M\d|V\d|Pad)$)')
    failed = False
    for key in sorted(set(old) | set(new)):
        if old.get(key) == new.get(key):
            continue
        added = len(set(new.get(key, [])) - set(old.get(key, [])))
        removed = len(set(old.get(key, [])) - set(new.get(key, [])))
        hard = bool(routing.match(key))
        failed |= hard
        print(f"{'DIFFERS' if hard else 'differs'} {key}: {added} lines added, {removed} removed")
    print('abstract: pins and routing layers ' + ('differ' if failed else 'identical'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
