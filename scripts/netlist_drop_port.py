#!/usr/bin/env python3
"""Copy a flat netlist with one output port of its top module made an
internal wire, for an equivalence proof in which that port is not compared
(scan outputs, which the RTL ties low)."""

import re
import sys

source, target, module, port = sys.argv[1:5]
text = open(source).read()
start = text.index(f"module {module} (")
header_end = text.index(");", start) + 2
header = text[start:header_end]
names = [name.strip() for name in header[len(f"module {module} ("):-2].split(",")]
if port not in names:
    sys.exit(f"{port} is no port of {module}")
names.remove(port)
header = f"module {module} (" + ",\n    ".join(names) + ");"
body = text[header_end:]
body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};",
                      rf"\1wire\2 {port};", body, count=1, flags=re.M)
if count != 1:
    sys.exit(f"no output declaration of {port}")
open(target, "w").write(text[:start] + header + body)
