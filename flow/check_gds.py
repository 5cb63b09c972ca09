"""Hold the streamed GDS to the DEF that the final database wrote."""
import argparse
import collections
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True, help="technology LEF, for its via names")
args = parser.parse_args()

failures = 0


def check(condition, message):
    global failures
    print(("ok   " if condition else "FAIL ") + message)
    if not condition:
        failures += 1


# DATABASE SIDE
# Design name, die, components by master, and every via of the signal
# routing by name.
text = open(args.def_file).read()
design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
masters = collections.Counter(re.findall(r"^\s*- \S+ (\S+)", components.group(2), re.M))
check(sum(masters.values()) == int(components.group(1)), f"DEF lists {components.group(1)} components")

via_names = set(re.findall(r"^VIA (\S+)", open(args.lef).read(), re.M))
vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
if vias_section:
    via_names |= set(re.findall(r"^\s*- (\S+)", vias_section.group(1), re.M))
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
def_vias = collections.Counter(token for token in re.findall(r"\)\s+(\S+)", nets) if token in via_names)

# GDS SIDE
layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
check(len(tops) == 1 and tops[0].name == design, f"one top cell, {design} ({', '.join(cell.name for cell in tops)})")
top = tops[0]

placed = collections.Counter()
for instance in top.each_inst():
    placed[layout.cell(instance.cell_index).name] += instance.size()
gds_masters = collections.Counter({name: count for name, count in placed.items() if name in masters})
check(gds_masters == masters, f"{sum(masters.values())} cell instances of {len(masters)} masters, as in the DEF"
      f" (GDS {sum(gds_masters.values())} of {len(gds_masters)})")
missing = [name for name in masters if layout.cell_by_name(name) is None]
check(not missing, f"every master has a cell ({', '.join(missing[:5])})")

# Signal vias become instances of one cell for each via, named after it.
gds_vias = collections.Counter()
for name, count in placed.items():
    for via in def_vias:
        if name == via or name.endswith("_" + via) or name == "VIA_" + via:
            gds_vias[via] += count
short = {via: (count, gds_vias[via]) for via, count in def_vias.items() if gds_vias[via] < count}
check(sum(def_vias.values()) > 0 and not short,
      f"{sum(def_vias.values())} signal vias of {len(def_vias)} kinds, each in the GDS"
      + (f" (short: {dict(list(short.items())[:4])})" if short else ""))

# DIE AND LAYERS
scale = layout.dbu * units
box = top.bbox()
die_box = db.Box(die[0], die[1], die[2], die[3])
inside = (box.left * scale >= die_box.left - 1 and box.bottom * scale >= die_box.bottom - 1
          and box.right * scale <= die_box.right + 1 and box.top * scale <= die_box.top + 1)
check(inside, f"layout within the die of {die[2] / units} x {die[3] / units} um"
      f" (GDS extent {box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um)")

for name, (number, datatype) in {"M1": (19, 0), "M2": (20, 0), "M4": (40, 0), "M7": (70, 0),
                                 "M9": (90, 0), "V1": (21, 0), "V6": (65, 0), "V8": (85, 0)}.items():
    layer = layout.find_layer(number, datatype)
    count = 0
    if layer is not None:
        count = sum(1 for _ in top.begin_shapes_rec(layer))
    check(count > 0, f"{name} ({number}/{datatype}) has {count} shapes")

print("GDS CHECK PASS" if failures == 0 else f"GDS CHECK FAIL: {failures}")
sys.exit(1 if failures else 0)
