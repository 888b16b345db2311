"""The hand-off LEF against the routed block: outline, signal pins by edge and layer, supply pins and obstructions."""

import argparse
import collections
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract of the block")
parser.add_argument("--db", required=True, help="routed database")
parser.add_argument("--interface", default="doc/interface.rst", help="page whose port table gives each port's edge")
args = parser.parse_args()

# Pin layers by edge, as the Integration notes give them (Port timing)
EDGE_LAYER = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
SUPPLY_LAYER = "M9"
failures = []


def fail(item, message):
    failures.append(item)
    print(f"FAIL {item}: {message}")


# ports and their edges from the Interface page's port table
ports = {}
with open(args.interface) as handle:
    text = handle.read()
table = text[text.index("Ports\n-----"):text.index("Streams\n-------")]
for row in re.split(r"\n\s*\* - ", table)[1:]:
    cells = [cell.strip() for cell in re.split(r"\n\s*- ", row)]
    if len(cells) < 4 or cells[0] == "port":
        continue
    width = int(cells[2].split()[0])
    for name in re.findall(r"``(\w+)``", cells[0]):
        for bit in range(width):
            ports[f"{name}[{bit}]" if width > 1 else name] = {"direction": cells[1], "edge": cells[3]}
if not ports:
    print(f"FAIL interface: no port table in {args.interface}")
    sys.exit(1)

# the abstract
with open(args.lef) as handle:
    lef = handle.read()
macro = re.search(r"^MACRO (\S+)(.*?)^END \1", lef, re.M | re.S)
if macro is None:
    print(f"FAIL lef: no MACRO in {args.lef}")
    sys.exit(1)
body = macro.group(2)
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
origin = re.search(r"ORIGIN ([-\d.]+) ([-\d.]+) ;", body)
pins = {}
for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
    shapes = []
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", pin):
        for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", rects):
            shapes.append((layer, tuple(float(value) for value in rect)))
    direction = re.search(r"DIRECTION (\w+) ;", pin)
    use = re.search(r"USE (\w+) ;", pin)
    pins[name] = {"direction": direction.group(1) if direction else "",
                  "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
obstructions = collections.defaultdict(list)
obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
if obs:
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", obs.group(1)):
        for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", rects):
            obstructions[layer].append(tuple(float(value) for value in rect))

# the routed block
db = odb.dbDatabase.create()
if odb.read_db(db, args.db) is None or db.getChip() is None or db.getChip().getBlock() is None:
    print(f"FAIL read: no design in {args.db}")
    sys.exit(1)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / dbu
height = die.dy() / dbu

# outline
if macro.group(1) != block.getName():
    fail("name", f"the LEF holds {macro.group(1)}, the database {block.getName()}")
if size is None or abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
    found = f"{size.group(1)} x {size.group(2)}" if size else "no SIZE"
    fail("size", f"LEF {found} um, routed die {width:.3f} x {height:.3f} um")
else:
    print(f"PASS size: {width:.3f} x {height:.3f} um")
shift = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
if shift != (die.xMin() / dbu, die.yMin() / dbu):
    fail("origin", f"LEF origin at {shift}, routed die at ({die.xMin() / dbu}, {die.yMin() / dbu}) um")
else:
    print(f"PASS origin: die corner at ({shift[0]:g}, {shift[1]:g}) um")


def edge_of(rect):
    x1, y1, x2, y2 = rect
    touching = [edge for edge, hit in (("west", x1 <= 0), ("east", x2 >= width),
                                       ("south", y1 <= 0), ("north", y2 >= height)) if hit]
    return touching[0] if len(touching) == 1 else None


# signal pins: each on its edge and layer, where the routed database has it
terms = {term.getName(): term for term in block.getBTerms()}
signal_terms = {name for name, term in terms.items() if term.getSigType() not in ("POWER", "GROUND")}
lef_signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
for name in sorted(set(ports) - lef_signals):
    fail("pins", f"{name} is in the Interface page but not in the LEF")
for name in sorted(lef_signals - set(ports)):
    fail("pins", f"{name} is in the LEF but not in the Interface page")
for name in sorted(signal_terms ^ lef_signals):
    fail("pins", f"{name} is in only one of the LEF and the routed database")

per_edge = collections.Counter()
misplaced = collections.defaultdict(list)
checked = sorted(lef_signals & set(ports) & signal_terms)
for name in checked:
    pin = pins[name]
    expected = ports[name]
    want_direction = {"in": "INPUT", "out": "OUTPUT"}[expected["direction"]]
    if pin["direction"] != want_direction:
        misplaced[name].append(f"direction {pin['direction']}, not {want_direction}")
    if len(pin["shapes"]) != 1:
        misplaced[name].append(f"{len(pin['shapes'])} shapes")
        continue
    layer, rect = pin["shapes"][0]
    edge = edge_of(rect)
    if edge != expected["edge"] or layer != EDGE_LAYER[expected["edge"]]:
        misplaced[name].append(f"on {layer} at the {edge or 'no'} edge, "
                               f"not {EDGE_LAYER[expected['edge']]} at the {expected['edge']} edge")
    boxes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
             for bpin in terms[name].getBPins() for box in bpin.getBoxes()]
    placed = tuple(round((value + offset) * dbu) for value, offset in zip(rect, shift * 2))
    if boxes != [(layer, placed)]:
        misplaced[name].append(f"at {layer} {rect} in the LEF but elsewhere in the routed database")
    per_edge[edge] += 1
