"""Output port flops on the nearest free site beside their pins, held like the slice registers."""
import argparse
import os

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("ports", nargs="+", help="output ports whose flops go beside their pins")
args = parser.parse_args()

stage = os.environ["STAGE_DIR"]
database = os.path.join(stage, f"{os.environ['DESIGN']}.odb")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def is_flop(inst):
    return any(mterm.getSigType() == "CLOCK" for mterm in inst.getMaster().getMTerms())


def port_flop(bterm):
    """The flop behind an output port, through buffers and inverters."""
    net = bterm.getNet()
    path = []
    while net is not None:
        driver = driver_of(net)
        if driver is None:
            break
        inst = driver.getInst()
        if is_flop(inst):
            return inst
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if not inst.getMaster().getName().startswith(("BUF", "INV", "HB")) or len(inputs) != 1:
            break
        path.append(inst.getName())
        net = inputs[0].getNet()
    raise SystemExit(f"output {bterm.getName()} is not driven by a flop through buffers and inverters"
                     f" (followed {path})")


# rows as segments, and what already occupies them
rows = {}
for row in block.getRows():
    box = row.getBBox()
    rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getOrient()))
row_height = block.getRows()[0].getBBox().dy()
site_width = block.getRows()[0].getSite().getWidth()
taken = {y: [] for y in rows}
for inst in block.getInsts():
    if inst.getPlacementStatus() not in ("PLACED", "FIRM", "FIXED", "LOCKED", "COVER"):
        continue
    box = inst.getBBox()
    for y in rows:
        if box.yMin() < y + row_height and y < box.yMax():
            taken[y].append((box.xMin(), box.xMax()))


def nearest_in_row(y, target, width):
    """The legal x in row y nearest to target, and the row's orientation, or None."""
    best = None
    for start, end, orient in rows[y]:
        gap_start = start
        for low, high in sorted(taken[y]) + [(end, end)]:
            first = start + -(-(gap_start - start) // site_width) * site_width
            last = start + (min(low, end) - width - start) // site_width * site_width
            if first <= last:
                x = start + (min(max(target, first), last) - start) // site_width * site_width
                if best is None or abs(x - target) < abs(best[0] - target):
                    best = (x, orient)
            gap_start = max(gap_start, high)
            if gap_start >= end:
                break
    return best


sites_path = os.path.join(stage, "sites.csv")
with open(sites_path) as handle:
    assigned = {line.split(",")[0] for line in handle if not line.startswith("#")}

added = []
for name in args.ports:
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getIoType() != "OUTPUT":
        raise SystemExit(f"no output port {name}")
    flop = port_flop(bterm)
    if flop.getName() in assigned:
        raise SystemExit(f"{flop.getName()} behind {name} already has an assigned site")
    master = flop.getMaster()
    pin = bterm.getBBox()
    pin_x = (pin.xMin() + pin.xMax()) // 2
    pin_y = (pin.yMin() + pin.yMax()) // 2
    target_x = min(max(pin_x - master.getWidth() // 2, core.xMin()), core.xMax() - master.getWidth())
    target_y = min(max(pin_y - row_height // 2, core.yMin()), core.yMax() - row_height)

    # Rows are tried outward from the pin's height, and the search stops once a row lies farther away
    # than the best site found.
    best = None
    for y in sorted(rows, key=lambda row_y: abs(row_y - target_y)):
        if best is not None and abs(y - target_y) >= best[0]:
            break
        spot = nearest_in_row(y, target_x, master.getWidth())
        if spot is None:
            continue
        distance = abs(spot[0] - target_x) + abs(y - target_y)
        if best is None or distance < best[0]:
            best = (distance, spot[0], y, spot[1])
    if best is None:
        raise SystemExit(f"no free site for {flop.getName()} beside {name}")

    distance, x, y, orient = best
    flop.setOrient(orient)
    flop.setLocation(x, y)
    flop.setPlacementStatus("FIRM")
    taken[y].append((x, x + master.getWidth()))
    box = flop.getBBox()
    centre_x = (box.xMin() + box.xMax()) // 2
    centre_y = (box.yMin() + box.yMax()) // 2
    reach = (abs(centre_x - pin_x) + abs(centre_y - pin_y)) / dbu
    print(f"port flop: {name}: {flop.getName()} at {x / dbu:.3f} {y / dbu:.3f} um {orient}, "
          f"{reach:.2f} um from its pin")
    added.append((flop.getName(), x / dbu, y / dbu, orient))

with open(sites_path, "a") as out:
    for name, x, y, orient in added:
        out.write(f"{name},{x:.3f},{y:.3f},{orient}\n")

design.writeDb(database)
