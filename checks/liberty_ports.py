"""The Liberty model's port arcs against the flat timing of the same ports, corner by corner."""

import argparse
import collections
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

from corner_libs import corner_libs

BUILD = os.environ.get("BUILD", "build")

parser = argparse.ArgumentParser()
parser.add_argument("--views", default=os.path.join(BUILD, "views"), help="folder of the hand-off views")
parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
parser.add_argument("--grade", choices=["1g125", "1g25"], default="1g125",
                    help="speed grade of the views: 1g125 for the plain names, 1g25 for the 1g25_ ones")
parser.add_argument("--out", default=os.path.join(BUILD, "checks", "liberty_ports"), help="folder for the logs and port tables")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--nominal", action="store_true",
                    help="time the flat block without uncertainty, derates and input drivers, as the model is written")
args = parser.parse_args()
prefix = "" if args.grade == "1g125" else "1g25_"

failures = []


def fail(item, message):
    failures.append(item)
    print(f"FAIL {item}: {message}")


def finish():
    print(f"{'FAIL' if failures else 'PASS'} liberty ports: {len(failures)} failed")
    sys.exit(1 if failures else 0)


netlist = os.path.join(args.views, "kalyke_ifs.v")
spef = os.path.join(args.views, "kalyke_ifs.spef")
sdc = os.path.join(args.views, f"kalyke_ifs_{prefix}func.sdc")
models = {corner: os.path.join(args.views, f"kalyke_ifs_{prefix}{corner}.lib") for corner in args.corners}
for path in [netlist, spef, sdc, *models.values()]:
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
os.makedirs(args.out, exist_ok=True)
if args.nominal:
    with open(sdc) as handle:
        kept = [line for line in handle if not line.startswith(("set_clock_uncertainty", "set_timing_derate", "set_driving_cell"))]
    sdc = os.path.join(args.out, "kalyke_ifs_func_nominal.sdc")
    with open(sdc, "w") as out:
        out.writelines(kept)
load = re.search(r"^set_load ([\d.]+) \[all_outputs\]", open(sdc).read(), re.M)
if load is None:
    fail("setup", f"{sdc} sets no load on the outputs")
    finish()
load = float(load.group(1))


def groups(text, keyword):
    """(name, body) of each group 'keyword(name) { ... }' at any depth, by brace matching."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth = 1
        index = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def at_load(table):
    """A delay table's value at the SDC's output load, interpolated along its load index."""
    index = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table).group(1))
    values = numbers(re.search(r"values\s*\(\s*\"([^\"]*)\"", table).group(1))
    if len(values) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])


def model_arcs(path):
    """Port arcs of the model, in ps: setup, hold, clock-to-output and the clock tree's insertion."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    arcs = {}
    for pin, body in groups(text, "pin"):
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            kind = kind.group(1) if kind else "combinational"
            if kind in ("setup_rising", "hold_rising"):
                values = [numbers(re.search(r"values\s*\(\s*\"([^\"]*)\"", table).group(1))[0]
                          for _, table in list(groups(timing, "rise_constraint")) + list(groups(timing, "fall_constraint"))]
                arcs.setdefault(pin, {})[kind.split("_")[0]] = max(values)
            elif kind == "rising_edge":
                values = [at_load(table) for _, table in list(groups(timing, "cell_rise")) + list(groups(timing, "cell_fall"))]
                arcs.setdefault(pin, {})["latest"] = max(values)
                arcs[pin]["earliest"] = min(values)
            elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                values = [numbers(re.search(r"values\s*\(\s*\"([^\"]*)\"", table).group(1))[0]
                          for _, table in list(groups(timing, "cell_rise")) + list(groups(timing, "cell_fall"))]
                side = "latest" if kind.startswith("max") else "earliest"
                arcs.setdefault(pin, {})[side] = max(values) if side == "latest" else min(values)
            else:
                arcs.setdefault(pin, {})[f"unread {kind}"] = 0.0
    return arcs


