"""The mapped patch on free spare cells of the routed base: each cell on the nearest free spare of its kind."""

import argparse
import re
import sys
from collections import defaultdict

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--report", required=True, help="changed logic, from flow/eco_diff.py")
parser.add_argument("--mapped", required=True, help="the patch on spare kinds, from flow/eco_map.tcl")
parser.add_argument("--port-buffer", default="BUFx4_ASAP7_75t_L")
parser.add_argument("--reach", type=float, default=40.0, help="farthest spare, um from its logic")
parser.add_argument("--edits", required=True)
parser.add_argument("--used", required=True)
parser.add_argument("--endpoints", required=True, help="registers whose D pin the ECO drives, for the hold check")
args = parser.parse_args()

db = odb.dbDatabase.create()
if odb.read_db(db, args.db) is None or db.getChip() is None:
    print(f"FAIL read: no design in {args.db}")
    sys.exit(1)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"[ERROR ECO] {message}")
    sys.exit(1)


def find_net(name):
    for candidate in (name, re.sub(r"([\[\]])", r"\\\1", name)):
        net = block.findNet(candidate)
        if net is not None:
            return net
    fail(f"no net {name} in the base")


def find_inst(name):
    for candidate in (name, re.sub(r"([\[\]])", r"\\\1", name)):
        inst = block.findInst(candidate)
        if inst is not None:
            return inst
    fail(f"no instance {name} in the base")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def pin_point(iterm):
    return centre(iterm.getInst())


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# the changed logic
flops = []
inputs = {}
outputs = {}
with open(args.report) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "flop":
            flops.append((fields[1], fields[2]))
        elif fields[0] == "input":
            inputs[fields[1]] = fields[2]
        elif fields[0] == "output":
            outputs[fields[1]] = (fields[2], fields[3])

# the mapped patch: cells and assigns of the Yosys netlist
with open(args.mapped) as handle:
    text = handle.read()
cells = []
for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
    pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", match.group(3)))
    cells.append((match.group(1), match.group(2).lstrip("\\"), {pin: net.strip() for pin, net in pins.items()}))
aliases = {left.strip(): right.strip() for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)}


def resolve(net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


# free spares by kind
spares = defaultdict(list)
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_") or name.startswith("spare_tie"):
        continue
    master = inst.getMaster().getName()
    if master.startswith("SDFH"):
        net = inst.findITerm("D").getNet()
        source = driver_of(net) if net is not None else None
        free = source is not None and source.getInst().getMaster().getName().startswith("TIE")
    else:
        free = not any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms())
    if free:
        spares[master].append(inst)


