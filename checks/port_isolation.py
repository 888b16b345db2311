"""Each output port on a net of its own, and no tie cell shared between a port and anything else."""

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
if odb.read_db(db, args.db) is None or db.getChip() is None or db.getChip().getBlock() is None:
    print(f"FAIL read: no design in {args.db}")
    sys.exit(1)
block = db.getChip().getBlock()
failures = []


def fail(item, message):
    failures.append(item)
    print(f"FAIL {item}: {message}")


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]


# outputs: one driver, and no other port or pin on the net
outputs = [bterm for bterm in block.getBTerms() if bterm.getIoType() == "OUTPUT"]
for bterm in outputs:
    net = bterm.getNet()
    if net is None:
        fail(f"output {bterm.getName()}", "not connected")
        continue
    sources = drivers(net)
    others = [other.getName() for other in net.getBTerms() if other.getName() != bterm.getName()]
    loads = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
             for iterm in net.getITerms() if not iterm.isOutputSignal()]
    if len(sources) != 1:
        fail(f"output {bterm.getName()}", f"{len(sources)} drivers on net {net.getName()}")
    if others or loads:
        fail(f"output {bterm.getName()}", f"net {net.getName()} also reaches {(others + loads)[:4]}"
             f"{' and more' if len(others) + len(loads) > 4 else ''}")
if not outputs:
    fail("outputs", f"no output ports in {args.db}")

# tie cells: one port and nothing else, or internal pins only
ties = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("TIE")]
for inst in ties:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        ports = [bterm.getName() for bterm in net.getBTerms()]
        pins = [other for other in net.getITerms() if other.getInst().getName() != inst.getName()]
        if ports and (len(ports) > 1 or pins):
            fail(f"tie {inst.getName()}", f"net {net.getName()} reaches ports {ports[:4]} and {len(pins)} cell pins")

isolated = len(outputs) - len({item for item in failures if item.startswith("output")})
print(f"INFO outputs on a net of their own: {isolated} of {len(outputs)}; tie cells: {len(ties)}")
print(f"{'FAIL' if failures else 'PASS'} port isolation: {len(failures)} failed")
sys.exit(1 if failures else 0)
