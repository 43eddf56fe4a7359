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


def bank_placements(gds):
    """Find the transform of every bank instance of the top's GDS, in um."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    placements = []
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name == "amo_bank":
            placements.append((cell.dbbox(), instance.dcplx_trans))
    return placements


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
parser.add_argument("folders", nargs="+", help="output folders of signoff runs with --only drc, or lists written by --save")
parser.add_argument("--gds", help="the top's GDS, to say which undrawn windows lie over a bank")
parser.add_argument("--def", dest="def_file", help="the layout's DEF, to count the logic cells in the undrawn windows")
parser.add_argument("--bank-windows", help="the bank's list from --save, to find the bank's undrawn windows that the top's draws reach in some placement (needs --gds)")
parser.add_argument("--save", help="write the windows of every folder to this list, which can replace the folders later")
parser.add_argument("--long-wire", type=float, default=30.0, help="um; a layer longer than this is a wire across the window")
arguments = parser.parse_args()

def read_folder(folder):
    """Place each window of one run on the die's grid of 10 um windows."""
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not files:
        sys.exit(f"drawn_windows: no window in {folder}/drc")
    drawn = set()
    for path in files:
        die, x, y = window_centre(path, arguments.long_wire)
        columns = math.ceil(round(die.width(), 3) / 10)
        rows = math.ceil(round(die.height(), 3) / 10)
        drawn.add((int(x // (die.width() / columns)), int(y // (die.height() / rows))))
    if len(drawn) != len(files):
        sys.exit(f"drawn_windows: {len(files)} windows in {folder} fall on {len(drawn)} places")
    return [(folder, die.width(), die.height(), drawn)]


def read_list(path):
    """Read the runs of a list written by --save."""
    runs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"drawn_windows: {path} line {number} is not 'folder width height column row'")
            folder, width, height, column, row = fields
            runs.setdefault((folder, float(width), float(height)), set()).add((int(column), int(row)))
    if not runs:
        sys.exit(f"drawn_windows: no window in {path}")
    return [(folder, width, height, drawn) for (folder, width, height), drawn in runs.items()]


runs = []
for argument in arguments.folders:
    runs += read_list(argument) if os.path.isfile(argument) else read_folder(argument)

# Write the list before anything else can stop the script
if arguments.save:
    with open(arguments.save, "w") as handle:
        handle.write("# generated by tests/drc/drawn_windows.py --save: folder, die width and height in um, window column and row\n")
        for folder, width, height, drawn in runs:
            for column, row in sorted(drawn):
                handle.write(f"{folder} {width:.3f} {height:.3f} {column} {row}\n")

seen = set()
columns = rows = None
for folder, width, height, drawn in runs:
    die = db.DBox(0, 0, width, height)
    if columns is not None and (columns, rows) != (math.ceil(round(width, 3) / 10), math.ceil(round(height, 3) / 10)):
        sys.exit(f"drawn_windows: {folder} has another die than the runs before it")
    columns = math.ceil(round(width, 3) / 10)
    rows = math.ceil(round(height, 3) / 10)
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
    placements = bank_placements(arguments.gds)
    if not placements:
        sys.exit(f"drawn_windows: no amo_bank instance in {arguments.gds}")
    banks = [box.transformed(trans) for box, trans in placements]
    over_bank = 0
    for column, row in undrawn:
        centre = db.DPoint((column + 0.5) * step_x, (row + 0.5) * step_y)
        if any(outline.contains(centre) for outline in banks):
            over_bank += 1
    print(f"drawn_windows: of {len(undrawn)} undrawn windows, {over_bank} lie over a bank and {len(undrawn) - over_bank} outside the banks")

# Check the bank's undrawn windows against the top's draws over its four placements
# The top's windows over a bank hold the bank's own shapes too, so a point of the bank is checked when its image
# in any placement lies in a window that the top has drawn. Points are taken every half micron.
if arguments.bank_windows:
    if not arguments.gds:
        sys.exit("drawn_windows: --bank-windows needs --gds")
    bank_runs = read_list(arguments.bank_windows)
    bank_box = placements[0][0]
    bank_columns = math.ceil(round(bank_box.width(), 3) / 10)
    bank_rows = math.ceil(round(bank_box.height(), 3) / 10)
    bank_step_x = bank_box.width() / bank_columns
    bank_step_y = bank_box.height() / bank_rows
    bank_seen = set().union(*(drawn for _, _, _, drawn in bank_runs))
    full = part = none = 0
    window_area = bank_step_x * bank_step_y
    missed_area = 0.0
    for column in range(bank_columns):
        for row in range(bank_rows):
            if (column, row) in bank_seen:
                continue
            hits = points = 0
            x = column * bank_step_x + 0.25
            while x < (column + 1) * bank_step_x:
                y = row * bank_step_y + 0.25
                while y < (row + 1) * bank_step_y:
                    points += 1
                    for _, trans in placements:
                        image = trans * db.DPoint(x, y)
                        if (int(image.x // step_x), int(image.y // step_y)) in seen:
                            hits += 1
                            break
                    y += 0.5
                x += 0.5
            full += hits == points
            part += 0 < hits < points
            none += hits == 0
            missed_area += window_area * (points - hits) / points
    undrawn_area = (full + part + none) * window_area
    bank_area = bank_box.width() * bank_box.height()
    print(f"drawn_windows: of the bank's {full + part + none} undrawn windows, the top's draws reach {full} in full, {part} in part and {none} not at all")
    print(f"drawn_windows: {missed_area:.0f} of the bank's {bank_area:.0f} um2 ({100.0 * missed_area / bank_area:.1f}%) lie in no window drawn at either level, of {undrawn_area:.0f} um2 in the bank's undrawn windows")
