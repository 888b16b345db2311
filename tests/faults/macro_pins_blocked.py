"""Deliberate test bug: moves the last SRAM macro to stand 2 um in front of the first one's pin edge."""

import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
first, last = macros[0], macros[-1]
box = first.getBBox()
pins = [iterm.getBBox() for iterm in first.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
centre = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins if pin is not None) / len(pins)
width = last.getBBox().xMax() - last.getBBox().xMin()
x = box.xMax() + 2 * dbu if abs(centre - box.xMax()) < abs(centre - box.xMin()) else box.xMin() - 2 * dbu - width
last.setPlacementStatus("PLACED")
last.setLocation(x, box.yMin())
last.setPlacementStatus("FIRM")
odb.write_db(db, path)
print(f"moved {last.getName()} in front of the pins of {first.getName()}")
