"""Hold a placed database and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="placed database, after scan stitching")
parser.add_argument("--floorplan-db", required=True, help="floorplan-stage database, for the starting utilization")
parser.add_argument("--settings", required=True, nargs="+", help="flow settings (make syntax), later files overriding earlier ones")
parser.add_argument("--unstitched", action="store_true", help="the database is from before stitching")
args = parser.parse_args()

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
CHAINS = 8
MACROS = {"kalyke_ifs": 9, "kalyke_ifs8": 18}
PIN_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
MACRO_ORIENTATIONS = {"R0", "MY"}
LOCKUP_CELL = re.compile(r"DLLx\d+_ASAP7")
SCAN_FLOP = re.compile(r"SDFH")
NON_SCAN_SEQUENTIAL = re.compile(r"(DFF|ASYNC|DHL|DLL|SDFL)")
PASS_THROUGH = re.compile(r"(BUF|INV|HB)")
SYNC_FIRST_STAGE = re.compile(r"first_stage")

failures = 0


def report(ok, item, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")


def listed(names, limit=5):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def read_block(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        print(f"FAIL read: no design in {path}")
        sys.exit(1)
    return db, db.getChip().getBlock()


def read_settings(paths):
    values = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*(?:#.*)?$", line)
                if match:
                    values[match.group(1)] = match.group(2)
    return values


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def is_physical_only(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "CORE_ANTENNACELL") \
        or master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


# flow settings
settings = read_settings(args.settings)


def setting(name):
    if name not in settings:
        report(False, f"settings {name}", f"not set in {' '.join(args.settings)}")
        return None
    return settings[name]


width = setting("DIE_WIDTH")
height = setting("DIE_HEIGHT")
if width is not None and height is not None:
    ratio = float(width) / float(height)
    report(abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE, "settings outline",
           f"DIE_WIDTH {width} x DIE_HEIGHT {height} um, {ratio:.3f}:1 (target {ASPECT:g}:1 +/- 1%)")
low = setting("MIN_ROUTING_LAYER")
high = setting("MAX_ROUTING_LAYER")
if low is not None and high is not None:
    report(low in ("M1", "M2") and high == "M7", "settings routing layers", f"{low} to {high} (signals on M1 to M7)")
for name, side in (("PIN_LAYER_H", "west"), ("PIN_LAYER_V", "north")):
    value = setting(name)
    if value is not None:
        report(value in PIN_LAYERS[side], f"settings {name}", f"{value} (allowed {'/'.join(sorted(PIN_LAYERS[side]))})")
value = setting("MACRO_HALO")
if value is not None:
    report(float(value) > 0, "settings macro halo", f"MACRO_HALO {value} um")

# outline and starting utilization, from the floorplan stage
floorplan_db, floorplan = read_block(args.floorplan_db)
dbu = floorplan.getDbUnitsPerMicron()
core = floorplan.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
cell_area = sum(area_um2(inst.getMaster(), dbu) for inst in floorplan.getInsts() if not is_physical_only(inst.getMaster()))
utilization = 100 * cell_area / core_area if core_area else 0
report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
       f"{utilization:.1f}% of the core at floorplan ({cell_area:.0f} um2 of cells and macros over {core_area:.0f} um2),"
       f" target {UTILIZATION:g}% +/- {UTILIZATION_TOLERANCE:g}")

db, block = read_block(args.db)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
aspect = die.dx() / die.dy() if die.dy() else 0
report(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, "aspect",
       f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {aspect:.3f}:1 (target {ASPECT:g}:1 +/- 1%)")
fp_die = floorplan.getDieArea()
same = (fp_die.xMin(), fp_die.yMin(), fp_die.xMax(), fp_die.yMax()) == (die.xMin(), die.yMin(), die.xMax(), die.yMax())
report(same, "outline", "placed die equals the floorplan's" if same else "placed die differs from the floorplan's")
placed_area = sum(area_um2(inst.getMaster(), dbu) for inst in block.getInsts() if not is_physical_only(inst.getMaster()))
placed_core = block.getCoreArea()
print(f"INFO utilization placed: {100 * placed_area / (placed_core.dx() * placed_core.dy() / dbu / dbu):.1f}%"
      " of the core (cells and macros, taps and fill aside)")

# macros
grid = db.getTech().getManufacturingGrid() if db.getTech().hasManufacturingGrid() else 1
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
planned = MACROS.get(block.getName())
report(len(macros) == planned, "macro count", f"{len(macros)} macros ({planned} planned for {block.getName()})")
bad = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in MACRO_ORIENTATIONS]
report(not bad, "macro orientation", "every macro R0 or MY" if not bad else listed(bad))
bad = []
for inst in macros:
    x, y = inst.getOrigin()
    if x % grid or y % grid:
        bad.append(f"{inst.getName()} at ({x / dbu}, {y / dbu})")
report(not bad, "macro grid", f"every macro origin on the {grid / dbu:g} um manufacturing grid" if not bad else listed(bad))
bad = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
report(not bad, "macro status", "every macro fixed" if not bad else "not fixed: " + listed(bad))
bad = []
for inst in macros:
    box = inst.getBBox()
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        bad.append(inst.getName())
report(not bad, "macro inside core", "every macro inside the core" if not bad else listed(bad))
# A keep-out is either the instance's own halo or rows cut back by the halo from every side.
halo_setting = float(settings.get("MACRO_HALO", "0") or 0)
margin = int(round(halo_setting * dbu))
rows = [row.getBBox() for row in block.getRows()]
bad = []
for inst in macros:
    halo = inst.getHalo()
    if halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) > 0:
        continue
    box = inst.getBBox()
    keep_out = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
    crossing = [row for row in rows if row.xMin() < keep_out[2] and row.xMax() > keep_out[0]
                and row.yMin() < keep_out[3] and row.yMax() > keep_out[1]]
    if margin <= 0 or crossing:
        bad.append(inst.getName())
report(not bad, "macro keep-out", f"every macro has a halo or a {halo_setting:g} um row-free margin on all four sides"
       if not bad else "no keep-out: " + listed(bad))

# Macro pins face logic or a channel. The strip in front of a macro's pin edge, as deep as the narrowest
# channel that we draw (11 um at four lanes), must hold no other macro, so no pin edge faces a macro's back.
FRONT = int(round(10.0 * dbu))
bad = []
for inst in macros:
    box = inst.getBBox()
    pins = [iterm.getBBox() for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
    if not pins:
        bad.append(f"{inst.getName()} has no signal pins")
        continue
    centre = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
    west = abs(centre - box.xMin()) < abs(centre - box.xMax())
    front = (box.xMin() - FRONT, box.yMin(), box.xMin(), box.yMax()) if west else \
            (box.xMax(), box.yMin(), box.xMax() + FRONT, box.yMax())
    for other in macros:
        if other is inst:
            continue
        o = other.getBBox()
        if o.xMin() < front[2] and o.xMax() > front[0] and o.yMin() < front[3] and o.yMax() > front[1]:
            bad.append(f"{inst.getName()} ({'west' if west else 'east'} pins) faces {other.getName()}")
report(not bad, "macro pin sides", f"no macro within {FRONT / dbu:g} um in front of another's pin edge"
       if not bad else listed(bad))

# pins by edge and layer
EDGES = (("ref_", "west"), ("src_", "north"), ("res_", "east"), ("apb_", "south"), ("scan_", "south"))
SOUTH_CONTROLS = {"clk", "pclk", "rst_n", "presetn", "test_mode"}


def expected_edge(name):
    base = name.split("[")[0]
    if base in SOUTH_CONTROLS:
        return "south"
    for prefix, edge in EDGES:
        if base.startswith(prefix):
            return edge
    return None


def pin_edges(bterm):
    found = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName() if box.getTechLayer() else "?"
            if box.xMin() <= die.xMin():
                found.add(("west", layer))
            if box.xMax() >= die.xMax():
                found.add(("east", layer))
            if box.yMax() >= die.yMax():
                found.add(("north", layer))
            if box.yMin() <= die.yMin():
                found.add(("south", layer))
    return found


groups = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    edge = expected_edge(name)
    group = (name.split("[")[0] if edge == "south" and not name.startswith(("apb_", "scan_")) else
             next((prefix for prefix, _ in EDGES if name.startswith(prefix)), name))
    entry = groups.setdefault(group, {"edge": edge, "count": 0, "bad": []})
    entry["count"] += 1
    if edge is None:
        entry["bad"].append(f"{name} has no planned edge")
        continue
    found = pin_edges(bterm)
    if not found:
        entry["bad"].append(f"{name} not on the die edge")
    elif any(side != edge or layer not in PIN_LAYERS[edge] for side, layer in found):
        entry["bad"].append(f"{name} on " + "/".join(sorted(f"{side} {layer}" for side, layer in found)))
for group in sorted(groups):
    entry = groups[group]
    layers = "/".join(sorted(PIN_LAYERS.get(entry["edge"], set())))
    report(not entry["bad"], f"pins {group}",
           f"{entry['count']} on the {entry['edge']} edge, {layers}" if not entry["bad"] else listed(entry["bad"]))
high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             for bpin in bterm.getBPins() for box in bpin.getBoxes()
             if box.getTechLayer() and box.getTechLayer().getRoutingLevel() > 7]
report(not high_pins, "pin layers", "no signal pin above M7" if not high_pins else listed(set(high_pins)))

# scan flops
instances = list(block.getInsts())
scan_flops = {inst.getName() for inst in instances if SCAN_FLOP.match(inst.getMaster().getName())}
plain = {inst.getName(): inst.getMaster().getName() for inst in instances
         if NON_SCAN_SEQUENTIAL.match(inst.getMaster().getName()) and not LOCKUP_CELL.match(inst.getMaster().getName())}
report(bool(scan_flops) and not plain, "scan flops",
       f"{len(scan_flops)} scan flops, no plain flop or latch" if not plain else
       f"{len(plain)} not scan: " + listed(f"{name} ({cell})" for name, cell in plain.items()))


# chains, traced back from each scan_out through the SI pins
def driver(net):
    if net is None:
        return None, None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return "port", bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return "cell", iterm
    return None, None


def trace(chain):
    out = block.findBTerm(f"scan_out[{chain}]")
    if out is None:
        return None, f"no port scan_out[{chain}]"
    net = out.getNet()
    flops, lockups, feeders, seen = [], [], [], set()
    while True:
        kind, source = driver(net)
        if kind is None:
            return None, f"chain {chain}: net {net.getName() if net else '?'} has no driver"
        if kind == "port":
            if source.getName() != f"scan_in[{chain}]":
                return None, f"chain {chain} starts at port {source.getName()}"
            return (flops, lockups, [flops[index] for index in feeders if index < len(flops)]), None
        inst = source.getInst()
        if inst.getName() in seen:
            return None, f"chain {chain} loops at {inst.getName()}"
        seen.add(inst.getName())
        cell = inst.getMaster().getName()
        if SCAN_FLOP.match(cell):
            flops.append(inst.getName())
            net = inst.findITerm("SI").getNet()
        elif LOCKUP_CELL.match(cell):
            lockups.append(inst.getName())
            feeders.append(len(flops))
            net = inst.findITerm("D").getNet()
        elif PASS_THROUGH.match(cell):
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            if len(inputs) != 1:
                return None, f"chain {chain} passes {inst.getName()} ({cell}) with {len(inputs)} inputs"
            net = inputs[0].getNet()
        elif cell.startswith("TIE"):
            return "unstitched", f"chain {chain}: scan_out[{chain}] is tied off"
        else:
            return None, f"chain {chain} passes {inst.getName()} ({cell})"


chains, problems, unstitched = [], [], 0
for chain in range(CHAINS):
    result, problem = trace(chain)
    if result == "unstitched":
        unstitched += 1
    elif result is None:
        problems.append(problem)
    else:
        chains.append(result)
if args.unstitched:
    report(unstitched == CHAINS, "chains", "not stitched yet, as stated" if unstitched == CHAINS
           else f"{CHAINS - unstitched} chains are already stitched")
elif problems or unstitched:
    report(False, "chains", f"{unstitched} tied off; " * bool(unstitched) + "; ".join(problems))
else:
    lengths = [len(flops) for flops, _, _ in chains]
    report(max(lengths) - min(lengths) <= 1, "chain balance",
           f"{CHAINS} chains of {min(lengths)} to {max(lengths)} scan flops")
    on_chain = [name for flops, _, _ in chains for name in flops]
    missing = scan_flops - set(on_chain)
    repeated = len(on_chain) - len(set(on_chain))
    report(not missing and not repeated, "chain coverage",
           f"all {len(scan_flops)} scan flops on exactly one chain" if not missing and not repeated else
           f"{len(missing)} off every chain ({listed(missing)}), {repeated} on more than one")
    latches = {inst.getName() for inst in instances if LOCKUP_CELL.match(inst.getMaster().getName())}
    on_chain_latches = {name for _, lockups, _ in chains for name in lockups}
    report(latches == on_chain_latches and len(latches) <= 1, "lockup latches",
           f"{len(latches)} lockup latch on the chains" if latches == on_chain_latches else
           "latches off the chains: " + listed(latches - on_chain_latches))
    ends = [flops[0] for flops, _, _ in chains if flops and SYNC_FIRST_STAGE.search(flops[0])]
    report(not ends, "chain ends", "no chain ends on a synchronizer's first stage" if not ends else listed(ends))
    # A latch's D is a real data input, so a first stage in front of the lockup latch breaks its synchronizer.
    feeding = [name for _, _, feeders in chains for name in feeders if SYNC_FIRST_STAGE.search(name)]
    report(not feeding, "lockup input", "no synchronizer's first stage feeds the lockup latch" if not feeding
           else listed(feeding))

print(f"floorplan_check: {failures} failed")
sys.exit(1 if failures else 0)
