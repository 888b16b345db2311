"""Stitch the scan flops into balanced chains by location, on the placed database."""

import argparse
import collections
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--chains-file", required=True)
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--lockup", default="DLLx1_ASAP7_75t_L")
parser.add_argument("--apb-clock", default="pclk")
parser.add_argument("--async-ports", default="rst_n presetn")
parser.add_argument("--sync-first-stage", default=r"\.first_stage\b",
                    help="regular expression for synchronizer first stages, besides those found by tracing")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.input)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"[ERROR SCAN] {message}")
    sys.exit(1)


# cell kinds
def is_scan_flop(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return {"SI", "SE", "QN"} <= names or {"SI", "SE", "Q"} <= names


def is_sequential(master):
    return bool(re.match(r"(SDF|DFF|DHL|DLL|ICG|ASYNC)", master.getName())) or master.isBlock()


def output_of(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


flops = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
plain = [inst.getName() for inst in block.getInsts()
         if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName()) and not is_scan_flop(inst.getMaster())]
if plain:
    fail(f"{len(plain)} registers have no scan twin, for example {plain[:5]}")
if not flops:
    fail("no scan flop in the database")


# clock domains, traced from each clock pin back to its port
def clock_port(net, depth=0):
    if net is None or depth > 60:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    driver = driver_of(net)
    if driver is None:
        return None
    inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal() and iterm.getNet()]
    named = [iterm for iterm in inputs if iterm.getMTerm().getName() == "CLK"]
    if named:
        inputs = named
    if len(inputs) != 1:
        return None
    return clock_port(inputs[0].getNet(), depth + 1)


domain = {}
for flop in flops:
    port = clock_port(flop.findITerm("CLK").getNet())
    if port is None:
        fail(f"{flop.getName()} has no clock traced to a port")
    domain[flop.getName()] = port
clocks = sorted(set(domain.values()))
print(f"[INFO SCAN] {len(flops)} scan flops, by clock: " +
      ", ".join(f"{clock} {sum(1 for value in domain.values() if value == clock)}" for clock in clocks))

# Crossing receivers, found by pushing each source's clock forward through the logic.
# A chain must not end on one, because its output would then feed a port besides the next stage.
sources = collections.defaultdict(set)
queue = collections.deque()
for flop in flops:
    net = output_of(flop).getNet()
    if net is not None and domain[flop.getName()] not in sources[net.getId()]:
        sources[net.getId()].add(domain[flop.getName()])
        queue.append(net)
for name in args.async_ports.split():
    bterm = block.findBTerm(name)
    if bterm is not None and bterm.getNet() is not None:
        sources[bterm.getNet().getId()].add("async")
        queue.append(bterm.getNet())
while queue:
    net = queue.popleft()
    tags = sources[net.getId()]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_sequential(inst.getMaster()):
            continue
        for out in inst.getITerms():
            if out.isOutputSignal() and out.getNet() is not None:
                known = sources[out.getNet().getId()]
                if not tags <= known:
                    known |= tags
                    queue.append(out.getNet())

first_stage_pattern = re.compile(args.sync_first_stage)
receivers = set()
for flop in flops:
    net = flop.findITerm("D").getNet()
    seen = sources.get(net.getId(), set()) if net is not None else set()
    if seen - {domain[flop.getName()]} or first_stage_pattern.search(flop.getName()):
        receivers.add(flop.getName())
print(f"[INFO SCAN] {len(receivers)} crossing receivers kept off the chain ends")

