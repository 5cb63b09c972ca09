"""Count the die's windows that sign-off's drc has run on.

Usage: python flow/drc_windows.py FOLDER...  (each a sign-off output folder
whose drc/ holds the window GDS files of one run). The die is cut into
ceil(313.2 / 10) x ceil(187.92 / 10) = 32 x 19 = 608 equal windows. A window
GDS holds the shapes of its window with a margin, whole long shapes that
cross it, and the die's outline. It is named by the middle of its V8 cuts
(GDS layer 85/0), which the grid spreads evenly over every window, or,
without V8, by the middle of its shapes (the median box over its layers,
full-die boxes left out). Prints, for each folder, the windows run and the
new ones, then the union against the die's windows. Exits 1 if a folder has
no window files or two files of one folder fall on one window.
"""
import glob
import math
import os
import sys

import klayout.db as db

DIE = (313.2, 187.92)
STEP = 10.0


COLUMNS = math.ceil(DIE[0] / STEP)
ROWS = math.ceil(DIE[1] / STEP)


def middle(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    v8 = layout.find_layer(85, 0)
    if v8 is not None:
        box = top.bbox_per_layer(v8).to_dtype(layout.dbu)
        if not box.empty():
            return (int(box.center().x // (DIE[0] / COLUMNS)), int(box.center().y // (DIE[1] / ROWS)))
    boxes = []
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index).to_dtype(layout.dbu)
        if box.empty() or (box.width() > DIE[0] / 2 and box.height() > DIE[1] / 2):
            continue
        boxes.append(box)
    if not boxes:
        return None
    median = lambda values: sorted(values)[len(values) // 2]
    x = (median([b.left for b in boxes]) + median([b.right for b in boxes])) / 2
    y = (median([b.bottom for b in boxes]) + median([b.top for b in boxes])) / 2
    return (int(x // (DIE[0] / COLUMNS)), int(y // (DIE[1] / ROWS)))


def windows(folder):
    found = set()
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    clash = 0
    for path in files:
        window = middle(path)
        if window is None or window in found:
            clash += 1
            continue
        found.add(window)
    return len(files), found, clash


def main():
    total = COLUMNS * ROWS
    seen = set()
    status = 0
    for folder in sys.argv[1:]:
        count, found, clash = windows(folder)
        if count == 0:
            print(f"FAIL {folder}: no window GDS")
            status = 1
            continue
        if clash:
            print(f"FAIL {folder}: {clash} window files without shapes or on a window already named")
            status = 1
        new = found - seen
        seen |= found
        print(f"{folder}: {count} window files, {len(found)} windows, {len(new)} new, {len(seen)} of {total} so far")
    print(f"windows run: {len(seen)} of {total}")
    return status


if __name__ == "__main__":
    sys.exit(main())
