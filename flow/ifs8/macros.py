"""Macro placement for Kalyke-IFS8: the eighteen SRAMs found by name, placed along the data flow."""
import math
import os
import re

import odb
from openroad import Design, Tech

stage = os.environ["STAGE_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(stage, "outline.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


core = block.getCoreArea()
core_x0, core_y0 = core.xMin(), core.yMin()
core_x1, core_y1 = core.xMax(), core.yMax()
core_width = core_x1 - core_x0
core_height = core_y1 - core_y0

site_width = um(0.054)
row_height = um(0.27)

# Origins in x lie on multiples of 2.16 um (40 sites) from the core's origin, the pitch of the M5 supply
# straps. A strap that ends half on a macro's M4 supply rail gets no via there (PDN-0110), and on this grid
# no rail of either macro kind ends under a strap.
column_step = 40 * site_width


def snap_x(x, upward=False):
    count = (x - core_x0) / column_step
    count = math.ceil(count) if upward else round(count)
    return core_x0 + int(count) * column_step


# Both macro kinds have their M4 pin centres on a multiple of 0.048 um above the origin plus 0.012 um, and
# the M4 tracks start at 0.012 um, so an origin on a multiple of 0.048 um puts every pin on a track. Origins
# also stay on row boundaries, so counted from the core's origin at 1.08 um they fall on rows 4, 12, 20 and
# so on (2.16 um apart). A pin 12 nm off its track stopped detailed routing of the four-lane block (DRT-0255).
track_pitch = um(0.048)
origin_step = 8 * row_height
first_origin = next(core_y0 + rows * row_height for rows in range(8)
                    if (core_y0 + rows * row_height) % track_pitch == 0)


def snap_y(y, upward):
    count = (y - first_origin) / origin_step
    count = math.ceil(count) if upward else math.floor(count)
    return first_origin + max(count, 0) * origin_step


def plain_name(inst):
    return inst.getName().replace("\\", "")


def find(pattern, master, count):
    """Macros whose names match, keyed by the pattern's groups."""
    expression = re.compile(pattern)
    found = {}
    for inst in block.getInsts():
        match = expression.fullmatch(plain_name(inst))
        if match:
            if inst.getMaster().getName() != master:
                raise SystemExit(f"{plain_name(inst)} is a {inst.getMaster().getName()}, not a {master}")
            found[match.groups()] = inst
    if len(found) != count:
        raise SystemExit(f"expected {count} macros named like {pattern}, found {len(found)}")
    return found


# Keys: slot and half for the references, memory index m = 3 x slot + kernel and half for the
# intermediates, half for the source memory.
references = {(int(slot), half): inst for (slot, half), inst in
              find(r"u_fetch\.g_ram\[(\d)\]\.u_ram\.u_macro_(low|high)", "fakeram7_128x64", 4).items()}
intermediates = {(int(m), "high" if high else "low"): inst for (m, high), inst in
                 find(r"g_inter\[(\d)\]\.u_ram\.(g_high\.)?u_macro", "fakeram7_128x64", 12).items()}
sources = {half: inst for (half,), inst in
           find(r"u_cost\.u_source\.u_macro_(low|high)", "fakeregfile_64x64", 2).items()}
macros = list(references.values()) + list(intermediates.values()) + list(sources.values())
named = {inst.getName() for inst in macros}
others = [plain_name(inst) for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName() not in named]
if others:
    raise SystemExit(f"macros outside the planned set: {' '.join(sorted(others))}")

halo = um(float(os.environ["MACRO_HALO"]))


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(snap_x(x), y)
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, halo, halo, halo, halo)
    box = inst.getBBox()
    print(
        f"macro {inst.getName()} {inst.getMaster().getName()} {orient} "
        f"at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) to ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f})"
    )


ram_width = intermediates[(0, "low")].getMaster().getWidth()
ram_height = intermediates[(0, "low")].getMaster().getHeight()
source_width = sources["low"].getMaster().getWidth()
source_height = sources["low"].getMaster().getHeight()

# Intermediates in columns of six if both halves of a column, three macros each, fit between the origins
# nearest the core's south and north edges. The low halves then sit in the north half of the core, beside
# the horizontal lanes 0 to 3 that write bits 63:0, and the high halves in the south half.
south_origin = snap_y(core_y0, True)
north_origin = snap_y(core_y1 - 3 * ram_height, False)
columns_of_six = north_origin >= south_origin + 3 * ram_height

# The channel holds the read select, its register and the write fanout, about a fifth of its area. Placement
# fills any room left in it with lane logic, whose wires then cross the macro columns, where only M6 runs
# east to west: a first channel of 17.84 um took 950 um2 of vertical lane logic and overflowed global
# routing over the slot 1 column. It keeps 13 um, a little over the four-lane 11 um for twice the bits.
channel = um(13.0)
column_count = 2 if columns_of_six else 4
block_width = column_count * ram_width + column_count // 2 * channel

