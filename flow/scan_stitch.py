"""Stitch the scan flops into balanced chains by location, or order the stitched chains by clock-tree leaf."""

import argparse
import collections
import math
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--chains-file", required=True)
parser.add_argument("--order", choices=("location", "leaf"), default="location",
                    help="location stitches the placed database, leaf orders its chains again on the clock tree")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--lockup", default="DLLx1_ASAP7_75t_L")
parser.add_argument("--spare-prefix", default="spare_ff_")
parser.add_argument("--spares-per-chain", type=int, default=0, help="fewest spare flops on a chain ordered by leaf")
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
         if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName()) and not is_scan_flop(inst.getMaster())
         and inst.getName() != "scan_lockup_apb"]
if plain:
    fail(f"{len(plain)} registers have no scan twin, for example {plain[:5]}")
if not flops:
    fail("no scan flop in the database")


# clock domains, traced from each clock pin back to its port
def clock_parent(net):
    driver = driver_of(net)
    if driver is None:
        return None
    inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal() and iterm.getNet()]
    named = [iterm for iterm in inputs if iterm.getMTerm().getName() == "CLK"]
    if named:
        inputs = named
    if len(inputs) != 1:
        return None
    return inputs[0].getNet()


def clock_port(net, depth=0):
    if net is None or depth > 60:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    return clock_port(clock_parent(net), depth + 1)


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


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Leaf mode sweeps sectors around the scan pins instead of strips, and keeps each leaf's flops together.
if args.order == "location":
    def sweep(flop):
        return centre(flop)[0]

    core.sort(key=lambda flop: (centre(flop)[0], centre(flop)[1]))
else:
    pins = [port_location(f"scan_{side}[{index}]") for side in ("in", "out") for index in range(args.chains)]
    apex = (sum(pin[0] for pin in pins) / len(pins), sum(pin[1] for pin in pins) / len(pins))

    def angle(point):
        return math.atan2(point[1] - apex[1], point[0] - apex[0])

    def radius(point):
        return math.hypot(point[0] - apex[0], point[1] - apex[1])

    def middle_of(group):
        points = [centre(flop) for flop in group]
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    leaf_of = {}
    leaf_flops = collections.defaultdict(list)
    for flop in flops:
        net = flop.findITerm("CLK").getNet()
        leaf_of[flop.getName()] = net.getName()
        leaf_flops[net.getName()].append(flop)
    leaf_centre = {leaf: middle_of(group) for leaf, group in leaf_flops.items()}

    # clock tree above each leaf, leaf first
    ancestors = {}
    for leaf in leaf_flops:
        path = [block.findNet(leaf)]
        while len(path) < 60 and not path[-1].getBTerms():
            parent = clock_parent(path[-1])
            if parent is None:
                break
            path.append(parent)
        ancestors[leaf] = [net.getName() for net in path]

    def sweep(flop):
        return -angle(leaf_centre[leaf_of[flop.getName()]])

    core.sort(key=lambda flop: (sweep(flop), leaf_of[flop.getName()], -angle(centre(flop)), flop.getName()))

# Strips west to east, one chain each. The chain whose strip holds the APB flops' centre takes them as its tail.
everything = sorted(flops, key=sweep)
edges = []
start = 0
for length in lengths:
    edges.append(sweep(everything[min(start + length, total) - 1]))
    start += length
apb_position = sum(sweep(flop) for flop in apb) / len(apb) if apb else 0
apb_chain = next((index for index, edge in enumerate(edges) if apb_position <= edge), args.chains - 1)
longest = lengths.index(max(lengths))
lengths[apb_chain], lengths[longest] = lengths[longest], lengths[apb_chain]

