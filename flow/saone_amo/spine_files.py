#!/usr/bin/env python3
"""Spine source list"""

import re
import sys
from pathlib import Path

# Print the package and every RTL file that saone_amo reaches, stopping at the hardened bank. The bank is read
# from its Liberty view, because its own RTL would give the black box the bank's local parameters.
rtl = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("rtl")
modules = {path.stem: path for path in rtl.glob("*.sv")}
hardened = {"amo_bank", "amo_pkg"}

reached = []
waiting = ["saone_amo"]
while waiting:
    name = waiting.pop(0)
    if name in reached:
        continue
    reached.append(name)
    text = re.sub(r"//.*", "", modules[name].read_text())
    for word in re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, re.M):
        if word in modules and word not in hardened and word not in reached:
            waiting.append(word)

print(" ".join(str(modules[name]) for name in ["amo_pkg"] + sorted(reached)))
