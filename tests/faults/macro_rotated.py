"""Deliberate test bug: turns the first SRAM macro to R180, an orientation the floorplan never uses."""

import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
macro.setPlacementStatus("PLACED")
macro.setOrient("R180")
macro.setPlacementStatus("FIRM")
odb.write_db(db, path)
print(f"turned {macro.getName()} to R180")
