"""Every scripted register of the slices within 2 um of its assigned site in the routed database."""

import argparse
import csv
import math
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="routed database")
parser.add_argument("--sites", required=True, help="assigned sites: instance,x_um,y_um,orient")
parser.add_argument("--limit", type=float, default=2.0, help="largest displacement in um")
args = parser.parse_args()

db = odb.dbDatabase.create()
if odb.read_db(db, args.db) is None or db.getChip() is None or db.getChip().getBlock() is None:
    print(f"FAIL read: no design in {args.db}")
    sys.exit(1)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

with open(args.sites) as handle:
    rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
if not rows:
    print(f"FAIL sites: no assigned site in {args.sites}")
    sys.exit(1)

missing = []
moved = []
worst = 0.0
for row in rows:
    inst = block.findInst(row["instance"])
    if inst is None:
        missing.append(row["instance"])
        continue
    box = inst.getBBox()
    distance = math.hypot(box.xMin() / dbu - float(row["x_um"]), box.yMin() / dbu - float(row["y_um"]))
    worst = max(worst, distance)
    if distance > args.limit:
        moved.append((distance, row["instance"]))

if missing:
    print(f"FAIL presence: {len(missing)} of {len(rows)} scripted registers are not in the database, such as "
          + ", ".join(sorted(missing)[:5]))
else:
    print(f"PASS presence: all {len(rows)} scripted registers are in the database")
if moved:
    moved.sort(reverse=True)
    print(f"FAIL displacement: {len(moved)} registers lie more than {args.limit:g} um from their sites, worst "
          + ", ".join(f"{name} {distance:.2f} um" for distance, name in moved[:5]))
else:
    print(f"PASS displacement: worst {worst:.2f} um over {len(rows)} registers (limit {args.limit:g} um)")
sys.exit(1 if missing or moved else 0)
