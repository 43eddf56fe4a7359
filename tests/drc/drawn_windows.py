#!/usr/bin/env python3
"""Windows drawn by the sign-off DRC"""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

BOUNDARY_LAYER = 235


def window_centre(path, long_wire):
    """Find the centre of one window from the extents of its layers, in um."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    along_x, along_y, small_x, small_y = [], [], [], []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            die = box
            continue

        # Read the window from the wires that cross it, since a window keeps every shape that touches it whole
        if box.height() > long_wire and box.width() <= 20:
            along_x.append(box.center().x)
        if box.width() > long_wire and box.height() <= 20:
            along_y.append(box.center().y)
        if box.width() <= 16:
            small_x.append(box.center().x)
        if box.height() <= 16:
            small_y.append(box.center().y)

    along_x = sorted(along_x or small_x)
    along_y = sorted(along_y or small_y)
    if die is None or not along_x or not along_y:
        sys.exit(f"drawn_windows: cannot place {path}")
    return die, along_x[len(along_x) // 2], along_y[len(along_y) // 2]


def bank_outlines(gds):
    """Place every bank instance of the top's GDS, in um."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    outlines = []
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name == "amo_bank":
            outlines.append(cell.dbbox().transformed(instance.dcplx_trans))
    return outlines


def logic_cells(def_file):
    """Count the placed cells other than fill, decap, taps and macros by their origin, in um."""
    with open(def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = []
    for match in re.finditer(r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        cell = match.group(1)
        if re.search(r"FILL|DECAP|TAP|fakeregfile|amo_bank", cell):
            continue
        places.append((int(match.group(2)) / units, int(match.group(3)) / units))
    return places


parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="output folders of signoff runs with --only drc")
parser.add_argument("--gds", help="the top's GDS, to say which undrawn windows lie over a bank")
parser.add_argument("--def", dest="def_file", help="the layout's DEF, to count the logic cells in the undrawn windows")
parser.add_argument("--long-wire", type=float, default=30.0, help="um; a layer longer than this is a wire across the window")
arguments = parser.parse_args()

seen = set()
columns = rows = None
for folder in arguments.folders:
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not files:
        sys.exit(f"drawn_windows: no window in {folder}/drc")

    # Place each window on the die's grid of 10 um windows
    drawn = set()
    for path in files:
        die, x, y = window_centre(path, arguments.long_wire)
        columns = math.ceil(round(die.width(), 3) / 10)
        rows = math.ceil(round(die.height(), 3) / 10)
        drawn.add((int(x // (die.width() / columns)), int(y // (die.height() / rows))))
    if len(drawn) != len(files):
        sys.exit(f"drawn_windows: {len(files)} windows in {folder} fall on {len(drawn)} places")

    new = drawn - seen
    seen |= drawn
    print(f"{folder}: {len(drawn)} windows, {len(new)} not drawn before, {len(seen)} of {columns * rows} so far")

# Print the map, north at the top
print(f"drawn_windows: {len(seen)} of {columns * rows} windows drawn ({100.0 * len(seen) / (columns * rows):.1f}%)")
for row in reversed(range(rows)):
    print("".join("#" if (column, row) in seen else "." for column in range(columns)))

# Sort the undrawn windows by what lies under them
step_x = die.width() / columns
step_y = die.height() / rows
undrawn = [(c, r) for c in range(columns) for r in range(rows) if (c, r) not in seen]
if arguments.def_file:
    count = {window: 0 for window in undrawn}
    for x, y in logic_cells(arguments.def_file):
        window = (int(x // step_x), int(y // step_y))
        if window in count:
            count[window] += 1
    empty = sum(1 for window in undrawn if count[window] == 0)
    print(f"drawn_windows: of {len(undrawn)} undrawn windows, {empty} hold no logic cell of this level, and the others at most {max(count.values(), default=0)}")
if arguments.gds:
    banks = bank_outlines(arguments.gds)
    over_bank = 0
    for column, row in undrawn:
        centre = db.DPoint((column + 0.5) * step_x, (row + 0.5) * step_y)
        if any(outline.contains(centre) for outline in banks):
            over_bank += 1
    print(f"drawn_windows: of {len(undrawn)} undrawn windows, {over_bank} lie over a bank and {len(undrawn) - over_bank} outside the banks")
