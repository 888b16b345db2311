"""Deliberate test bug: moves the first scripted register 5 um east of its assigned site."""

import csv
import sys

import odb

path, sites = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
with open(sites) as handle:
    first = next(csv.DictReader(line for line in handle if not line.startswith("#")))
inst = block.findInst(first["instance"])
x, y = inst.getLocation()
inst.setPlacementStatus("PLACED")
inst.setLocation(x + 5 * block.getDbUnitsPerMicron(), y)
odb.write_db(db, path)
print(f"moved {inst.getName()} by 5 um")
