#!/usr/bin/env python3
"""Bank source list"""

import re
import sys
from pathlib import Path

# Print the package, then every RTL file that amo_bank reaches through its instances.
rtl = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("rtl")
modules = {path.stem: path for path in rtl.glob("amo_*.sv")}

reached = []
waiting = ["amo_bank"]
while waiting:
    name = waiting.pop(0)
    if name in reached:
        continue
    reached.append(name)
    text = re.sub(r"//.*", "", modules[name].read_text())
    for word in re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, re.M):
        if word in modules and word != "amo_pkg" and word not in reached:
            waiting.append(word)

print(" ".join(str(modules[name]) for name in ["amo_pkg"] + sorted(reached)))
