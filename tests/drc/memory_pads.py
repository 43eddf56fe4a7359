#!/usr/bin/env python3
"""Memory pad markers in the top's DRC"""

import argparse
import os
import re
import sys

import klayout.db as db

MEMORY_RULES = ("M4.W.3", "M4.S.2")


def memory_sizes(lef_folder):
    """Read each fakeregfile's outline from its LEF, in um."""
    sizes = {}
    for name in ("fakeregfile_128x64", "fakeregfile_64x64"):
        with open(os.path.join(lef_folder, name + ".lef")) as lef:
            match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.MULTILINE)
        if not match:
            sys.exit(f"memory_pads: no SIZE in {name}.lef")
        sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def memory_outlines(gds, sizes):
    """Place every memory outline of the flattened layout, in um."""
    layout = db.Layout()
    layout.read(gds)
    outlines = []
    walker = layout.top_cell().begin_instances_rec()
    while not walker.at_end():
        instance = walker.current_inst_element().inst()
        name = layout.cell(instance.cell_index).name
        if name in sizes:
            width, height = sizes[name]
            box = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
            box = box.transformed(instance.cplx_trans).transformed(walker.trans())
            outlines.append(box.to_dtype(layout.dbu))
        walker.next()
    return outlines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", default="build/saone_amo/6_final.gds")
    parser.add_argument("--markers", default="build/signoff/saone_amo/drc/violations.txt")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--selftest", action="store_true", help="add a marker outside every memory, which must fail")
    args = parser.parse_args()

    for path in (args.gds, args.markers):
        if not os.path.isfile(path):
            sys.exit(f"memory_pads: FAIL, {path} is missing")
    outlines = memory_outlines(args.gds, memory_sizes(args.lef))
    if len(outlines) != 24:
        sys.exit(f"memory_pads: FAIL, {len(outlines)} memories in {args.gds}, 24 expected")
    print(f"memory_pads: {len(outlines)} memory outlines in {args.gds}")

    # Sort the markers of the memory pad rules by place
    markers = []
    with open(args.markers) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"memory_pads: FAIL, unparsed line in {args.markers}: {line.strip()}")
            if fields[0] in MEMORY_RULES:
                markers.append((fields[0], *map(float, fields[1:])))
    if args.selftest:
        markers.append(("M4.W.3", 1.0, 1.0, 1.0, 1.096))
    inside = 0
    outside = []
    for rule, x1, y1, x2, y2 in markers:
        centre = db.DPoint((x1 + x2) / 2, (y1 + y2) / 2)
        if any(outline.enlarged(0.01, 0.01).contains(centre) for outline in outlines):
            inside += 1
        else:
            outside.append(f"{rule} at ({centre.x:.3f}, {centre.y:.3f})")
    print(f"memory_pads: {inside} markers of {', '.join(MEMORY_RULES)} inside a memory, {len(outside)} outside")
    for place in outside[:20]:
        print(f"memory_pads: outside {place}")
    if outside:
        print("memory_pads: FAIL")
        return 1
    print("memory_pads: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
