"""Deliberate test bug: swaps every LVT cell for its SLVT twin, far past the SLVT share."""

import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    # spare cells are dont_touch, and odb refuses to change their masters
    if not name.endswith("_ASAP7_75t_L") or name.startswith(("TAPCELL", "FILLER", "DECAP")) or inst.isDoNotTouch():
        continue
    twin = db.findMaster(name[:-1] + "SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
odb.write_db(db, path)
print(f"swapped {swapped} cells to SLVT")
