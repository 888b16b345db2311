"""Hold cells of a database whose every load, through any further hold cells, is a scan-in pin.

Usage: openroad -python -exit flow/hold_scan_cells.py DATABASE
The hold-class table counts a cell in the class of the first pin that its chain reaches. This count takes only
the cells that delay nothing but scan hops.
"""

import sys

import odb

if len(sys.argv) != 2:
    sys.exit("usage: hold_scan_cells.py DATABASE")
database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None:
    sys.exit(f"FAIL cannot read {sys.argv[1]}")
block = database.getChip().getBlock()


def is_hold_cell(inst):
    return inst.getMaster().getName().startswith("HB")


def sink_pins(inst):
    pins = set()
    pending = [inst]
    while pending:
        current = pending.pop()
        outputs = [term.getNet() for term in current.getITerms() if term.isOutputSignal()]
        for net in outputs:
            if net is None:
                continue
            for load in net.getITerms():
                if not load.isInputSignal():
                    continue
                if is_hold_cell(load.getInst()):
                    pending.append(load.getInst())
                else:
                    pins.add(load.getMTerm().getName())
    return pins


total = 0
scan_only = 0
for inst in block.getInsts():
    if not is_hold_cell(inst):
        continue
    total += 1
    pins = sink_pins(inst)
    if pins and pins <= {"SI"}:
        scan_only += 1
print(f"hold cells {total}, of them delaying only scan-in pins {scan_only}")
