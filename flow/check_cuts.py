import argparse
import collections
import sys

import odb

# The kit's deck wants 23 nm corner to corner between two V1 cuts that do not
# face each other (V1.S.2), where the technology LEF gives the router 18 nm.
# Sign-off's deck samples a fifth of the die, so every router V1 is held here
# to the pin cuts of the cells that carry V1 in their pins.
parser = argparse.ArgumentParser()
parser.add_argument("--odb")
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--def", dest="def_file")
parser.add_argument("--limit", type=float, default=0.023)
args = parser.parse_args()

db = odb.dbDatabase.create()
if args.odb:
    db = odb.read_db(db, args.odb)
else:
    for index, lef in enumerate(args.lef):
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), args.def_file)
if db is None or db.getChip() is None:
    print("FAIL no design read")
    sys.exit(1)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
limit = args.limit * dbu

# PIN CUTS OF EACH MASTER
pin_cuts = {}
for lib in db.getLibs():
    for master in lib.getMasters():
        cuts = []
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == "V1":
                        cuts.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if cuts:
            pin_cuts[master.getName()] = cuts

# ROUTER CUTS
tile = 2 * dbu
router_cuts = collections.defaultdict(list)
count = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode not in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            continue
        x, y = decoder.getPoint()[:2]
        via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
        for box in via.getBoxes():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == "V1":
                cut = (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                router_cuts[cut[0] // tile, cut[1] // tile].append((cut, net.getName()))
                count += 1

# PAIRS
failures = []
placed = 0
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master not in pin_cuts or not inst.isPlaced():
        continue
    placed += 1
    transform = inst.getTransform()
    for cut in pin_cuts[master]:
        low, high = odb.Point(cut[0], cut[1]), odb.Point(cut[2], cut[3])
        transform.apply(low)
        transform.apply(high)
        own = (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))
        column, row = own[0] // tile, own[1] // tile
        for near in [(column + i, row + j) for i in (-1, 0, 1) for j in (-1, 0, 1)]:
            for other, net in router_cuts.get(near, []):
                dx = max(0, max(other[0], own[0]) - min(other[2], own[2]))
                dy = max(0, max(other[1], own[1]) - min(other[3], own[3]))
                if dx > 0 and dy > 0 and (dx * dx + dy * dy) ** 0.5 < limit:
                    failures.append((inst.getName(), master, net, other[0] / dbu, other[1] / dbu,
                                     (dx * dx + dy * dy) ** 0.5 / dbu * 1000))

print(f"{count} router V1 cuts against the pin cuts of {placed} instances, {limit / dbu * 1000:.0f} nm corner to corner")
for inst, master, net, x, y, distance in failures[:20]:
    print(f"FAIL {inst} ({master}): V1 of net {net} at ({x:.3f}, {y:.3f}) um, {distance:.1f} nm from a pin cut")
if count == 0 or placed == 0:
    print("FAIL no router V1 cuts or no cells with pin cuts were found")
    sys.exit(1)
if failures:
    print(f"FAIL {len(failures)} router V1 cuts too near a pin cut")
    sys.exit(1)
print("CUT CHECK PASS")
