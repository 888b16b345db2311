"""Pin placement for Kalyke-IFS8: each interface on its own edge, in bit order."""
import os
import re

import odb
from openroad import Design, Tech

stage = os.environ["STAGE_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(stage, "macros.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
layers = block.getDataBase().getTech()


def um(value):
    return int(round(value * dbu))


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def ports(*names):
    """Ports of each bus or scalar named, each bus in ascending bit order."""
    found = []
    for name in names:
        group = [t for t in block.getBTerms() if bit_key(t.getName())[0] == name]
        if not group:
            raise SystemExit(f"no port named {name}")
        found += sorted(group, key=lambda t: bit_key(t.getName())[1])
    return found


# Track grids from the kit's track setup: M4 runs east-west, M5 north-south.
track_offset = um(0.012)
track_pitch = um(0.048)
pin_pitch = 4 * track_pitch
pin_depth = um(0.192)
half_width = um(0.012)


def on_track(value):
    return track_offset + int(round((value - track_offset) / track_pitch)) * track_pitch


def add_pin(term, layer_name, x1, y1, x2, y2):
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layers.findLayer(layer_name), x1, y1, x2, y2)
    pin.setPlacementStatus("FIRM")


def place_edge(terms, edge, center):
    """Pins one after the other along an edge, centred on a point of that edge."""
    span = (len(terms) - 1) * pin_pitch
    start = on_track(center - span // 2)
    low = die.yMin() if edge in ("west", "east") else die.xMin()
    high = die.yMax() if edge in ("west", "east") else die.xMax()
    start = max(on_track(low + pin_pitch), min(start, on_track(high - pin_pitch - span)))
    for index, term in enumerate(terms):
        position = start + index * pin_pitch
        if edge == "west":
            add_pin(term, os.environ["PIN_LAYER_H"], die.xMin(), position - half_width, die.xMin() + pin_depth, position + half_width)
        elif edge == "east":
            add_pin(term, os.environ["PIN_LAYER_H"], die.xMax() - pin_depth, position - half_width, die.xMax(), position + half_width)
        elif edge == "north":
            add_pin(term, os.environ["PIN_LAYER_V"], position - half_width, die.yMax() - pin_depth, position + half_width, die.yMax())
        else:
            add_pin(term, os.environ["PIN_LAYER_V"], position - half_width, die.yMin(), position + half_width, die.yMin() + pin_depth)
    print(f"pins: {edge} {len(terms)} from {terms[0].getName()} to {terms[-1].getName()}, "
          f"{start / dbu:.3f} to {(start + span) / dbu:.3f} um")


middle_y = (die.yMin() + die.yMax()) // 2
middle_x = (die.xMin() + die.xMax()) // 2

# reference window at the middle of the west edge
place_edge(ports("ref_valid", "ref_data", "ref_desc", "ref_last", "ref_ready"), "west", middle_y)

# result at the middle of the east edge
place_edge(ports("res_valid", "res_data", "res_ready"), "east", middle_y)

# source block over the source memory's two halves at the north edge
source = [i.getBBox() for i in block.getInsts() if i.getName().replace("\\", "").startswith("u_cost.u_source.u_macro")]
if not source:
    raise SystemExit("no source memory macro in the floorplan")
source_x = (min(box.xMin() for box in source) + max(box.xMax() for box in source)) // 2
place_edge(ports("src_valid", "src_data", "src_last", "src_ready"), "north", source_x)

# South edge: the core clock at the middle, the APB bus and its clock to the
# west of it, test controls and scan ports to the east.
clocks = ports("rst_n", "clk", "scan_en", "test_mode")
place_edge(clocks, "south", middle_x)
apb = ports("apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
            "apb_prdata", "apb_pready", "apb_pslverr", "pclk", "presetn")
apb_span = (len(apb) + 2) * pin_pitch
place_edge(apb, "south", middle_x - 2 * pin_pitch - apb_span // 2 - pin_pitch)
scan = ports("scan_in", "scan_out")
scan_span = (len(scan) + 2) * pin_pitch
place_edge(scan, "south", middle_x + 2 * pin_pitch + scan_span // 2 + pin_pitch)

missing = [t.getName() for t in block.getBTerms() if not t.getBPins()]
if missing:
    raise SystemExit(f"ports without a pin: {' '.join(missing)}")

design.writeDb(os.path.join(stage, f"{os.environ['DESIGN']}.odb"))
