"""The Liberty models' output arcs against nominal flat timing, with the block's own share of each output net."""

import argparse
import collections
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "checks"))
from corner_libs import corner_libs  # noqa: E402

BUILD = os.environ.get("BUILD", "build")

parser = argparse.ArgumentParser()
parser.add_argument("--views", default=os.path.join(BUILD, "views"), help="folder of the hand-off views")
parser.add_argument("--out", default=os.path.join(BUILD, "model_figures"), help="folder for the logs, port tables and summary")
parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
parser.add_argument("--grade", choices=["1g125", "1g25"], default="1g125",
                    help="speed grade of the views: 1g125 for the plain names, 1g25 for the 1g25_ ones")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--inputs", action="store_true",
                    help="also run checks/liberty_ports.py --nominal and summarize its input and clock arcs")
args = parser.parse_args()
prefix = "" if args.grade == "1g125" else "1g25_"
views = os.path.abspath(args.views)
out_dir = os.path.abspath(args.out)
os.chdir(ROOT)

failures = []


def fail(item, message):
    failures.append(item)
    print(f"FAIL {item}: {message}")


def finish():
    print(f"{'FAIL' if failures else 'PASS'} model figures: {len(failures)} failed")
    sys.exit(1 if failures else 0)


# inputs
netlist = os.path.join(views, "kalyke_ifs.v")
spef = os.path.join(views, "kalyke_ifs.spef")
sdc = os.path.join(views, f"kalyke_ifs_{prefix}func.sdc")
models = {corner: os.path.join(views, f"kalyke_ifs_{prefix}{corner}.lib") for corner in args.corners}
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
os.makedirs(out_dir, exist_ok=True)
for name in ["model_figures.rst"] + [f"{corner}_outputs.tsv" for corner in args.corners]:
    if os.path.exists(os.path.join(out_dir, name)):
        os.remove(os.path.join(out_dir, name))

# The model is written without uncertainty, derates and input drivers, so the flat session drops them too.
with open(sdc) as handle:
    kept = [line for line in handle if not line.startswith(("set_clock_uncertainty", "set_timing_derate", "set_driving_cell"))]
nominal_sdc = os.path.join(out_dir, "kalyke_ifs_func_nominal.sdc")
with open(nominal_sdc, "w") as handle:
    handle.writelines(kept)


# Liberty model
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


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def read_table(template, body, templates):
    """(load index, values) of a delay table; only tables indexed by the output net's capacitance are read."""
    values = numbers(re.search(r"values\s*\(\s*\"([^\"]*)\"", body).group(1))
    if template == "scalar":
        return [0.0], values
    variable, index = templates[template]
    if "index_2" in body or variable != "total_output_net_capacitance":
        raise ValueError(f"table {template} is not indexed by the output load alone")
    index = numbers((re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body) or index).group(1))
    if len(index) != len(values):
        raise ValueError(f"table {template} has {len(index)} loads and {len(values)} values")
    return index, values


def at_load(table, load):
    """A table's value at a load, linear between its points and beyond its ends, as STA reads it."""
    index, values = table
    if len(values) == 1:
        return values[0]
    low = max(0, min(len(index) - 2, sum(1 for point in index if point <= load) - 1))
    share = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


