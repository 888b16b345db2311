"""Deliberate test bug: puts the second output port on the first one's net, as two shared bits were before."""

import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
first, second = [bterm for bterm in block.getBTerms() if bterm.getIoType() == "OUTPUT"][:2]
second.connect(first.getNet())
odb.write_db(db, path)
print(f"{second.getName()} joined net {first.getNet().getName()}")
