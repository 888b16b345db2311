"""Scan flop swap: every DFFHQN becomes its SDFH twin, scan inputs tied low until stitching."""
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(os.environ["BUILD"], "pdn", f"{os.environ['DESIGN']}.odb"))
block = design.getBlock()
db = block.getDataBase()


def master(name):
    found = db.findMaster(name)
    if found is None:
        raise SystemExit(f"no cell {name} in the libraries")
    return found


# one tie cell for every scan input until the chains are stitched
tie_name, tie_pin = os.environ["TIE_LO"].split()
tie = odb.dbInst_create(block, master(tie_name), "scan_tie_lo")
tie_net = odb.dbNet_create(block, "scan_tie_lo")
tie.findITerm(tie_pin).connect(tie_net)

plain = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
swapped = 0
kept = {}
for inst in list(block.getInsts()):
    match = plain.match(inst.getMaster().getName())
    if not match:
        name = inst.getMaster().getName()
        if re.match(r"^(DFF|DHL|DLL|SDFL)", name):
            kept[name] = kept.get(name, 0) + 1
        continue
    scan_master = master(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    name = inst.getName()
    connections = {t.getMTerm().getName(): t.getNet() for t in inst.getITerms() if t.getNet() is not None}
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, scan_master, name)
    for pin, net in connections.items():
        scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(tie_net)
    scan.findITerm("SI").connect(tie_net)
    swapped += 1

print(f"scan: {swapped} flops swapped to SDFH")
if kept:
    # a flop without a scan twin would leave a hole in a chain
    raise SystemExit(f"flops without a scan twin: {kept}")

design.evalTclString("global_connect")
design.writeDb(os.path.join(os.environ["STAGE_DIR"], f"{os.environ['DESIGN']}.odb"))