# chain lengths
total = len(flops)
lengths = [total // args.chains + (1 if index < total % args.chains else 0) for index in range(args.chains)]
apb = [flop for flop in flops if domain[flop.getName()] == args.apb_clock]
core = [flop for flop in flops if domain[flop.getName()] != args.apb_clock]
if len({domain[flop.getName()] for flop in core}) > 1:
    fail(f"more than two scan clocks: {clocks}")
if len(apb) > max(lengths):
    fail(f"{len(apb)} {args.apb_clock} flops do not fit in one chain of {max(lengths)}")

# Strips west to east, one chain each. The chain whose strip holds the APB flops' centre takes them as its tail.
core.sort(key=lambda flop: (centre(flop)[0], centre(flop)[1]))
everything = sorted(flops, key=lambda flop: centre(flop)[0])
edges = []
start = 0
for length in lengths:
    edges.append(centre(everything[min(start + length, total) - 1])[0])
    start += length
apb_x = sum(centre(flop)[0] for flop in apb) / len(apb) if apb else 0
apb_chain = next((index for index, edge in enumerate(edges) if apb_x <= edge), args.chains - 1)
longest = lengths.index(max(lengths))
lengths[apb_chain], lengths[longest] = lengths[longest], lengths[apb_chain]
strips = []
start = 0
for index, length in enumerate(lengths):
    take = length - (len(apb) if index == apb_chain else 0)
    strips.append(core[start:start + take])
    start += take


def port_source(name):
    """The net that a chain starts from: the port's net, or its input buffer's output."""
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and re.match(r"BUF", loads[0].getInst().getMaster().getName()):
        out = output_of(loads[0].getInst())
        if out.getNet() is not None:
            return out.getNet()
    return net


def port_location(name):
    box = block.findBTerm(name).getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def serpentine(group, upward, band):
    """Rows of the given height, alternately west to east and back, from south to north or back."""
    rows = collections.defaultdict(list)
    for flop in group:
        rows[int(centre(flop)[1] // band)].append(flop)
    ordered = []
    for count, row in enumerate(sorted(rows, reverse=not upward)):
        ordered += sorted(rows[row], key=lambda flop: centre(flop)[0], reverse=count % 2 == 1)
    return ordered


band = 2.0 * dbu

# Each strip runs north on its west half and back south on its east half, so both ends sit by the south pins.
# Chains take the strips in the order of their scan_in pins along the edge.
pin_order = sorted(range(args.chains), key=lambda index: port_location(f"scan_in[{index}]")[0])
order = {}
for rank, strip in enumerate(strips):
    chain = pin_order[rank]
    if strip:
        middle = sorted(centre(flop)[0] for flop in strip)[len(strip) // 2]
        west = [flop for flop in strip if centre(flop)[0] < middle]
        east = [flop for flop in strip if centre(flop)[0] >= middle]
        in_x = port_location(f"scan_in[{chain}]")[0]
        out_x = port_location(f"scan_out[{chain}]")[0]
        if in_x > out_x:
            west, east = east, west
        order[chain] = serpentine(west, True, band) + serpentine(east, False, band)
    else:
        order[chain] = []
    order[chain] = (order[chain], serpentine(apb, True, band) if rank == apb_chain else [])


def safe_end(sequence):
    """Move a crossing receiver off the end of a chain by swapping it with the nearest safe flop before it."""
    if not sequence or sequence[-1].getName() not in receivers:
        return
    for back in range(len(sequence) - 2, -1, -1):
        if sequence[back].getName() not in receivers:
            sequence[back], sequence[-1] = sequence[-1], sequence[back]
            return
    fail("a chain holds only crossing receivers")


# tie cells that the scan ports used to sit on
def drop_if_unloaded(net):
    if net is None or net.getBTerms():
        return
    if any(iterm.isInputSignal() for iterm in net.getITerms()):
        return
    driver = driver_of(net)
    if driver is not None and re.match(r"TIE", driver.getInst().getMaster().getName()):
        odb.dbInst_destroy(driver.getInst())
    odb.dbNet_destroy(net)


# Nets that the stitch rewires must not be marked dont_touch, or odb refuses to disconnect their pins.
for net in block.getNets():
    if net.isDoNotTouch() and any(iterm.getMTerm().getName() in ("SI", "SE") for iterm in net.getITerms()):
        net.setDoNotTouch(False)

scan_enable = port_source("scan_en")
lockup_master = design.getDb().findMaster(args.lockup)
if lockup_master is None:
    fail(f"no master {args.lockup}")

rows = []
for chain in range(args.chains):
    core_part, apb_part = order[chain]
    safe_end(apb_part or core_part)
    # The flop ahead of the lockup latch drives the latch's D, so it must not be a receiver either.
    if apb_part:
        safe_end(core_part)
    sequence = core_part + apb_part
    if not sequence:
        fail(f"chain {chain} is empty")

    # scan enable on every flop
    for flop in sequence:
        enable = flop.findITerm("SE")
        net = enable.getNet()
        driver = driver_of(net) if net is not None else None
        if net is None or (driver is not None and re.match(r"TIE", driver.getInst().getMaster().getName())):
            enable.disconnect()
            drop_if_unloaded(net)
            enable.connect(scan_enable)

    # serial path
    previous = port_source(f"scan_in[{chain}]")
    previous_clock = None
    for position, flop in enumerate(sequence):
        if apb_part and flop is apb_part[0] and previous_clock is not None:
            lockup = odb.dbInst_create(block, lockup_master, "scan_lockup_apb")
            head = centre(flop)
            tail = centre(sequence[position - 1])
            lockup.setLocation(int((head[0] + tail[0]) / 2), int((head[1] + tail[1]) / 2))
            lockup.setPlacementStatus("PLACED")
            lockup.findITerm("CLK").connect(previous_clock)
            lockup.findITerm("D").connect(previous)
            latched = odb.dbNet_create(block, "scan_lockup_apb_q")
            lockup.findITerm("Q").connect(latched)
            rows.append((chain, len(rows), "scan_lockup_apb", args.lockup, domain[sequence[position - 1].getName()]))
            previous = latched
        serial = flop.findITerm("SI")
        old = serial.getNet()
        serial.disconnect()
        drop_if_unloaded(old)
        serial.connect(previous)
        out = output_of(flop)
        if out.getNet() is None:
            out.connect(odb.dbNet_create(block, f"scan_q_{chain}_{position}"))
        previous = out.getNet()
        previous_clock = flop.findITerm("CLK").getNet()
        rows.append((chain, len(rows), flop.getName(), flop.getMaster().getName(), domain[flop.getName()]))

    # scan_out from the last flop, through the port buffer if there is one
    bterm = block.findBTerm(f"scan_out[{chain}]")
    net = bterm.getNet()
    driver = driver_of(net) if net is not None else None
    if driver is not None and re.match(r"BUF", driver.getInst().getMaster().getName()):
        buffer_in = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()][0]
        old = buffer_in.getNet()
        buffer_in.disconnect()
        drop_if_unloaded(old)
        buffer_in.connect(previous)
    else:
        bterm.disconnect()
        drop_if_unloaded(net)
        bterm.connect(previous)

    print(f"[INFO SCAN] chain {chain}: {len(sequence)} flops"
          + (f", {len(apb_part)} on {args.apb_clock} behind the lockup latch" if apb_part else ""))

# chain order for the shift simulation
with open(args.chains_file, "w") as handle:
    handle.write("# generated by flow/scan_stitch.py: one row per scan cell in shift order from scan_in[chain];"
                 " every SDFH inverts (SI to QN), the lockup latch does not\n")
    handle.write("chain\tposition\tinstance\tcell\tclock\n")
    counts = collections.Counter()
    for chain, _, name, cell, clock in sorted(rows, key=lambda row: (row[0], row[1])):
        handle.write(f"{chain}\t{counts[chain]}\t{name}\t{cell}\t{clock}\n")
        counts[chain] += 1

lengths = [sum(1 for row in rows if row[0] == chain and row[3] != args.lockup) for chain in range(args.chains)]
print(f"[INFO SCAN] chain lengths {lengths}")
if max(lengths) - min(lengths) > 1:
    fail("chain lengths differ by more than one")

# The lockup latch sits between its neighbours until detailed placement legalises it.
design.writeDb(args.output)