# The macros beside the scan pins keep most sectors away from them, so in leaf mode every chain starts, and
# ends unless the APB flops close it, on one of the core flops nearest the pins.
stems = collections.defaultdict(list)
if args.order == "leaf":
    near = sorted(core, key=lambda flop: (distance(centre(flop), apex), flop.getName()))
    heads = near[:args.chains]
    tails = [flop for flop in near[args.chains:] if flop.getName() not in receivers][:args.chains - (1 if apb else 0)]
    heads.sort(key=lambda flop: (-angle(centre(flop)), flop.getName()))
    tails.sort(key=lambda flop: (-angle(centre(flop)), flop.getName()))
    for rank in range(args.chains):
        stems[rank] = [heads.pop(0)] + ([] if rank == apb_chain else [tails.pop(0)])
    chosen = {flop.getName() for group in stems.values() for flop in group}
    core = [flop for flop in core if flop.getName() not in chosen]

strips = []
start = 0
for index, length in enumerate(lengths):
    take = length - (len(apb) if index == apb_chain else 0) - len(stems[index])
    strips.append(core[start:start + take])
    start += take

# Spare flops, at least the given number on each chain ordered by leaf. A spare crosses into the next strip
# in exchange for the ordinary flop at that strip's near end, one boundary at a time, from the nearest
# strip that has spares to give, so every strip keeps its length and nearly all of its leaf order.
if args.order == "leaf" and args.spares_per_chain:
    def is_spare(flop):
        return flop.getName().startswith(args.spare_prefix)

    apb_spares = sum(1 for flop in apb if is_spare(flop))
    moved = 0
    while True:
        counts = [sum(1 for flop in strip if is_spare(flop)) + (apb_spares if index == apb_chain else 0)
                  for index, strip in enumerate(strips)]
        needy = [index for index, count in enumerate(counts) if count < args.spares_per_chain]
        if not needy:
            break
        donors = [index for index, count in enumerate(counts)
                  if count > args.spares_per_chain and any(is_spare(flop) for flop in strips[index])]
        if not donors:
            fail(f"{sum(counts)} spare flops cannot give {args.spares_per_chain} to each of {args.chains} chains")
        goal = needy[0]
        donor = min(donors, key=lambda index: (abs(index - goal), index))
        step = 1 if goal > donor else -1
        source, target = strips[donor], strips[donor + step]
        spare = max((position for position, flop in enumerate(source) if is_spare(flop)),
                    key=lambda position: position * step)
        ordinary = min((position for position, flop in enumerate(target) if not is_spare(flop)),
                       key=lambda position: position * step)
        source[spare], target[ordinary] = target[ordinary], source[spare]
        moved += 1
    print(f"[INFO SCAN] {moved} spare flop moves across strip boundaries for {args.spares_per_chain} on each chain")