# The strip west of the references holds the ref_ port flops, the skid buffer and the fetch control, which
# do not grow with the lanes, so it keeps its four-lane width of 8.96 um. The lane logic takes the rest of
# the free width in proportion to each array's cell area in the trial synthesis by unit (3,368 um2 for the
# horizontal array, 5,175 for the vertical and 1,575 for the distortion lanes), so that no array spills
# across a macro column. The four-lane shares gave the vertical array 0.77 of its strip and the horizontal
# one 0.44.
HORIZONTAL_SHARE = 3368.0 / 10118.0
VERTICAL_SHARE = 5175.0 / 10118.0
fetch = um(8.96)
free = core_width - fetch - ram_width - block_width - source_width
reference_x = snap_x(core_x0 + fetch)
intermediate_x = snap_x(reference_x + ram_width + HORIZONTAL_SHARE * free)

# Intermediate columns west to east. Each pair faces a channel, and in four columns the low pair stands
# back to back with the high pair, since neither shows pins on that side.
column_x = [intermediate_x]
for column in range(1, column_count):
    if column % 2:
        column_x.append(snap_x(column_x[-1] + ram_width + channel))
    else:
        column_x.append(snap_x(column_x[-1] + ram_width, True))
source_x = snap_x(column_x[-1] + ram_width + VERTICAL_SHARE * free)

# References: one stack of four at the west, pins facing east toward the horizontal array, centred on the
# ref_ pins at the middle of the west edge. The two low halves are stacked together, and so are the high
# halves, so that each half's slot select is fed from neighbours. North to south: slot 0 low, slot 1 low,
# slot 0 high, slot 1 high.
stack_origin = snap_y(core_y0 + (core_height - 4 * ram_height) // 2, False)
for level, key in enumerate(((1, "high"), (0, "high"), (1, "low"), (0, "low"))):
    place(references[key], reference_x, stack_origin + level * ram_height, "MY")

# Intermediates: slot 0 columns MY and slot 1 columns R0, so that the pin edges of each pair face the
# channel between them. Kernels go north to south in each group of three.
channel_width = (column_x[1] - column_x[0] - ram_width) / dbu
if columns_of_six:
    print(f"macros: intermediates in two columns of six, channel {channel_width:.3f} um")
    pair_x = {"low": 0, "high": 0}
    kernel_y = {half: [origin + (2 - kernel) * ram_height for kernel in range(3)]
                for half, origin in (("low", north_origin), ("high", south_origin))}
else:
    print(f"macros: intermediates in four columns of three, two channels of {channel_width:.3f} um")
    pair_x = {"low": 0, "high": 2}
    middle = snap_y(core_y0 + (core_height - ram_height) // 2, False)
    column_y = [snap_y(core_y1 - ram_height, False), middle, south_origin]
    kernel_y = {"low": column_y, "high": column_y}
for (m, half), inst in sorted(intermediates.items()):
    slot, kernel = divmod(m, 3)
    place(inst, column_x[pair_x[half] + slot], kernel_y[half][kernel], "R0" if slot else "MY")

# Source memory: the low half at the north edge and the high half below it, east of the vertical array and
# below the src_ pins. R0 faces the pins west toward the vertical array's output, as in the four-lane block.
# The register file is 28.0 um tall, not a whole number of origin steps, so the high half is snapped down
# on its own and stands a little apart from the low half.
source_top = snap_y(core_y1 - source_height, False)
place(sources["low"], source_x, source_top, "R0")
place(sources["high"], source_x, snap_y(source_top - source_height, False), "R0")

# every macro inside the core and apart from the others
for inst in macros:
    box = inst.getBBox()
    if box.xMin() < core_x0 or box.yMin() < core_y0 or box.xMax() > core_x1 or box.yMax() > core_y1:
        raise SystemExit(f"macro {inst.getName()} lies outside the core")
for first in range(len(macros)):
    for second in range(first + 1, len(macros)):
        a, b = macros[first].getBBox(), macros[second].getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            raise SystemExit(f"macros {macros[first].getName()} and {macros[second].getName()} overlap")

# A pin edge faces either the pin edge of another macro across a channel or logic at least as wide as the
# channel, never the back of a macro close by.
for inst in macros:
    box = inst.getBBox()
    east = inst.getOrient() == "MY"
    ahead = [other for other in macros if other is not inst
             and other.getBBox().yMin() < box.yMax() and box.yMin() < other.getBBox().yMax()
             and (other.getBBox().xMin() >= box.xMax() if east else other.getBBox().xMax() <= box.xMin())]
    if not ahead:
        continue
    nearest = min(ahead, key=lambda other: abs((other.getBBox().xMin() if east else other.getBBox().xMax())
                                               - (box.xMax() if east else box.xMin())))
    space = (nearest.getBBox().xMin() - box.xMax()) if east else (box.xMin() - nearest.getBBox().xMax())
    facing = nearest.getOrient() == ("R0" if east else "MY")
    if not facing and space < channel:
        raise SystemExit(f"the pins of {inst.getName()} face the back of {nearest.getName()} "
                         f"{space / dbu:.2f} um away")

design.writeDb(os.path.join(stage, "macros.odb"))
