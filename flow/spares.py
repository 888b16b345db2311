"""Spare cells for metal-only changes: gate groups by region and scan flops on the clocks that an ECO may need."""

import argparse
import math
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--table", required=True, help="one row per spare cell")
parser.add_argument("--share", type=float, default=0.01, help="gate spares as a share of the logic cells")
parser.add_argument("--bins", default="6x4", help="regions across the core, columns x rows")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--flops-per-chain", type=int, default=5)
parser.add_argument("--port-keep-out", type=float, default=25.0, help="um between a spare flop and an input capture register")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.input)
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def fail(message):
    print(f"[ERROR SPARES] {message}")
    sys.exit(1)


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail(f"no cell {name} in the libraries")
    return found


# One gate group. NAND2 and NOR2 come twice, because most patches are built from them. BUFx4 is the
# flow's port driver, AO22 stands in for a 2-to-1 mux (the library has none), and HB2xp67 is the
# kit's hold delay cell, since a metal-only change cannot add a cell to fix hold on a new path.
GROUP = [
    ("inv", "INVx1_ASAP7_75t_L", 2),
    ("buf", "BUFx4_ASAP7_75t_L", 1),
    ("hold", "HB2xp67_ASAP7_75t_L", 1),
    ("nand2", "NAND2x1_ASAP7_75t_L", 2),
    ("nor2", "NOR2x1_ASAP7_75t_L", 2),
    ("aoi21", "AOI21x1_ASAP7_75t_L", 1),
    ("oai21", "OAI21x1_ASAP7_75t_L", 1),
    ("aoi22", "AOI22x1_ASAP7_75t_L", 1),
    ("oai22", "OAI22x1_ASAP7_75t_L", 1),
    ("xor2", "XOR2x1_ASAP7_75t_L", 1),
    ("xnor2", "XNOR2x1_ASAP7_75t_L", 1),
    ("mux", "AO22x1_ASAP7_75t_L", 1),
]
GROUP_SIZE = sum(count for _, _, count in GROUP)
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
TIE = ("TIELOx1_ASAP7_75t_L", "L")
# A tie cell holds no more pins than the flow's fanout limit.
TIE_PINS = 24

# Units that get spares of their own on top of the share by region: the result FIFO and output
# register, the APB registers and the search control, each with its gate groups.
FOCUS = [
    ("result", r"^(res_data\[|u_ctrl\.fifo)", 3),
    ("apb", r"^u_apb_regs\.", 2),
    ("control", r"^u_ctrl\.", 2),
]

# Spare flops beside the units, each on the free-running clock of its domain. None hangs on a clock gate:
# an unused flop there has a next state that depends on its own (the gate holds it), which equivalence
# cannot decide, while a flop with D tied low on a free clock is plainly constant. An ECO gives a spare
# the gated behaviour of the register that it becomes with a hold mux from the gate's enable, so it
# still never connects a clock pin.
FLOP_CLOCKS = [
    ("fifo0", "clk", 4, r"^u_ctrl\.fifo0_q"),
    ("fifo1", "clk", 4, r"^u_ctrl\.fifo1_q"),
    ("out", "clk", 4, r"^res_data\["),
    ("apb", "pclk", 6, r"^u_apb_regs\."),
    ("control", "clk", 6, r"^u_ctrl\."),
]


def is_logic(inst):
    name = inst.getMaster().getName()
    if inst.getMaster().isBlock() or inst.getMaster().getType() != "CORE":
        return False
    return not re.match(r"(BUF|INV|HB|TIE|TAP|FILL|DECAP|SDF|DFF|DHL|DLL|ICG)", name)


