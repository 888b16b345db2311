"""Supply feed points for the IR check, as TOML lines for signoff/kalyke_ifs.toml.

One 16 um bump per rail every 50 um, the VSS bumps offset by half a pitch in both directions. A bump lands on
every M9 strap of its net under its pad, and each strap under it gets a feed point every 3.2 um.
"""

import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="database with the supply grid")
args = parser.parse_args()

BUMP_PITCH = 50.0
PAD = 16.0
STEP = 3.2
POINTS_PER_STRAP = 5
OFFSETS = {"VDD": (25.0, 25.0), "VSS": (0.0, 50.0)}

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / scale
height = die.yMax() / scale

for name in ("VDD", "VSS"):
    straps = []
    for wire in block.findNet(name).getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            straps.append([value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())])
    if not straps:
        raise SystemExit(f"no M9 straps on {name}")

    points = []
    x_offset, y_offset = OFFSETS[name]
    bump_y = y_offset
    while bump_y <= height:
        bump_x = x_offset
        while bump_x <= width:
            for x0, y0, x1, y1 in sorted(straps):
                if x1 <= bump_x - PAD / 2 or x0 >= bump_x + PAD / 2:
                    continue
                middle = (POINTS_PER_STRAP - 1) / 2
                for index in range(POINTS_PER_STRAP):
                    y = bump_y + (index - middle) * STEP
                    if y - 0.8 >= y0 and y + 0.8 <= y1:
                        points.append((round((x0 + x1) / 2, 3), round(y, 3)))
            bump_x += BUMP_PITCH
        bump_y += BUMP_PITCH
    print(f"sources.{name} = [" + ", ".join(f'["M9", {x}, {y}]' for x, y in points) + "]")
