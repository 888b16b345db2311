"""Fanout and wire of every port in a routed database, as a table by port and a summary by class."""

import argparse
import collections
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--output", required=True, help="table by port (TSV)")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
decoder_ops = odb.dbWireDecoder


def wire_um(net):
    # routed length: the distance between successive points of each path in the net's wire
    wire = net.getWire()
    if wire is None:
        return 0.0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    total = 0
    last = None
    while True:
        op = decoder.next()
        if op == decoder_ops.END_DECODE:
            break
        if op in (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT, decoder_ops.VWIRE):
            last = None
        elif op in (decoder_ops.POINT, decoder_ops.POINT_EXT):
            point = decoder.getPoint()
            if last is not None:
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = (point[0], point[1])
    return total / dbu


def port_class(name):
    if name in ("clk", "pclk", "rst_n", "presetn"):
        return "clocks and resets"
    if name in ("scan_en", "test_mode"):
        return "scan_en, test_mode"
    return re.sub(r"\[\d+\]$", "", name) if name.startswith(("scan_", "res_ready", "res_valid")) else name.split("_")[0] + "_"


rows = []
for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
    net = bterm.getNet()
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    box = bterm.getBBox()
    pin = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    cells = [iterm for iterm in net.getITerms() if iterm.getInst().getName() != ""]
    direction = bterm.getIoType()
    if direction == "INPUT":
        far = [iterm for iterm in cells if not iterm.isOutputSignal()]
    else:
        far = [iterm for iterm in cells if iterm.isOutputSignal()]
    reach = max((abs((iterm.getInst().getBBox().xMin() + iterm.getInst().getBBox().xMax()) / 2 - pin[0]) +
                 abs((iterm.getInst().getBBox().yMin() + iterm.getInst().getBBox().yMax()) / 2 - pin[1])) / dbu
                for iterm in far) if far else 0.0
    loads = [iterm for iterm in cells if not iterm.isOutputSignal()]
    drivers = [iterm for iterm in cells if iterm.isOutputSignal()]
    rows.append({
        "port": bterm.getName(), "direction": direction.lower(), "class": port_class(bterm.getName()),
        "net": net.getName(), "ports_on_net": len(net.getBTerms()), "drivers": len(drivers), "cell_loads": len(loads),
        "cells": " ".join(sorted({iterm.getInst().getMaster().getName() for iterm in cells})),
        "wire_um": f"{wire_um(net):.1f}", "farthest_cell_um": f"{reach:.1f}",
    })

with open(args.output, "w") as out:
    out.write("\t".join(rows[0]) + "\n")
    for row in rows:
        out.write("\t".join(str(value) for value in row.values()) + "\n")

# summary by direction and class
groups = collections.defaultdict(list)
for row in rows:
    groups[(row["direction"], row["class"])].append(row)
print(f"{'direction':9} {'class':20} {'ports':>5} {'fanout':>7} {'shared':>6} {'wire um':>13} {'farthest um':>12}  cells")
for (direction, name), members in sorted(groups.items()):
    fanout = [row["cell_loads"] if direction == "input" else row["cell_loads"] + row["ports_on_net"] - 1 for row in members]
    shared = sum(1 for row in members if row["ports_on_net"] > 1 or (direction == "output" and row["cell_loads"]))
    wires = [float(row["wire_um"]) for row in members]
    reach = max(float(row["farthest_cell_um"]) for row in members)
    masters = sorted({cell for row in members for cell in row["cells"].split()})
    print(f"{direction:9} {name:20} {len(members):5} {min(fanout):3}-{max(fanout):<3} {shared:6} "
          f"{min(wires):5.1f}-{max(wires):<7.1f} {reach:12.1f}  {' '.join(masters)}")