def serpentine(group, upward, band):
    """Rows of the given height, alternately west to east and back, from south to north or back."""
    rows = collections.defaultdict(list)
    for flop in group:
        rows[int(centre(flop)[1] // band)].append(flop)
    ordered = []
    for count, row in enumerate(sorted(rows, reverse=not upward)):
        ordered += sorted(rows[row], key=lambda flop: centre(flop)[0], reverse=count % 2 == 1)
    return ordered


def nearest_path(items, point, gap, where, name):
    """Greedy nearest-neighbour path through the items from the given point."""
    left = list(items)
    path = []
    while left:
        item = min(left, key=lambda item: (gap(item, point), name(item)))
        left.remove(item)
        path.append(item)
        point = where(item)
    return path


def piece_gap(piece, point):
    return min(distance(centre(flop), point) for flop in piece)


def arrange(pieces, level, outward, point, anchor=None):
    """Leaf pieces grouped by their clock buffer at each level up to the given one, groups by distance from the pins.
    The group nearest the anchor, a scan pin, comes first on the way out and last on the way back."""
    if level == 0:
        if anchor is not None and not outward:
            return nearest_path(pieces, anchor, piece_gap, middle_of, lambda piece: piece[0].getName())[::-1]
        return nearest_path(pieces, anchor or point, piece_gap, middle_of, lambda piece: piece[0].getName())
    groups = collections.defaultdict(list)
    for piece in pieces:
        path = ancestors[leaf_of[piece[0].getName()]]
        groups[path[min(level, len(path) - 1)]].append(piece)
    ranked = sorted(groups.items(), key=lambda item: (
        radius(middle_of([flop for piece in item[1] for flop in piece])) * (1 if outward else -1), item[0]))
    ranked = [group for _, group in ranked]
    if anchor is not None:
        nearest = min(ranked, key=lambda group: min(piece_gap(piece, anchor) for piece in group))
        ranked.remove(nearest)
        ranked = [nearest] + ranked if outward else ranked + [nearest]
    ordered = []
    for group in ranked:
        pinned = anchor if group is ranked[0 if outward else -1] else None
        ordered += arrange(group, level - 1, outward, point, pinned)
        point = middle_of(ordered[-1])
    return ordered


def walk(pieces, point, finish=None):
    """Flops of each piece in a short path, and the last piece ending as near the finish as it can."""
    sequence = []
    for index, piece in enumerate(pieces):
        if finish is not None and index == len(pieces) - 1:
            path = nearest_path(piece, finish, lambda flop, at: distance(centre(flop), at), centre,
                                lambda flop: flop.getName())[::-1]
        else:
            path = nearest_path(piece, point, lambda flop, at: distance(centre(flop), at), centre,
                                lambda flop: flop.getName())
        sequence += path
        point = centre(path[-1])
    return sequence


def leaf_pieces(group):
    pieces = []
    for flop in group:
        if pieces and leaf_of[pieces[-1][-1].getName()] == leaf_of[flop.getName()]:
            pieces[-1].append(flop)
        else:
            pieces.append([flop])
    return pieces


band = 2.0 * dbu

# Leaves follow each other by parent and grandparent clock buffer. Siblings share all of the tree but their
# own buffer, so a hop between them keeps nearly all of its common-path credit and needs no hold buffer.
tree_levels = 2

# Each strip runs north on its west half and back south on its east half, so both ends sit by the south pins.
# Chains take the strips in the order of their scan_in pins along the edge.
pin_order = sorted(range(args.chains), key=lambda index: port_location(f"scan_in[{index}]")[0])
order = {}
for rank, strip in enumerate(strips):
    chain = pin_order[rank]
    in_location = port_location(f"scan_in[{chain}]")
    out_location = port_location(f"scan_out[{chain}]")
    if args.order == "leaf":
        apb_part = []
        half = len(strip) // 2
        west, east = strip[:half], strip[half:]
        if in_location[0] > out_location[0]:
            west, east = east, west
        outward = arrange(leaf_pieces(west), tree_levels, True, in_location, in_location)
        back_to = None if rank == apb_chain else out_location
        inward = arrange(leaf_pieces(east), tree_levels, False, middle_of(outward[-1]) if outward else in_location,
                         back_to)
        core_part = stems[rank][:1] + walk(outward + inward, in_location, back_to) + stems[rank][1:]
        if rank == apb_chain:
            ordered_apb = sorted(apb, key=lambda flop: (leaf_of[flop.getName()], flop.getName()))
            point = centre(core_part[-1]) if core_part else in_location
            apb_part = walk(arrange(leaf_pieces(ordered_apb), tree_levels, False, point, out_location), point,
                            out_location)
        order[chain] = (core_part, apb_part)
        continue
    if strip:
        middle = sorted(centre(flop)[0] for flop in strip)[len(strip) // 2]
        west = [flop for flop in strip if centre(flop)[0] < middle]
        east = [flop for flop in strip if centre(flop)[0] >= middle]
        in_x = in_location[0]
        out_x = out_location[0]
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


def scan_out_pin(chain):
    """The pin that scan_out takes its data from: the port buffer's input, or the port itself."""
    bterm = block.findBTerm(f"scan_out[{chain}]")
    net = bterm.getNet()
    driver = driver_of(net) if net is not None else None
    if driver is not None and re.match(r"BUF", driver.getInst().getMaster().getName()):
        return [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()][0]
    return bterm


def connect_scan_out(chain, net, release):
    pin = scan_out_pin(chain)
    old = pin.getNet()
    pin.disconnect()
    release(old)
    pin.connect(net)


# Nets that the stitch rewires must not be marked dont_touch, or odb refuses to disconnect their pins.
for net in block.getNets():
    if net.isDoNotTouch() and any(iterm.getMTerm().getName() in ("SI", "SE") for iterm in net.getITerms()):
        net.setDoNotTouch(False)

scan_enable = port_source("scan_en")
lockup_master = design.getDb().findMaster(args.lockup)
if lockup_master is None:
    fail(f"no master {args.lockup}")

# In leaf mode the database is stitched already, and the lockup latch only moves behind the new last core flop.
released = []
if args.order == "leaf":
    release = released.append
    lockup = block.findInst("scan_lockup_apb")
    if apb and (lockup is None or lockup.getMaster().getName() != args.lockup):
        fail(f"the stitched database has no {args.lockup} named scan_lockup_apb")
    unstitched = [flop.getName() for flop in flops
                  if flop.findITerm("SI").getNet() is None or flop.findITerm("SE").getNet() is None]
    if unstitched:
        fail(f"{len(unstitched)} scan flops are not stitched, for example {unstitched[:5]}")
    serial_pins = [flop.findITerm("SI") for flop in flops] + [output_of(flop) for flop in flops]
    if lockup is not None:
        serial_pins += [lockup.findITerm("D"), output_of(lockup)]
    for pin in serial_pins:
        if pin.getNet() is not None and pin.getNet().isDoNotTouch():
            pin.getNet().setDoNotTouch(False)
else:
    release = drop_if_unloaded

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
    if apb_part and not core_part and args.order == "leaf":
        fail(f"chain {chain} has no {clocks[0]} flop ahead of the lockup latch")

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
            if args.order == "location":
                lockup = odb.dbInst_create(block, lockup_master, "scan_lockup_apb")
                lockup.findITerm("Q").connect(odb.dbNet_create(block, "scan_lockup_apb_q"))
            else:
                release(lockup.findITerm("D").getNet())
                lockup.findITerm("D").disconnect()
                lockup.findITerm("CLK").disconnect()
            head = centre(flop)
            tail = centre(sequence[position - 1])
            lockup.setLocation(int((head[0] + tail[0]) / 2), int((head[1] + tail[1]) / 2))
            lockup.setPlacementStatus("PLACED")
            lockup.findITerm("CLK").connect(previous_clock)
            lockup.findITerm("D").connect(previous)
            rows.append((chain, len(rows), "scan_lockup_apb", args.lockup, domain[sequence[position - 1].getName()]))
            previous = output_of(lockup).getNet()
        serial = flop.findITerm("SI")
        old = serial.getNet()
        serial.disconnect()
        release(old)
        serial.connect(previous)
        out = output_of(flop)
        if out.getNet() is None:
            out.connect(odb.dbNet_create(block, f"scan_q_{chain}_{position}"))
        previous = out.getNet()
        previous_clock = flop.findITerm("CLK").getNet()
        rows.append((chain, len(rows), flop.getName(), flop.getMaster().getName(), domain[flop.getName()]))

    # scan_out from the last flop, through the port buffer if there is one
    connect_scan_out(chain, previous, release)
    order[chain] = (core_part, apb_part)

    print(f"[INFO SCAN] chain {chain}: {len(sequence)} flops"
          + (f", {len(apb_part)} on {args.apb_clock} behind the lockup latch" if apb_part else ""))

if args.order == "leaf":
    # Old serial nets that lost every load go, with any buffers that drove only them, but never a port buffer.
    removed = 0
    pending = {net.getId(): net for net in released if net is not None}
    while pending:
        net = pending.pop(min(pending))
        if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        driver = driver_of(net)
        if driver is None:
            odb.dbNet_destroy(net)
            continue
        inst = driver.getInst()
        if not re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            continue
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if any(other.getBTerms() for other in inputs):
            continue
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        removed += 1
        for other in inputs:
            pending[other.getId()] = other
    print(f"[INFO SCAN] {removed} buffers left without a load on the old serial path removed")

    # chain checks on the rewired database
    placed = collections.Counter(flop.getName() for parts in order.values() for flop in parts[0] + parts[1])
    if sorted(placed) != sorted(flop.getName() for flop in flops) or max(placed.values()) != 1:
        fail("the chains do not hold every scan flop exactly once")
    serial_loads = collections.Counter(flop.findITerm("SI").getNet().getId() for flop in flops)
    if max(serial_loads.values()) != 1:
        fail("a serial net drives more than one SI pin")
    hops = collections.Counter()
    for chain in range(args.chains):
        core_part, apb_part = order[chain]
        sequence = core_part + apb_part
        expected = port_source(f"scan_in[{chain}]")
        for position, flop in enumerate(sequence):
            if apb_part and flop is apb_part[0]:
                tail = sequence[position - 1]
                if lockup.findITerm("D").getNet() != expected or \
                        lockup.findITerm("CLK").getNet() != tail.findITerm("CLK").getNet():
                    fail(f"chain {chain}: the lockup latch is not behind {tail.getName()}")
                if tail.getName() in receivers:
                    fail(f"chain {chain}: the crossing receiver {tail.getName()} drives the lockup latch")
                expected = output_of(lockup).getNet()
            if flop.findITerm("SI").getNet() != expected:
                fail(f"chain {chain}: {flop.getName()} is not at position {position}")
            if position > 0 and domain[flop.getName()] == domain[sequence[position - 1].getName()]:
                before = leaf_of[sequence[position - 1].getName()]
                after = leaf_of[flop.getName()]
                if before == after:
                    hops["one leaf"] += 1
                elif ancestors[before][1:2] == ancestors[after][1:2]:
                    hops["sibling leaves"] += 1
                else:
                    hops["other leaves"] += 1
            expected = output_of(flop).getNet()
        if scan_out_pin(chain).getNet() != expected:
            fail(f"chain {chain}: scan_out[{chain}] does not follow {sequence[-1].getName()}")
        if sequence[-1].getName() in receivers:
            fail(f"chain {chain} ends on the crossing receiver {sequence[-1].getName()}")
        if any(domain[flop.getName()] != args.apb_clock for flop in apb_part) or \
                any(domain[flop.getName()] == args.apb_clock for flop in core_part):
            fail(f"chain {chain}: the {args.apb_clock} flops are not together behind the lockup latch")
        first = distance(port_location(f"scan_in[{chain}]"), centre(sequence[0])) / dbu
        last = distance(centre(sequence[-1]), port_location(f"scan_out[{chain}]")) / dbu
        print(f"[INFO SCAN] chain {chain}: scan_in to first flop {first:.1f} um, last flop to scan_out {last:.1f} um")
    print(f"[INFO SCAN] hops: {hops['one leaf']} within one leaf, {hops['sibling leaves'] + hops['other leaves']}"
          f" between two leaves ({hops['sibling leaves']} of them between siblings of one clock buffer)")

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
spares = [sum(1 for row in rows if row[0] == chain and row[2].startswith(args.spare_prefix)) for chain in range(args.chains)]
print(f"[INFO SCAN] spare flops by chain {spares}")
if args.order == "leaf" and min(spares) < args.spares_per_chain:
    fail(f"a chain holds fewer than {args.spares_per_chain} spare flops")

# The lockup latch sits between its neighbours until detailed placement legalises it.
design.writeDb(args.output)