def model_outputs(path):
    """Output pins of a model: {pin: (related pin, [cell_rise and cell_fall tables])}, None for a pin without arcs."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        templates[name] = (attribute(body, "variable_1"), re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body))
    outputs = {}
    for pin, body in groups(text, "pin"):
        if attribute(body, "direction") != "output":
            continue
        outputs[pin] = None
        for _, timing in groups(body, "timing"):
            kind = attribute(timing, "timing_type") or "combinational"
            if kind not in ("rising_edge", "falling_edge") or outputs[pin] is not None:
                raise ValueError(f"{pin} has an arc of a kind this script does not read ({kind}, or a second arc)")
            tables = [read_table(template, table, templates) for keyword in ("cell_rise", "cell_fall")
                      for template, table in groups(timing, keyword)]
            if len(tables) != 2:
                raise ValueError(f"{pin} has {len(tables)} delay tables, not cell_rise and cell_fall")
            outputs[pin] = (attribute(timing, "related_pin"), tables)
    return outputs


# flat timing, one session a corner
def flat_outputs(corner):
    table = os.path.join(out_dir, f"{corner}_flat.tsv")
    log = os.path.join(out_dir, f"{corner}.log")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, VIEW_NETLIST=netlist, VIEW_SPEF=spef, VIEW_SDC=nominal_sdc, PORT_TABLE=table,
                       VIEW_LIBS=" ".join(libraries[corner]))
    with open(log, "w") as handle:
        try:
            code = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "flow/model_figures.tcl"], env=environment,
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    with open(log) as handle:
        errors = [line.strip() for line in handle if line.startswith(("Error", "FAIL"))]
    if code != 0 or errors or not os.path.isfile(table):
        return corner, None, f"exit {code}, {errors[:2] or 'no port table'}, see {log}"
    with open(table) as handle:
        return corner, list(csv.DictReader(handle, delimiter="\t")), log


with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    sessions = list(pool.map(flat_outputs, args.corners))

if args.inputs:
    ports_out = os.path.join(out_dir, "liberty_ports")
    with open(os.path.join(out_dir, "liberty_ports.log"), "w") as handle:
        code = subprocess.run([sys.executable, "checks/liberty_ports.py", "--views", views, "--out", ports_out,
                               "--nominal", "--grade", args.grade, "--jobs", str(args.jobs), "--corners", *args.corners],
                              stdout=handle, stderr=subprocess.STDOUT).returncode
    if code != 0:
        fail("liberty ports", f"checks/liberty_ports.py --nominal exited {code}, see {out_dir}/liberty_ports.log")


# per-port figures
def label(ports, drivers, other_pins):
    """A shared net's ports by bus, such as 'res_data 29, 30, 31, 47', with its driver."""
    buses = collections.defaultdict(list)
    for port in ports:
        match = re.fullmatch(r"(.*)\[(\d+)\]", port)
        buses[match.group(1) if match else port].append(int(match.group(2)) if match else None)
    names = []
    for bus, bits in sorted(buses.items()):
        bits = sorted(bit for bit in bits if bit is not None)
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        text = ", ".join(f"{low} to {high}" if high > low + 1 else ", ".join(map(str, range(low, high + 1)))
                         for low, high in runs)
        names.append(f"``{bus}`` {text}".strip())
    pins = f", {other_pins} cell pins" if int(other_pins) else ""
    return f"{'; '.join(names)} (one ``{drivers}`` net{pins})"


def interface(port):
    name = re.sub(r"\[\d+\]$", "", port)
    prefix = name.split("_")[0]
    return name if name == "scan_out" else prefix + "_" if prefix in ("ref", "src", "res", "apb") else name


def signed(value):
    text = f"{value:+.1f}"
    return "0.0" if text in ("+0.0", "-0.0") else text


COLUMNS = ["port", "group", "clock_port", "driver", "other_ports", "other_pins", "load_ff", "wire_ff", "share_ff",
           "net_ff", "flat_latest_ps", "flat_earliest_ps", "flat_spread_ps"]
for side in ("late", "early"):
    for load in ("load", "load_share", "net"):
        COLUMNS += [f"model_{side}_at_{load}_ps", f"model_less_flat_{side}_at_{load}_ps"]

