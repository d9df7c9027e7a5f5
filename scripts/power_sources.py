# Supply feed points at the M9 crossings
#
# Prints the [power] sources of signoff/dpd.toml: one point where each M9 strap of the chip above crosses
# each M8 strap of the same rail. The M9 straps run north to south at the pitch that the integration notes
# give, VSS halfway between VDD.

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--pitch", type=float, default=40.0)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = (die.xMax() - die.xMin()) / dbu

# Collect the M8 straps of each rail
straps = {"VDD": [], "VSS": []}
for name in straps:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"FAIL no net {name}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M8":
                continue
            straps[name].append((box.xMin() / dbu, box.xMax() / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    if not straps[name]:
        sys.exit(f"FAIL no M8 strap on {name}")

# Place the crossings
offsets = {"VDD": args.pitch / 4, "VSS": args.pitch * 3 / 4}
for name, boxes in straps.items():
    points = []
    x = offsets[name]
    while x < width:
        for x_min, x_max, y in sorted(boxes, key=lambda b: b[2]):
            if x_min <= x <= x_max:
                points.append(f'["M8", {x:.3f}, {y:.3f}]')
        x += args.pitch
    print(f"# {name}: {len(points)} points on {len(boxes)} straps")
    print(f"sources.{name} = [" + ", ".join(points) + "]")
