"""Report: routed wire length by layer, clock nets apart from signal nets.

Usage: ODB=<routed.odb> openroad -python -no_init -exit scripts/wire_layers.py
Clock nets count as leaf nets where they drive a register or a macro, and as trunk nets where they drive
only clock buffers, inverters, gates and multiplexers. Reads each net's wire by its encoding (paths, points and vias) and adds the distance between successive
points of a path to the layer that the path is on. Fails if the database has no routed wire.
"""
import collections
import os
import sys

import odb

path = os.environ.get("ODB")
if not path or not os.path.exists(path):
    print(f"wire layers: no database at {path}")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
D = odb.dbWireDecoder
lengths = {"clock trunk": collections.Counter(), "clock leaf": collections.Counter(),
           "signal": collections.Counter()}
CLOCK_CELLS = ("BUF", "INV", "ICG", "AO22", "HB")


def is_leaf(net):
    """A clock net that drives a register or a macro, not only clock cells."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster()
        if master.isBlock() or not master.getName().startswith(CLOCK_CELLS):
            return True
    return False


for net in block.getNets():
    kind = net.getSigType()
    if kind in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    if kind == "CLOCK":
        counter = lengths["clock leaf" if is_leaf(net) else "clock trunk"]
    else:
        counter = lengths["signal"]
    decoder = D()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == D.END_DECODE:
            break
        if opcode in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (D.POINT, D.POINT_EXT):
            point = decoder.getPoint()
            if last is not None:
                counter[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
            last = (point[0], point[1])
        elif opcode in (D.VIA, D.TECH_VIA) and decoder.getLayer() is not None:
            layer = decoder.getLayer().getName()
if not sum(lengths["signal"].values()):
    print(f"wire layers: {path} has no routed signal wire")
    sys.exit(1)
for kind, counter in lengths.items():
    total = sum(counter.values())
    if not total:
        print(f"wire layers: {kind} none")
        continue
    shares = " ".join(f"{name} {length / total * 100:.1f}%" for name, length in sorted(counter.items()))
    print(f"wire layers: {kind} {total:,.0f} um: {shares}")