def clock_source(inst):
    """The clock gate or port above a register's clock pin, through the tree's buffers."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver_of(net)
        if source is None:
            return None
        master = source.getInst().getMaster().getName()
        if master.startswith("ICG"):
            return source.getInst().getName().replace("\\", "")
        ins = [iterm for iterm in source.getInst().getITerms() if iterm.isInputSignal()]
        net = ins[0].getNet() if ins else None
    return None


edits = []
used = []
new_nets = {}
net_of = {}


def take(master, point, role):
    pool = spares.get(master, [])
    if not pool:
        fail(f"no free spare {master} left for {role}")
    best = min(pool, key=lambda inst: distance(centre(inst), point))
    reach = distance(centre(best), point)
    if reach > args.reach:
        fail(f"the nearest free spare {master} for {role} is {reach:.1f} um away (limit {args.reach})")
    pool.remove(best)
    used.append((best.getName(), master, role, reach))
    return best


def new_net(label):
    name = f"eco_{label}"
    if name not in new_nets:
        new_nets[name] = True
        edits.append(("net", name))
    return name


def connect(inst, pin, net):
    edits.append(("disconnect", inst.getName(), pin))
    edits.append(("connect", inst.getName(), pin, net))


# patch inputs: base nets, and the outputs of the new registers
base_points = {}
for name, source in inputs.items():
    kind, rest = source.split(" ", 1)
    if kind == "base":
        net = find_net(rest)
        net_of[name] = net.getName()
        driver = driver_of(net)
        base_points[name] = pin_point(driver) if driver else None

# new registers on spare flops of the same clock, beside the registers of their name, else beside
# the base nets that their logic reads
flop_of = {}
for register, clock in flops:
    stem = register.split("[")[0].split("$")[0]
    family = [centre(inst) for inst in block.getInsts()
              if inst.getName().replace("\\", "").startswith(stem + "[") and inst.getMaster().getName().startswith("SDF")]
    point = mean(family) or mean(base_points.values())
    candidates = [inst for inst in spares.get("SDFHx1_ASAP7_75t_L", []) if clock_source(inst) == clock]
    if not candidates:
        fail(f"no free spare flop on {clock} for {register}")
    best = min(candidates, key=lambda inst: distance(centre(inst), point))
    spares["SDFHx1_ASAP7_75t_L"].remove(best)
    used.append((best.getName(), "SDFHx1_ASAP7_75t_L", register, distance(centre(best), point)))
    flop_of[register] = best
    out = best.findITerm("QN").getNet()
    if out is None:
        out_name = new_net(f"{best.getName()}_qn")
        edits.append(("connect", best.getName(), "QN", out_name))
    else:
        out_name = out.getName()
    for name, source in inputs.items():
        if source == f"flop {register} QN":
            net_of[name] = out_name
            base_points[name] = centre(best)
        elif source == f"flop {register} Q":
            fail(f"{register} is read from Q, and the spare flop has only QN")

# endpoint pins of the patch outputs
endpoint_point = {}
for name, (key, old) in outputs.items():
    kind, rest = key.split(" ", 1)
    if kind == "register":
        inst = flop_of[rest] if rest in flop_of else find_inst(rest)
        endpoint_point[name] = centre(inst)
    elif kind == "port":
        bterm = block.findBTerm(rest)
        box = bterm.getBBox()
        endpoint_point[name] = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    else:
        fail(f"patch output {name} drives {key}, which the ECO does not handle")

# Anchor of each mapped cell: the mean of the known points of its nets, taken again until it settles,
# so that a cell between two new cells lies between their anchors.
net_cells = defaultdict(list)
for index, (master, name, pins) in enumerate(cells):
    for pin, net in pins.items():
        net_cells[resolve(net)].append(index)
known = {}
for name, point in base_points.items():
    known[name] = point
for name, point in endpoint_point.items():
    known[resolve(name)] = point
anchors = {}
for _ in range(20):
    for index, (master, name, pins) in enumerate(cells):
        points = [known.get(resolve(net)) for net in pins.values()]
        points += [anchors.get(other) for net in pins.values() for other in net_cells[resolve(net)] if other != index]
        anchors[index] = mean(points)

# cells on spares, nearest first
spare_of = {}
for index in sorted(anchors, key=lambda i: (cells[i][0], cells[i][1])):
    master, name, pins = cells[index]
    spare_of[index] = take(master, anchors[index], f"patch cell {name} ({master})")

# A changed output port takes the patch cell that drives it directly when nothing else in the patch reads
# that cell, as the base's outputs have an inverter or buffer of their own, and a spare port buffer
# otherwise.
direct_ports = {}
for name, (key, old) in outputs.items():
    kind, rest = key.split(" ", 1)
    if kind != "port":
        continue
    net = resolve(name)
    drivers = [index for index, (_, _, pins) in enumerate(cells) if resolve(pins.get("Y", "")) == net]
    readers = [index for index, (_, _, pins) in enumerate(cells)
               for pin, other in pins.items() if pin != "Y" and resolve(other) == net]
    sharing = [other for other in outputs if other != name and resolve(other) == net]
    if drivers and not readers and not sharing:
        port_net = block.findBTerm(rest).getNet()
        net_of[net] = port_net.getName()
        direct_ports[name] = port_net
        for iterm in list(port_net.getITerms()):
            if iterm.isOutputSignal():
                edits.append(("disconnect", iterm.getInst().getName(), iterm.getMTerm().getName()))


# nets of the patch
def patch_net(net):
    net = resolve(net)
    if net in net_of:
        return net_of[net]
    if net.startswith("1'b"):
        fail(f"the mapped patch has a constant {net}")
    return new_net(net.replace("\\", "").replace("[", "_").replace("]", "").replace(".", "_").strip("_"))


for index, (master, name, pins) in enumerate(cells):
    inst = spare_of[index]
    for pin, net in pins.items():
        connect(inst, pin, patch_net(net))

# outputs: register D pins, and ports through a spare port buffer
for name, (key, old) in outputs.items():
    kind, rest = key.split(" ", 1)
    net = patch_net(name)
    if kind == "register":
        inst = flop_of[rest] if rest in flop_of else find_inst(rest)
        connect(inst, "D", net)
    elif name not in direct_ports:
        bterm = block.findBTerm(rest)
        buffer = take(args.port_buffer, endpoint_point[name], f"port buffer of {rest}")
        port_net = bterm.getNet()
        for iterm in list(port_net.getITerms()):
            if iterm.isOutputSignal():
                edits.append(("disconnect", iterm.getInst().getName(), iterm.getMTerm().getName()))
        connect(buffer, "A", net)
        connect(buffer, "Y", port_net.getName())

with open(args.edits, "w") as handle:
    handle.write("# generated by flow/eco_assign.py\n")
    for edit in edits:
        handle.write("\t".join(edit) + "\n")
with open(args.endpoints, "w") as handle:
    for name, (key, old) in outputs.items():
        kind, rest = key.split(" ", 1)
        if kind == "register":
            inst = flop_of[rest] if rest in flop_of else find_inst(rest)
            handle.write(inst.getName() + "\n")
with open(args.used, "w") as handle:
    handle.write("# generated by flow/eco_assign.py\nspare\tcell\tuse\tdistance_um\n")
    for name, master, role, reach in used:
        handle.write(f"{name}\t{master}\t{role}\t{reach:.1f}\n")
print(f"[INFO ECO] {len(used)} spares used, {len(new_nets)} new nets, {len(edits)} edits")
for name, master, role, reach in used:
    print(f"[INFO ECO] {name} ({master}) for {role}, {reach:.1f} um from its logic")
