#!/usr/bin/env python3
"""Give registers of a netlist the names of the cells that hold them.

usage: netlist_register_names.py IN.v OUT.v CHANGES

Each change list line 'register RTL_NAME CELL' renames the one register of
IN.v whose name, less its mapping suffix ($_...), is RTL_NAME.
"""

import re
import sys


def main():
    source, target, changes = sys.argv[1:4]
    pairs = []
    with open(changes) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words and words[0] == "register":
                pairs.append((words[1], words[2]))
    if not pairs:
        raise SystemExit(f"netlist_register_names: no register line in {changes}")
    with open(source) as handle:
        text = handle.read()
    for rtl_name, cell in pairs:
        pattern = re.compile(r"(\n\s*\S+\s+)\\" + re.escape(rtl_name) + r"\$_[A-Za-z0-9_]+(\s+\()")
        found = pattern.findall(text)
        if len(found) != 1:
            raise SystemExit(f"netlist_register_names: {len(found)} registers {rtl_name} in {source}")
        text = pattern.sub(lambda match: match.group(1) + cell + match.group(2), text)
        print(f"register {rtl_name} named {cell}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
