"""The hand-off SDCs read alone in OpenSTA: every object found, and the sign-off run's worst slack in each mode and corner."""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys

from corner_libs import corner_libs

BUILD = os.environ.get("BUILD", "build")

parser = argparse.ArgumentParser()
parser.add_argument("--views", default=os.path.join(BUILD, "views"), help="folder of the hand-off netlist, SPEF and SDCs")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--reference", default=os.path.join(BUILD, "signoff", "report.json"),
                    help="the sign-off run's report.json, or the recorded figures in runs/signoff.csv")
parser.add_argument("--grade", choices=["1g125", "1g25"], default="1g125",
                    help="speed grade of the views: 1g125 for the plain names, 1g25 for the 1g25_ ones")
parser.add_argument("--name", default=None, help="the configuration whose recorded figures are read "
                    "(default: kalyke_ifs, or kalyke_ifs_1g25 for the 1.25 GHz grade)")
parser.add_argument("--tolerance", type=float, default=0.02, help="largest difference, as a share of the period")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--out", default=os.path.join(BUILD, "checks", "views_sdc"), help="folder for the session logs")
args = parser.parse_args()
prefix = "" if args.grade == "1g125" else "1g25_"
if args.name is None:
    args.name = "kalyke_ifs" if args.grade == "1g125" else "kalyke_ifs_1g25"

failures = []


def fail(item, message):
    failures.append(item)
    print(f"FAIL {item}: {message}")


def finish():
    print(f"{'FAIL' if failures else 'PASS'} views sdc: {len(failures)} failed")
    sys.exit(1 if failures else 0)


# inputs
netlist = os.path.join(args.views, "kalyke_ifs.v")
spef = os.path.join(args.views, "kalyke_ifs.spef")
sdcs = {mode: os.path.join(args.views, f"kalyke_ifs_{prefix}{mode}.sdc") for mode in args.modes}
for path in [netlist, spef, args.reference, *sdcs.values()]:
    if not os.path.isfile(path):
        fail("setup", f"{path} is missing")
libraries = {}
for corner in args.corners:
    try:
        libraries[corner] = corner_libs(corner)
    except (KeyError, RuntimeError) as error:
        fail("setup", f"no Liberty for corner {corner}: {error}")
if failures:
    finish()
periods = {}
for mode, path in sdcs.items():
    match = re.search(r"^create_clock -name clk -period ([\d.]+)", open(path).read(), re.M)
    if match is None:
        fail("setup", f"{path} creates no clk")
    else:
        periods[mode] = float(match.group(1))
if failures:
    finish()


# one fresh session for each mode and corner
def session(mode, corner):
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    environment = dict(os.environ, VIEW_NETLIST=netlist, VIEW_SPEF=spef, VIEW_SDC=sdcs[mode],
                       VIEW_LIBS=" ".join(libraries[corner]))
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "checks/views_sdc.tcl"],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    return mode, corner, code, open(log).read()


os.makedirs(args.out, exist_ok=True)
measured = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    runs = [pool.submit(session, mode, corner) for mode in args.modes for corner in args.corners]
    for run in concurrent.futures.as_completed(runs):
        mode, corner, code, text = run.result()
        item = f"{mode} {corner}"
        reading = re.search(r"^VIEWS_SDC begin\n(.*?)^VIEWS_SDC end$", text, re.M | re.S)
        setup = re.search(r"^VIEWS_SDC setup (\S+)", text, re.M)
        hold = re.search(r"^VIEWS_SDC hold (\S+)", text, re.M)
        if code != 0 or reading is None or setup is None or hold is None:
            fail(item, f"the session did not finish (exit {code}), see {args.out}/{mode}_{corner}.log")
            continue
        complaints = [line for line in reading.group(1).splitlines() if re.match(r"(Warning|Error)", line)]
        unannotated = re.search(r"^VIEWS_SDC unannotated (\d+)(.*)", text, re.M)
        if complaints:
            fail(f"{item} objects", f"{len(complaints)} warnings while reading the SDC and SPEF, such as "
                                    + " | ".join(complaints[:3]))
        elif unannotated is None or int(unannotated.group(1)):
            fail(f"{item} parasitics", "loaded nets without parasitics: "
                                       + (unannotated.group(0) if unannotated else "not reported"))
        else:
            print(f"PASS {item} objects: the SDC and SPEF read without a warning, every loaded net annotated")
        measured[mode, corner] = (float(setup.group(1)), float(hold.group(1)))

# the sign-off run's figures, in ps
reference = {}
if args.reference.endswith(".json"):
    with open(args.reference) as handle:
        report = json.load(handle)

    def figures(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if isinstance(value, (int, float)) and re.fullmatch(r"(setup|hold)_slack_\w+_ns", key):
                    yield key, value
                else:
                    yield from figures(value)
        elif isinstance(node, list):
            for value in node:
                yield from figures(value)

    found = dict(figures(report))
    for mode, corner in measured:
        for kind in ("setup", "hold"):
            key = f"{kind}_slack_{mode}_{corner}_ns"
            if key in found:
                reference[mode, corner, kind] = 1000 * found[key]
            else:
                fail(f"{mode} {corner} {kind}", f"{args.reference} has no figure {key}")
else:
    with open(args.reference) as handle:
        recorded = {row["figure"]: float(row["value"]) for row in csv.DictReader(handle) if row["name"] == args.name}
    if not measured:
        finish()
    # The record holds the worst slack over every mode and corner, and its tolerance is on the main period.
    for index, kind in enumerate(("setup", "hold")):
        if f"{kind}_slack_ns" not in recorded or "period_ns" not in recorded:
            fail(kind, f"{args.reference} records no {kind}_slack_ns or period_ns")
            continue
        mode, corner = min(measured, key=lambda key: measured[key][index])
        periods[mode] = 1000 * recorded["period_ns"]
        reference[mode, corner, kind] = 1000 * recorded[f"{kind}_slack_ns"]

# worst slack against the sign-off run
for (mode, corner, kind), expected in sorted(reference.items()):
    got = measured[mode, corner][0 if kind == "setup" else 1]
    limit = args.tolerance * periods[mode]
    verdict = "PASS" if abs(got - expected) <= limit else "FAIL"
    if verdict == "FAIL":
        failures.append(f"{mode} {corner} {kind}")
    print(f"{verdict} {mode} {corner} {kind} wns: {got:+.1f} ps here, {expected:+.1f} ps in the sign-off run "
          f"(difference {got - expected:+.1f}, limit {limit:.1f} ps)")
finish()
