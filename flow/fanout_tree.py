"""Buffer trees by location for the nets of thousands of sinks (the scan enable)."""
import math
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_INPUT"])
block = design.getBlock()
db = block.getDataBase()
core = block.getCoreArea()

LEAF_LOADS = int(os.environ["TREE_LEAF_FANOUT"])
BRANCH_LOADS = int(os.environ["TREE_BRANCH_FANOUT"])
ROOT_LOADS = int(os.environ["TREE_ROOT_FANOUT"])
leaf_master = db.findMaster(os.environ["TREE_LEAF_BUFFER"])
branch_master = db.findMaster(os.environ["TREE_BRANCH_BUFFER"])
count = 0


def location(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return x, y


def split(loads, limit):
    """Groups of at most limit loads, halving along the longer side at the median."""
    if len(loads) <= limit:
        return [loads]
    xs = [p[0] for _, p in loads]
    ys = [p[1] for _, p in loads]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    loads = sorted(loads, key=lambda item: item[1][axis])
    half = len(loads) // 2
    return split(loads[:half], limit) + split(loads[half:], limit)


def buffer_group(name, loads, master):
    """One buffer at the centre of its loads, driving them on a net of its own."""
    global count
    count += 1
    x = sum(p[0] for _, p in loads) // len(loads)
    y = sum(p[1] for _, p in loads) // len(loads)
    x = min(max(x, core.xMin()), core.xMax() - master.getWidth())
    y = min(max(y, core.yMin()), core.yMax() - master.getHeight())
    # The buffer and its net get different names: a netlist reader holds wires and cells in one namespace.
    inst = odb.dbInst_create(block, master, f"{name}_tree_{count}")
    net = odb.dbNet_create(block, f"{name}_tree_net_{count}")
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    for iterm, _ in loads:
        iterm.disconnect()
        iterm.connect(net)
    output = [t for t in inst.getITerms() if t.isOutputSignal()][0]
    output.connect(net)
    driven = [t for t in inst.getITerms() if t.isInputSignal()][0]
    return driven, (x, y)


for name in os.environ["TREE_NETS"].split():
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"no net {name} to buffer")
    sinks = [(t, location(t)) for t in net.getITerms() if t.isInputSignal()]
    levels = 0
    loads = sinks
    limit = LEAF_LOADS
    master = leaf_master
    while len(loads) > ROOT_LOADS or levels == 0:
        groups = split(loads, limit)
        loads = [buffer_group(name, group, master) for group in groups]
        levels += 1
        limit = BRANCH_LOADS
        master = branch_master
    for iterm, _ in loads:
        iterm.connect(net)
    print(f"tree: {name}: {len(sinks)} sinks, {levels} levels, {count} buffers so far, "
          f"{len(loads)} loads left on the net")

design.evalTclString("global_connect")
design.writeDb(os.path.join(os.environ["STAGE_DIR"], "tree.odb"))
