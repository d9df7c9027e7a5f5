# Placed instance boxes for the layout picture

import json
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Group cells by their top-level unit
groups = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
        continue
    box = inst.getBBox()
    name = inst.getName()
    if master.isBlock():
        unit = "macro"
    elif name.startswith("u_lanes.u_launch") or name.startswith("u_lanes/u_launch"):
        unit = "launch"
    else:
        unit = name.replace("/", ".").split(".")[0]
        if not unit.startswith("u_"):
            unit = "other"
    groups.setdefault(unit, []).append(
        [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu])

# Record the die and the signal pins
die = block.getDieArea()
pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        pins.append([box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu])

with open(sys.argv[2], "w") as handle:
    json.dump({"die": [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu],
               "groups": groups, "pins": pins}, handle)
print(f"layout_boxes: {sum(len(v) for v in groups.values())} instances in {len(groups)} groups")
