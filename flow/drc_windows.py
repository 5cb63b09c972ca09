"""Count the die's windows that sign-off's drc has run on.

Usage: python flow/drc_windows.py [--map] FOLDER...  (each a sign-off output folder
whose drc/ holds the window GDS files of one run). Sign-off cuts the die into
windows of about 10 um: ceil(width / 10) x ceil(height / 10) equal windows,
608 on this die. A window GDS holds the die's outline, the shapes of its
window with a margin, and whole long shapes that cross it; the outline gives
the die's size. Each file is named by the middle of its V8 cuts (GDS layer
85/0), which the grid spreads evenly over every window. Prints, for each
folder, the windows run and the new ones, then the union against the die's
windows. With --map it also prints the die's windows as rows of characters,
north at the top: '#' for a window run, '.' for one not run. Exits 1 if a
folder has no window files, or a file has no V8 cut or falls on a window
that another file of its folder already named.
"""
import glob
import math
import os
import sys

import klayout.db as db

STEP = 10.0
V8 = (85, 0)


def window(path):
    """The die's size and the (column, row) of the file's window, or None."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns, rows = math.ceil(die.width() / STEP - 1e-9), math.ceil(die.height() / STEP - 1e-9)
    index = layout.find_layer(*V8)
    cuts = top.bbox_per_layer(index).to_dtype(layout.dbu) if index is not None else db.DBox()
    if cuts.empty():
        return (columns, rows), None
    return (columns, rows), (int(cuts.center().x // (die.width() / columns)),
                             int(cuts.center().y // (die.height() / rows)))


def main():
    seen = set()
    grid = None
    status = 0
    arguments = sys.argv[1:]
    show_map = "--map" in arguments
    folders = [argument for argument in arguments if argument != "--map"]
    for folder in folders:
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            print(f"FAIL {folder}: no window GDS")
            status = 1
            continue
        found = set()
        for path in files:
            grid, named = window(path)
            if named is None:
                print(f"FAIL {path}: no V8 cut to name its window by")
                status = 1
            elif named in found:
                print(f"FAIL {path}: window {named} already named by another file")
                status = 1
            else:
                found.add(named)
        new = found - seen
        seen |= found
        total = grid[0] * grid[1]
        print(f"{folder}: {len(files)} window files, {len(found)} windows, {len(new)} new, {len(seen)} of {total} so far")
    if show_map and grid:
        for row in range(grid[1] - 1, -1, -1):
            print("".join("#" if (column, row) in seen else "." for column in range(grid[0])))
    print(f"windows run: {len(seen)} of {grid[0] * grid[1] if grid else 'unknown'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
