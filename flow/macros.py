"""Macro placement for Kalyke-IFS: SRAMs found by master, placed along the data flow."""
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
core_width = (core_x1 - core_x0) / dbu

# The floorplan table is drawn for a 185 um wide core; x positions scale with it.
scale = core_width / 185.0

site_width = um(0.054)
row_height = um(0.27)


def snap_x(x):
    return core_x0 + int(round((x - core_x0) / site_width)) * site_width


# A macro's M4 pins are 0.024 um wide with their centres 0.060 um above its origin, at a pitch that is a
# multiple of the 0.048 um M4 track pitch, and the tracks start at 0.012 um. The router centres its wire on
# the track, so the pin centres must be on tracks: the origin must be a multiple of 0.048 um. Counted in rows
# of 0.27 um from the core's origin at 1.08 um, that is rows 4, 12, 20 and so on (2.16 um apart). A pin
# 12 nm off its track stopped detailed routing (DRT-0255).
track_pitch = um(0.048)


def snap_y(y, upward):
    step = 8 * row_height
    first = next(core_y0 + rows * row_height for rows in range(8)
                 if (core_y0 + rows * row_height) % track_pitch == 0)
    count = (y - first) / step
    count = math.ceil(count) if upward else math.floor(count)
    return first + max(count, 0) * step


def index_of(inst):
    return tuple(int(n) for n in re.findall(r"\d+", inst.getName()))


def by_master(name):
    insts = [i for i in block.getInsts() if i.getMaster().getName() == name]
    return sorted(insts, key=lambda i: (index_of(i), i.getName()))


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


references = by_master("fakeram_256x64")
intermediates = by_master("fakeram7_128x64")
sources = by_master("fakeregfile_128x64")
if len(references) != 2 or len(intermediates) != 6 or len(sources) != 1:
    raise SystemExit(
        f"expected 2 reference, 6 intermediate and 1 source macros, "
        f"found {len(references)}, {len(intermediates)} and {len(sources)}"
    )

# Reference windows: one column at the west, pins facing east toward the
# horizontal array. Flush with the north and south core edges, so the middle of
# the west edge stays open for the port flops and the write data.
x = core_x0 + um(10.0 * scale)
north, south = references
height = north.getMaster().getHeight()
place(north, x, snap_y(core_y1 - height, False), "MY")
place(south, x, snap_y(core_y0, True), "MY")

# Intermediates: macro 3 x parity + kernel. Parity 0 is the west column (MY) and
# parity 1 the east column (R0), so both pin edges face the channel between them.
channel = um(11.0)
macro_width = intermediates[0].getMaster().getWidth()
macro_height = intermediates[0].getMaster().getHeight()
west_x = core_x0 + um(70.0 * scale)
east_x = snap_x(west_x) + macro_width + channel
core_height = core_y1 - core_y0
gap = (core_height - 3 * macro_height) // 2
for parity, orient, column_x in ((0, "MY", west_x), (1, "R0", east_x)):
    for kernel in range(3):
        inst = intermediates[3 * parity + kernel]
        if kernel == 0:
            y = snap_y(core_y1 - macro_height, False)
        elif kernel == 1:
            y = snap_y(core_y0 + macro_height + gap, False)
        else:
            y = snap_y(core_y0, True)
        place(inst, column_x, y, orient)

# Source blocks: R0 at the north edge above the distortion lanes, pins facing
# west toward the vertical array's output.
source = sources[0]
place(source, core_x0 + um(160.0 * scale), snap_y(core_y1 - source.getMaster().getHeight(), False), "R0")

# every macro inside the core and apart from the others
macros = references + intermediates + sources
for inst in macros:
    box = inst.getBBox()
    if box.xMin() < core_x0 or box.yMin() < core_y0 or box.xMax() > core_x1 or box.yMax() > core_y1:
        raise SystemExit(f"macro {inst.getName()} lies outside the core")
for first in range(len(macros)):
    for second in range(first + 1, len(macros)):
        a, b = macros[first].getBBox(), macros[second].getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            raise SystemExit(f"macros {macros[first].getName()} and {macros[second].getName()} overlap")

design.writeDb(os.path.join(stage, "macros.odb"))
