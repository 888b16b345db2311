"""Lane register slices of Kalyke-IFS8: filter and distortion registers in bit order, lanes side by side."""
import math
import os
import re
from collections import defaultdict

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(os.environ["BUILD"], "scan", f"{os.environ['DESIGN']}.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# Register columns of each lane, west to east in data-flow order. Each column
# lists register names; their bits go south to north in the order given, tap by
# tap, so a tap's inputs and its product register sit at the same height.
# Each array lies between the macro groups around it, found by instance name
# since the reference and intermediate macros share a master: the horizontal
# array between the reference stack and the intermediate columns, the vertical
# array between the intermediate columns and the source memory, and the
# distortion lanes east of the source memory.
MACRO_GROUPS = {
    "reference": re.compile(r"^u_fetch\.g_ram\["),
    "intermediate": re.compile(r"^g_inter\["),
    "source": re.compile(r"^u_cost\.u_source\."),
}
ARRAYS = {
    "hfilter": {
        "between": (("reference", "east"), ("intermediate", "west")),
        "columns": [["sample_q", "coef_q"], ["product_q"], ["result_q"]],
    },
    "vfilter": {
        "between": (("intermediate", "east"), ("source", "west")),
        "columns": [["line_q"], ["coef_q"], ["product_q"], ["half_q", "pixel_q"]],
    },
    "cost": {
        "between": (("source", "east"), (None, "east")),
        "columns": [["diff_q"], ["square_q"]],
    },
}
LANE_NAME = re.compile(r"^(?P<prefix>.*)g_lane\[(?P<lane>\d+)\]\.u_lane\.(?P<reg>[A-Za-z0-9_]+)\[(?P<bit>\d+)\]")
SCAN_FLOP = re.compile(r"^SDFH")


def array_of(prefix):
    for key in ARRAYS:
        if key in prefix:
            return key
    if "ssd" in prefix:
        return "cost"
    return None


# lane registers by array, lane and register name
registers = defaultdict(lambda: defaultdict(lambda: defaultdict(list)))
for inst in block.getInsts():
    if not SCAN_FLOP.match(inst.getMaster().getName()):
        continue
    match = LANE_NAME.match(inst.getName().replace("\\", ""))
    if not match:
        continue
    array = array_of(match.group("prefix"))
    if array is None:
        continue
    registers[array][int(match.group("lane"))][match.group("reg")].append((int(match.group("bit")), inst))

# rows as free intervals, with taps and macros taken out
rows = {}
for row in block.getRows():
    box = row.getBBox()
    rows.setdefault(box.yMin(), []).append([box.xMin(), box.xMax(), row.getOrient()])
row_ys = sorted(rows)
row_height = block.getRows()[0].getBBox().dy()
site_width = block.getRows()[0].getSite().getWidth()
taken = defaultdict(list)
for inst in block.getInsts():
    if inst.isPlaced() or inst.getPlacementStatus() in ("FIRM", "FIXED", "LOCKED"):
        box = inst.getBBox()
        for y in row_ys:
            if box.yMin() <= y < box.yMax():
                taken[y].append((box.xMin(), box.xMax()))


def free_site(x, y, width):
    """The first legal x at or east of x in row y, or None."""
    for start, end, orient in rows.get(y, []):
        candidate = max(x, start)
        candidate = start + math.ceil((candidate - start) / site_width) * site_width
        while candidate + width <= end:
            clash = [b for a, b in taken[y] if a < candidate + width and candidate < b]
            if not clash:
                return candidate, orient
            candidate = start + math.ceil((max(clash) - start) / site_width) * site_width
    return None


def place_column(insts, x, y_low, y_high):
    """Flops in rows from the bottom of the band upward, wrapping into a further column to the east."""
    placed = []
    band_rows = [y for y in row_ys if y_low <= y and y + row_height <= y_high]
    start = max(0, (len(band_rows) - len(insts)) // 2)
    usable = band_rows[start:] + band_rows[:start]
    column_x = x
    index = 0
    while index < len(insts):
        widest = 0
        for y in usable:
            if index == len(insts):
                break
            inst = insts[index]
            width = inst.getMaster().getWidth()
            spot = free_site(column_x, y, width)
            if spot is None or spot[0] > column_x + 4 * width:
                continue
            inst.setOrient(spot[1])
            inst.setLocation(spot[0], y)
            inst.setPlacementStatus("FIRM")
            taken[y].append((spot[0], spot[0] + width))
            placed.append(inst)
            widest = max(widest, width)
            index += 1
        if widest == 0:
            raise SystemExit(f"no room for a slice at x {column_x / dbu:.2f} um")
        column_x += widest + 2 * site_width
    return column_x


halo = int(float(os.environ["MACRO_HALO"]) * dbu)
clearance = halo + 4 * site_width


def macro_edge(group, side):
    """West or east edge of a macro group, or of the core when no group is named."""
    if group is None:
        return core.xMax() if side == "east" else core.xMin()
    boxes = [i.getBBox() for i in block.getInsts()
             if i.getMaster().isBlock() and MACRO_GROUPS[group].match(i.getName().replace("\\", ""))]
    if not boxes:
        raise SystemExit(f"no {group} macro in the floorplan")
    return max(b.xMax() for b in boxes) if side == "east" else min(b.xMin() for b in boxes)


# Lanes side by side, lane 0 to the north. Each lane's band is an equal share of
# the core height, and its columns are spread over the array's x range.
sites = []
core_height = core.yMax() - core.yMin()
summary = []
for array, spec in ARRAYS.items():
    lanes = registers.get(array, {})
    if not lanes:
        raise SystemExit(f"no lane registers found for the {array} array")
    lane_count = max(lanes) + 1
    x_low = macro_edge(*spec["between"][0]) + clearance
    x_high = macro_edge(*spec["between"][1]) - clearance
    columns = spec["columns"]
    step = (x_high - x_low) // len(columns)
    for lane, by_name in sorted(lanes.items()):
        y_high = core.yMax() - lane * core_height // lane_count
        y_low = y_high - core_height // lane_count
        for column, names in enumerate(columns):
            insts = []
            for name in names:
                if name not in by_name:
                    raise SystemExit(f"no register {name} in {array} lane {lane}: its name did not survive synthesis")
                insts += [inst for bit, inst in sorted(by_name[name], key=lambda item: item[0])]
            place_column(insts, x_low + column * step, y_low, y_high)
            for inst in insts:
                box = inst.getBBox()
                sites.append((inst.getName(), box.xMin() / dbu, box.yMin() / dbu, inst.getOrient()))
        summary.append(f"slices: {array} lane {lane}: {sum(len(v) for v in by_name.values())} registers found, "
                       f"band {y_low / dbu:.2f} to {y_high / dbu:.2f} um")

for line in summary:
    print(line)
print(f"slices: {len(sites)} registers placed")

with open(os.path.join(os.environ["STAGE_DIR"], "sites.csv"), "w") as out:
    out.write("# generated by flow/ifs8/slices.py: assigned site of each scripted register\n")
    out.write("instance,x_um,y_um,orient\n")
    for name, x, y, orient in sites:
        out.write(f"{name},{x:.3f},{y:.3f},{orient}\n")

design.writeDb(os.path.join(os.environ["STAGE_DIR"], f"{os.environ['DESIGN']}.odb"))
