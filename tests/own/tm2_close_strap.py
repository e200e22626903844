# Database with a TopMetal2 strap too close to a wide one

import os
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
layer = db.getTech().findLayer("TopMetal2")
dbu = block.getDbUnitsPerMicron()

# Find the widest long horizontal TopMetal2 stripe
best = None
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer() != layer:
                continue
            if box.getDX() > 100 * dbu and box.getDY() > 5 * dbu and (best is None or box.getDY() > best[1].getDY()):
                best = (wire, box)
if best is None:
    print("tm2_close_strap: no wide horizontal TopMetal2 stripe found", flush=True)
    os._exit(1)

# Add a 2 um strap 3 um above it over 100 um of its length
wire, box = best
bottom = box.yMax() + 3 * dbu
odb.dbSBox_create(wire, layer, box.xMin(), bottom, box.xMin() + 100 * dbu, bottom + 2 * dbu, "STRIPE")
odb.write_db(db, target)
print(f"tm2_close_strap: strap added 3 um above the {box.getDY() / dbu:g} um stripe of "
      f"{wire.getNet().getName()} at x {box.xMin() / dbu:g} um, y {box.yMax() / dbu:g} um", flush=True)
os._exit(0)
