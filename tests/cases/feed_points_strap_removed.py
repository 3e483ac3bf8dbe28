# ============================================================================
# feed_points_strap_removed.py
# Copy of a database with one VDD strap removed
# ============================================================================

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

removed = None
for swire in block.findNet("VDD").getSWires():
    for box in swire.getWires():
        if not box.isVia() and box.getTechLayer().getName() == "TopMetal1":
            removed = box
            break
    if removed:
        break
if removed is None:
    sys.exit("feed_points_strap_removed: no TopMetal1 strap on VDD")

x = (removed.xMin() + removed.xMax()) / 2 / block.getDbUnitsPerMicron()
odb.dbSBox.destroy(removed)
odb.write_db(db, target)
print(f"feed_points_strap_removed: VDD strap at x = {x:.2f} um removed")