summaries = {}
port_tables = {}
for corner, rows, log in sessions:
    if rows is None:
        fail(corner, f"the flat session did not finish: {log}")
        continue
    try:
        model = model_outputs(models[corner])
    except (ValueError, AttributeError, KeyError) as error:
        fail(f"{corner} model", f"{models[corner]}: {error}")
        continue
    if not rows or not model:
        fail(corner, f"{len(rows)} outputs timed flat and {len(model)} output pins in the model")
        continue
    flat_only = sorted({row["port"] for row in rows} - set(model))
    model_only = sorted(set(model) - {row["port"] for row in rows})
    if flat_only or model_only:
        fail(f"{corner} ports", f"only flat: {flat_only[:6] or 'none'}; only in the model: {model_only[:6] or 'none'}")

    # shared nets, named by their ports
    net_ports = collections.defaultdict(list)
    for row in rows:
        net_ports[row["net"]].append(row["port"])
    table = []
    for row in rows:
        port = row["port"]
        try:
            load, wire, share, net = (float(row[key]) for key in ("load_ff", "wire_ff", "share_ff", "net_ff"))
            other_ports = int(row["other_ports"])
            constant = row["latest_ps"] == row["earliest_ps"] == "" and int(row["driver_inputs"]) == 0
            if not constant:
                latest, earliest = float(row["latest_ps"]), float(row["earliest_ps"])
        except (TypeError, ValueError) as error:
            fail(f"{corner} {port}", f"no clock-to-output on one side, or an unreadable line ({error}): {row}")
            continue
        if wire <= 0:
            fail(f"{corner} {port}", f"net {row['net']} has no wire capacitance, so the SPEF did not annotate it")
            continue
        if not constant and not re.fullmatch(r"[^,:]+", row["clock_port"]):
            fail(f"{corner} {port}", f"launched from {row['clock_port']}, not from one clock port")
            continue
        if (model.get(port) is None) != constant:
            fail(f"{corner} {port}", f"{'an arc in the model' if constant else 'no arc in the model'} "
                                     f"but {'constant' if constant else 'a clock-to-output'} in flat timing")
            continue
        group = interface(port)
        if other_ports or (constant and int(row["other_pins"])):
            group = label(net_ports[row["net"]], row["driver"], row["other_pins"])
        elif constant:
            group = f"constant outputs, a ``{row['driver']}`` each"
        figures = dict(port=port, group=group, clock_port=row["clock_port"], driver=row["driver"],
                       other_ports=other_ports, other_pins=row["other_pins"], load_ff=f"{load:.3f}",
                       wire_ff=f"{wire:.3f}", share_ff=f"{share:.3f}", net_ff=f"{net:.3f}")
        entry = dict(group=group, share=share, constant=constant, shared=bool(other_ports or constant))
        if constant:
            figures.update({column: "none" for column in COLUMNS if column not in figures})
        else:
            related, tables = model[port]
            if related != row["clock_port"]:
                fail(f"{corner} {port}", f"model arc from {related}, flat paths from {row['clock_port']}")
                continue
            figures.update(flat_latest_ps=f"{latest:.2f}", flat_earliest_ps=f"{earliest:.2f}",
                           flat_spread_ps=f"{latest - earliest:.2f}")
            entry["spread"] = latest - earliest
            for name, value in (("load", load), ("load_share", load + share), ("net", net)):
                late = max(at_load(table, value) for table in tables)
                early = min(at_load(table, value) for table in tables)
                figures.update({f"model_late_at_{name}_ps": f"{late:.2f}", f"model_early_at_{name}_ps": f"{early:.2f}",
                                f"model_less_flat_late_at_{name}_ps": signed(late - latest),
                                f"model_less_flat_early_at_{name}_ps": signed(early - earliest)})
                entry[f"late {name}"] = late - latest
                entry[f"early {name}"] = early - earliest
        table.append(figures)
        summaries.setdefault(corner, []).append(entry)
    if not table:
        fail(corner, "no output measured")
        continue
    port_tables[corner] = table
if not summaries:
    fail("summary", "no corner was measured")
    finish()


# summary
def spread(values):
    low, high = min(values), max(values)
    return signed(low) if f"{low:.1f}" == f"{high:.1f}" else f"{signed(low)} to {signed(high)}"