def is_flop(inst):
    return bool(re.match(r"(SDF|DFF)", inst.getMaster().getName()))


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def clock_domain(inst):
    """The clock port above a register, through gates and buffers."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(16):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if inputs else None
    return None


def plain_name(inst):
    # Yosys names keep their escaped brackets in the database.
    return inst.getName().replace("\\", "")


def centroid(points):
    if not points:
        return None
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


if block.findInst("spare_tie_0") is not None:
    fail("the database has spares already")

# logic by region
columns, rows = (int(value) for value in args.bins.split("x"))
width = (core.xMax() - core.xMin()) / columns
height = (core.yMax() - core.yMin()) / rows
region_cells = defaultdict(list)
logic = 0
for inst in block.getInsts():
    x, y = centre(inst)
    key = (min(int((x - core.xMin()) / width), columns - 1), min(int((y - core.yMin()) / height), rows - 1))
    if is_logic(inst):
        logic += 1
        region_cells[key].append((x, y))

groups_total = math.ceil(args.share * logic / GROUP_SIZE)
focus_groups = sum(count for _, _, count in FOCUS)
spread = groups_total - focus_groups
if spread < 1:
    fail(f"{groups_total} groups leave none for the regions")
print(f"[INFO SPARES] {logic} logic cells, {groups_total} groups of {GROUP_SIZE} gates "
      f"({focus_groups} beside the focus units, {spread} by region)")

# groups by region, largest remainder
targets = []
quotas = {key: spread * len(points) / logic for key, points in region_cells.items()}
shares = {key: int(quota) for key, quota in quotas.items()}
left = spread - sum(shares.values())
for key in sorted(quotas, key=lambda k: (quotas[k] - shares[k], k), reverse=True)[:left]:
    shares[key] += 1
for key in sorted(shares):
    points = sorted(region_cells[key])
    for index in range(shares[key]):
        # each group at the centroid of its slice of the region's logic, west to east
        part = points[index * len(points) // shares[key]:(index + 1) * len(points) // shares[key]]
        targets.append((f"r{key[0]}{key[1]}", centroid(part)))

for label, pattern, count in FOCUS:
    expression = re.compile(pattern)
    points = sorted(centre(inst) for inst in block.getInsts() if expression.match(plain_name(inst)))
    if not points:
        fail(f"no cell matches {pattern}")
    for index in range(count):
        part = points[index * len(points) // count:(index + 1) * len(points) // count]
        targets.append((label, centroid(part)))

# tie cells, each feeding at most TIE_PINS spare inputs
ties = []


def tie_net(location):
    if ties and ties[-1][1] < TIE_PINS:
        return ties[-1]
    index = len(ties)
    inst = odb.dbInst_create(block, master(TIE[0]), f"spare_tie_{index}")
    net = odb.dbNet_create(block, f"spare_tie_{index}_low")
    inst.findITerm(TIE[1]).connect(net)
    place(inst, location)
    entry = [net, 0, inst]
    ties.append(entry)
    return entry


def place(inst, location):
    inst.setLocation(int(location[0]), int(location[1]))
    inst.setPlacementStatus("PLACED")


def tie_inputs(inst, location, skip=()):
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND") or mterm.getIoType() != "INPUT" or mterm.getName() in skip:
            continue
        entry = tie_net(location)
        iterm.connect(entry[0])
        entry[1] += 1


table = []
for number, (label, location) in enumerate(targets):
    # a new tie cell for every group, so that ties stay local
    if ties:
        ties[-1][1] = TIE_PINS
    for kind, cell, count in GROUP:
        for index in range(count):
            inst = odb.dbInst_create(block, master(cell), f"spare_g{number}_{kind}_{index}")
            place(inst, location)
            tie_inputs(inst, location)
            table.append((inst.getName(), kind, cell, label, location))

# spare flops
scan_tie = block.findNet("scan_tie_lo")
if scan_tie is None:
    fail("no scan_tie_lo net: the flops must be swapped before the spares are added")
flops = 0
for label, source, count, pattern in FLOP_CLOCKS:
    clock = block.findBTerm(source).getNet()
    if clock is None:
        fail(f"no clock net at {source}")
    expression = re.compile(pattern)
    points = sorted(centre(inst) for inst in block.getInsts() if expression.match(plain_name(inst)) and is_flop(inst))
    if not points:
        fail(f"no flop matches {pattern}")
    if ties:
        ties[-1][1] = TIE_PINS
    for index in range(count):
        part = points[index * len(points) // count:(index + 1) * len(points) // count]
        location = centroid(part)
        inst = odb.dbInst_create(block, master(SCAN_FLOP), f"spare_ff_{label}_{index}")
        place(inst, location)
        inst.findITerm("CLK").connect(clock)
        inst.findITerm("SE").connect(scan_tie)
        inst.findITerm("SI").connect(scan_tie)
        tie_inputs(inst, location, skip=("CLK", "SE", "SI"))
        table.append((inst.getName(), "flop", SCAN_FLOP, f"{label} ({clock.getName()})", location))
        flops += 1

# The rest of the spare flops go five to a chain. The chains are ordered by clock leaf in sectors around the
# scan pins (flow/scan_stitch.py), so the core flops are cut here into as many sectors of equal count, and
# each sector gets its share of spares at the centroids of its flops, split by distance from the pins.
clock = block.findBTerm("clk").getNet()
pins = []
for side in ("in", "out"):
    for index in range(args.chains):
        box = block.findBTerm(f"scan_{side}[{index}]").getBBox()
        pins.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
apex = (sum(x for x, _ in pins) / len(pins), sum(y for _, y in pins) / len(pins))
# The spares keep away from the registers that capture input ports. Their leaves are balanced on their
# own (flow/clock_balance.tcl), and a spare that joined one stretched it and cost the port inputs a second
# hold cell in a trial base.
captures = []
for bterm in block.getBTerms():
    if bterm.getIoType() != "INPUT" or bterm.getName() in ("clk", "pclk") or bterm.getNet() is None:
        continue
    loads = [iterm for iterm in bterm.getNet().getITerms() if iterm.isInputSignal()]
    for iterm in list(loads):
        if re.match(r"(BUF|INV)", iterm.getInst().getMaster().getName()):
            out = [other for other in iterm.getInst().getITerms() if other.isOutputSignal()]
            if out and out[0].getNet() is not None:
                loads += [other for other in out[0].getNet().getITerms() if other.isInputSignal()]
    captures += [centre(iterm.getInst()) for iterm in loads if is_flop(iterm.getInst())]
keep_out = args.port_keep_out * dbu


def near_capture(point):
    return any(abs(point[0] - x) + abs(point[1] - y) < keep_out for x, y in captures)


core_flops = sorted((centre(inst) for inst in block.getInsts()
                     if is_flop(inst) and clock_domain(inst) == "clk" and not near_capture(centre(inst))),
                    key=lambda point: -math.atan2(point[1] - apex[1], point[0] - apex[0]))
print(f"[INFO SPARES] {len(captures)} input capture registers; spare flops keep {args.port_keep_out:.0f} um from them")
for sector in range(args.chains):
    points = core_flops[sector * len(core_flops) // args.chains:(sector + 1) * len(core_flops) // args.chains]
    points.sort(key=lambda point: math.hypot(point[0] - apex[0], point[1] - apex[1]))
    if ties:
        ties[-1][1] = TIE_PINS
    for index in range(args.flops_per_chain):
        part = points[index * len(points) // args.flops_per_chain:(index + 1) * len(points) // args.flops_per_chain]
        location = centroid(part)
        inst = odb.dbInst_create(block, master(SCAN_FLOP), f"spare_ff_s{sector}_{index}")
        place(inst, location)
        inst.findITerm("CLK").connect(clock)
        inst.findITerm("SE").connect(scan_tie)
        inst.findITerm("SI").connect(scan_tie)
        tie_inputs(inst, location, skip=("CLK", "SE", "SI"))
        table.append((inst.getName(), "flop", SCAN_FLOP, f"s{sector} ({clock.getName()})", location))
        flops += 1

for entry in ties:
    table.append((entry[2].getName(), "tie", TIE[0], "tie", centre(entry[2])))

# Gates and ties are dont_touch only now: odb refuses to connect a pin to a dont_touch net, and
# global_connect skips dont_touch cells. The flops stay free, since the tree builder stops on a
# dont_touch sink.
design.evalTclString("global_connect")
for name, kind, *_ in table:
    if kind != "flop":
        block.findInst(name).setDoNotTouch(True)
for entry in ties:
    entry[0].setDoNotTouch(True)
design.writeDb(args.output)

with open(args.table, "w") as handle:
    handle.write("# generated by flow/spares.py\ninstance\tkind\tcell\tregion\tx_um\ty_um\n")
    for name, kind, cell, label, (x, y) in table:
        handle.write(f"{name}\t{kind}\t{cell}\t{label}\t{x / dbu:.3f}\t{y / dbu:.3f}\n")

gates = sum(1 for row in table if row[1] not in ("flop", "tie"))
area = sum(master(row[2]).getWidth() * master(row[2]).getHeight() for row in table) / dbu / dbu
print(f"[INFO SPARES] {gates} gates ({gates / logic:.2%} of the logic cells), {flops} scan flops, "
      f"{len(ties)} tie cells, {area:.1f} um2")