if misplaced:
    fail("signal pins", f"{len(misplaced)} of {len(checked)} pins wrong, such as " +
         "; ".join(f"{name} " + ", ".join(reasons) for name, reasons in sorted(misplaced.items())[:4]))
else:
    print(f"PASS signal pins: {sum(per_edge.values())} pins, each on its edge and layer, at its routed position")
print("INFO pins per edge: " + ", ".join(f"{edge} {per_edge[edge]} on {EDGE_LAYER[edge]}"
                                          for edge in ("west", "north", "east", "south")))

# supply pins: every strap of the routed block's top layer, and nothing else
for net_name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = pins.get(net_name)
    if pin is None or pin["use"] != use:
        fail("supply pins", f"no {net_name} pin of use {use}")
        continue
    layers = {layer for layer, _ in pin["shapes"]}
    net = block.findNet(net_name)
    straps = 0
    if net is not None:
        for wire in net.getSWires():
            straps += sum(1 for box in wire.getWires()
                          if not box.isVia() and box.getTechLayer().getName() == SUPPLY_LAYER)
    if layers != {SUPPLY_LAYER} or len(pin["shapes"]) != straps:
        fail("supply pins", f"{net_name} has {len(pin['shapes'])} shapes on {sorted(layers)}, "
                            f"the routed block {straps} straps on {SUPPLY_LAYER}")
    else:
        print(f"PASS supply pins: {net_name} on {straps} {SUPPLY_LAYER} straps")

# Obstructions: every metal layer that the routed block's wires, pins and cells use, over the whole outline. The
# supply grid uses M8 and M9 as well as the signal layers M1 to M7.
used = set()
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.RECT):
                used.add(decoder.getLayer().getName())
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                used.add(box.getTechLayer().getName())
for term in block.getBTerms():
    for bpin in term.getBPins():
        used.update(box.getTechLayer().getName() for box in bpin.getBoxes())
for master in {inst.getMaster() for inst in block.getInsts()}:
    used.update(box.getTechLayer().getName() for box in master.getObstructions() if box.getTechLayer())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            used.update(box.getTechLayer().getName() for box in mpin.getGeometry() if box.getTechLayer())
metals = sorted((layer for layer in used if re.fullmatch(r"M\d", layer)), key=lambda layer: int(layer[1:]))
outline = (0.0, 0.0, width, height)
uncovered = [layer for layer in metals if outline not in obstructions.get(layer, [])]
unused = sorted(layer for layer in obstructions if re.fullmatch(r"M\d", layer) and layer not in used)
if not metals:
    fail("obstructions", "the routed database has no wiring")
elif uncovered or unused:
    fail("obstructions", f"layers used but not covered: {uncovered or 'none'}; covered but unused: {unused or 'none'}")
else:
    print(f"PASS obstructions: {', '.join(metals)} covered over the outline")
print("INFO obstruction layers: " + ", ".join(obstructions))

print(f"{'FAIL' if failures else 'PASS'} lef: {len(failures)} failed")
sys.exit(1 if failures else 0)