def flat_timing(corner):
    table = os.path.join(args.out, f"ports_{corner}.tsv")
    log = os.path.join(args.out, f"ports_{corner}.log")
    environment = dict(os.environ, VIEW_NETLIST=netlist, VIEW_SPEF=spef, VIEW_SDC=sdc, PORT_TABLE=table,
                       VIEW_LIBS=" ".join(libraries[corner]))
    with open(log, "w") as handle:
        try:
            code = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "checks/liberty_ports.tcl"], env=environment,
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    if code != 0 or not os.path.isfile(table):
        return corner, None
    with open(table) as handle:
        return corner, {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}


def interface(port):
    """Table group of a port: its interface prefix, or its own name."""
    name = re.sub(r"\[\d+\]$", "", port)
    prefix = name.split("_")[0]
    return prefix + "_" if prefix in ("ref", "src", "res", "apb", "scan") else name


with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    flats = dict(pool.map(flat_timing, args.corners))

QUANTITIES = {"input": ("setup", "hold"), "output": ("latest", "earliest"), "clock": ("latest", "earliest")}
rows = []
for corner in args.corners:
    flat = flats[corner]
    if flat is None:
        fail(corner, f"the flat timing session did not finish, see {args.out}/ports_{corner}.log")
        continue
    arcs = model_arcs(models[corner])
    if not arcs:
        fail(corner, f"no port arc in {models[corner]}")
        continue
    unread = sorted({(kind, port) for port, kinds in arcs.items() for kind in kinds if kind.startswith("unread")})
    if unread:
        fail(f"{corner} model", f"{len(unread)} arcs of a kind this check does not read, such as {unread[:3]}")
    only_flat = sorted(port for port, row in flat.items() if row["direction"] != "clock" and port not in arcs)
    only_model = sorted(port for port in arcs if port not in flat)
    if only_flat or only_model:
        fail(f"{corner} arcs", f"timed flat but without an arc in the model: {only_flat[:6] or 'none'}; "
                               f"an arc in the model but not timed flat: {only_model[:6] or 'none'}")
    differences = collections.defaultdict(list)
    for port, row in flat.items():
        if port not in arcs:
            continue
        for quantity in QUANTITIES[row["direction"]]:
            if (row[quantity] == "") != (quantity not in arcs[port]):
                fail(f"{corner} {port}", f"{quantity} only in the {'model' if row[quantity] == '' else 'flat timing'}")
            if row[quantity] == "" or quantity not in arcs[port]:
                continue
            key = (interface(port), row["direction"], row["clock"], quantity, row["note"])
            differences[key].append((float(row[quantity]), arcs[port][quantity], port))
    for (group, direction, clock, quantity, note), values in sorted(differences.items()):
        worst = max if quantity in ("setup", "hold", "latest") else min
        flat_worst = worst(value for value, _, _ in values)
        model_worst = worst(value for _, value, _ in values)
        deltas = [model - value for value, model, _ in values]
        rows.append((corner, group, direction, clock, quantity, len(values), flat_worst, model_worst,
                     min(deltas), max(deltas), note))

print(f"{'corner':8} {'ports':10} {'dir':7} {'clock':6} {'arc':9} {'bits':>4} {'flat':>9} {'model':>9} "
      f"{'model - flat':>18}")
for corner, group, direction, clock, quantity, count, flat_worst, model_worst, low, high, note in rows:
    print(f"{corner:8} {group:10} {direction:7} {clock:6} {quantity:9} {count:4d} {flat_worst:9.1f} {model_worst:9.1f} "
          f"{low:+8.1f} to {high:+7.1f} {note}")
with open(os.path.join(args.out, "differences.tsv"), "w") as out:
    out.write("corner\tports\tdirection\tclock\tarc\tbits\tflat_ps\tmodel_ps\tlow_ps\thigh_ps\tnote\n")
    for row in rows:
        out.write("\t".join(str(value) if not isinstance(value, float) else f"{value:.1f}" for value in row) + "\n")
finish()
