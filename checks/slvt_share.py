"""SLVT cells as a share of the standard cells in a database, against the specification's 28%."""

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
args = parser.parse_args()

db = odb.dbDatabase.create()
if odb.read_db(db, args.db) is None or db.getChip() is None or db.getChip().getBlock() is None:
    print(f"FAIL read: no design in {args.db}")
    sys.exit(1)
block = db.getChip().getBlock()

# Taps, fill and decap are left out, since they are not logic.
flavours = {}
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") \
            or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", name)
    if match is None:
        unknown.append(name)
        continue
    flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1

cells = sum(flavours.values())
if unknown:
    print(f"FAIL cells: {len(unknown)} cells of no known flavour, such as {sorted(set(unknown))[:3]}")
if not cells:
    print(f"FAIL cells: no standard cells in {args.db}")
    sys.exit(1)
for flavour in ("L", "SL", "R", "SRAM"):
    print(f"INFO {flavour}VT cells: {flavours.get(flavour, 0)}")
share = 100 * flavours.get("SL", 0) / cells
ok = share <= args.limit and not unknown
print(f"{'PASS' if ok else 'FAIL'} slvt share: {share:.1f}% of {cells} cells (limit {args.limit:g}%)")
sys.exit(0 if ok else 1)
