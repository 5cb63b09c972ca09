"""Stream the final DEF to GDS with the kit's cell layouts merged in."""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The kit's .lyt names its LEF relative to the DEF's folder, so a DEF from
# anywhere else would lose every via of the technology LEF with only a
# warning. The LEF files are given here by absolute path instead.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# CELL LAYOUTS
# The cells that the DEF reader built from LEF abstracts are emptied and
# filled from the kit's GDS. Vias and the DEF's own fill stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

output = db.Layout()
output.dbu = layout.dbu
top = output.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in output.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"note: {cell.name} has no layout in the kit and stays an empty cell")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

output.write(args.out)
print(f"wrote {args.out}: {output.cells()} cells")
sys.exit(1 if errors else 0)