loads = {float(row["load_ff"]) for table in port_tables.values() for row in table}
port_load = f"{loads.pop():g} fF" if len(loads) == 1 else "the port's load"
HEADERS = ["outputs", "bits", "block share, max (fF)", f"late, model at {port_load}", f"late, model at {port_load} + share",
           "late, model at the whole net", f"early, model at {port_load}", f"early, model at {port_load} + share",
           "flat latest less earliest, max"]
summary = {}
for corner, entries in summaries.items():
    by_group = collections.defaultdict(list)
    for entry in entries:
        by_group[entry["group"]].append(entry)
    for group in sorted(by_group, key=lambda group: (by_group[group][0]["shared"], group)):
        members = by_group[group]
        cells = [group if members[0]["shared"] else f"``{group}``", str(len(members)), f"{max(entry['share'] for entry in members):.1f}"]
        if members[0]["constant"]:
            cells += ["no arc, constant"] * 5 + ["none"]
        else:
            cells += [spread([entry[key] for entry in members]) for key in
                      ("late load", "late load_share", "late net", "early load", "early load_share")]
            cells.append(f"{max(entry['spread'] for entry in members):.1f}")
        summary.setdefault(corner, []).append(cells)

input_rows = []
if args.inputs and "liberty ports" not in failures:
    differences = os.path.join(out_dir, "liberty_ports", "differences.tsv")
    ranges = collections.defaultdict(dict)
    with open(differences) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["direction"] == "output":
                continue
            bounded = " (max_delay)" if row["note"] else ""
            name = f"``{row['ports']}``{bounded}" if bounded else ("clock insertion" if row["direction"] == "clock"
                                                              else "inputs")
            key = (name, row["clock"], row["arc"])
            low, high = float(row["low_ps"]), float(row["high_ps"])
            old = ranges[key].get(row["corner"], (low, high))
            ranges[key][row["corner"]] = (min(old[0], low), max(old[1], high))
    for (name, clock, arc), corners in sorted(ranges.items()):
        input_rows.append([f"{name}, {clock}, {arc}"] + [spread(corners[corner]) if corner in corners else "none"
                                                         for corner in args.corners])
    if not input_rows:
        fail("liberty ports", f"no input or clock arc in {differences}")



def list_table(title, headers, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


text = ["Liberty models against flat timing at the outputs", "=" * 50, "",
        f"Views in ``{views}``. Flat timing is nominal, without uncertainty, derates and input drivers, with the",
        f"SDC's load on every output ({port_load}). The block's share is the port's net inside the block,",
        "its wire and any cell pins, without the SDC's loads. Model less flat is read from the model's table at the",
        "port's load alone, with the block's share added, and at the whole net as the flat session loads it, which",
        "also holds the loads of any other ports on the net. A negative figure means the model is earlier. Late",
        "compares the model's later edge with the latest flat clock-to-output, and early its earlier edge with the",
        "earliest, since the model has one table for both. Figures are in ps.", ""]
for corner in args.corners:
    if corner not in summary:
        continue
    text += [corner.capitalize(), "-" * len(corner), ""]
    text += list_table(f"Outputs, {corner} corner, model less flat (ps)", HEADERS, summary[corner])
if input_rows:
    text += ["Inputs and clock insertion", "-" * 26, "",
             "From ``checks/liberty_ports.py --nominal``, model less flat over the bits of each group.", ""]
    text += list_table("Inputs and clocks, model less flat (ps)", ["arc"] + args.corners, input_rows)
for corner in args.corners:
    for cells in summary.get(corner, []):
        print(f"{corner:8} " + " | ".join(cells))
for cells in input_rows:
    print("inputs   " + " | ".join(cells))

# A failed run leaves no tables, so that nothing unmeasured is read as a result.
if not failures:
    for corner, table in port_tables.items():
        with open(os.path.join(out_dir, f"{corner}_outputs.tsv"), "w") as handle:
            writer = csv.DictWriter(handle, COLUMNS, delimiter="\t", lineterminator="\n")
            writer.writeheader()
            writer.writerows(table)
    with open(os.path.join(out_dir, "model_figures.rst"), "w") as handle:
        handle.write("\n".join(text))
finish()
