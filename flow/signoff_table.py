"""Before-and-after table of sign-off figures, as reStructuredText, from the report.json of each run.

Each column is LABEL=REPORT[,REPORT...]: the figures of later reports of a column fill in those that the first
lacks (a run of only some checks). Extra figures of the project's own checks come from --extra LABEL=FILE, a
file of 'figure value' lines.
"""

import argparse
import json
import sys

ROWS = [
    ("period_ns", "clock period (ps)", 1000, "{:.0f}"),
    ("setup_slack_func_SS_ns", "setup, func, SS (ps)", 1000, "{:+.1f}"),
    ("setup_slack_func_TT_ns", "setup, func, TT (ps)", 1000, "{:+.1f}"),
    ("setup_slack_func_FF_ns", "setup, func, FF (ps)", 1000, "{:+.1f}"),
    ("setup_slack_shift_SS_ns", "setup, shift, SS (ps)", 1000, "{:+.1f}"),
    ("hold_slack_func_SS_ns", "hold, func, SS (ps)", 1000, "{:+.1f}"),
    ("hold_slack_func_TT_ns", "hold, func, TT (ps)", 1000, "{:+.1f}"),
    ("hold_slack_func_FF_ns", "hold, func, FF (ps)", 1000, "{:+.1f}"),
    ("hold_slack_shift_SS_ns", "hold, shift, SS (ps)", 1000, "{:+.1f}"),
    ("hold_slack_shift_TT_ns", "hold, shift, TT (ps)", 1000, "{:+.1f}"),
    ("hold_slack_shift_FF_ns", "hold, shift, FF (ps)", 1000, "{:+.1f}"),
    ("clock_skew_ns", "clock spread (ps)", 1000, "{:.1f}"),
    ("port_skew_ns", "port-register skew (ps)", 1000, "{:.1f}"),
    ("clock_latency_ns", "clock insertion delay (ps)", 1000, "{:.1f}"),
    ("clock_slew_ps", "clock-pin slew at TT (ps)", 1, "{:.1f}"),
    ("power_mw", "power at the workload (mW)", 1, "{:.2f}"),
    ("clock_power_mw", "clock power (mW)", 1, "{:.2f}"),
    ("sequential_power_mw", "sequential power (mW)", 1, "{:.2f}"),
    ("combinational_power_mw", "combinational power (mW)", 1, "{:.2f}"),
    ("macro_power_mw", "SRAM power (mW)", 1, "{:.2f}"),
    ("leakage_power_mw", "leakage power (mW)", 1, "{:.3f}"),
    ("synth_cells", "cells, synthesized", 1, "{:,.0f}"),
    ("placed_cells", "cells, placed", 1, "{:,.0f}"),
    ("cell_area_um2", "cell area (um2)", 1, "{:,.1f}"),
    ("wire_length_um", "wire length (um)", 1, "{:,.0f}"),
    ("ir_drop_pct", "static IR drop (%)", 1, "{:.2f}"),
    ("bench_block_interval_cycles", "block interval (cycles)", 1, "{:.0f}"),
    ("bench_max_result_latency_cycles", "result latency (cycles)", 1, "{:.0f}"),
    ("cells_added", "cells added to the start database", 1, "{:.0f}"),
    ("cells_removed", "cells removed", 1, "{:.0f}"),
    ("cells_resized", "cells resized", 1, "{:.0f}"),
    ("cells_moved", "cells moved", 1, "{:.0f}"),
    ("nets_rerouted", "nets rerouted", 1, "{:.0f}"),
]

parser = argparse.ArgumentParser()
parser.add_argument("columns", nargs="+", help="LABEL=REPORT[,REPORT...]")
parser.add_argument("--extra", action="append", default=[], help="LABEL=FILE of 'figure value' lines")
parser.add_argument("--title", default="Sign-off figures")
args = parser.parse_args()

columns = []
for column in args.columns:
    label, _, paths = column.partition("=")
    if not paths:
        sys.exit(f"FAIL column {column!r} is not LABEL=REPORT")
    figures = {}
    for path in paths.split(","):
        try:
            found = json.load(open(path))["figures"]
        except (OSError, KeyError, ValueError) as error:
            sys.exit(f"FAIL {path}: {error}")
        for key, value in found.items():
            figures.setdefault(key, value)
    columns.append((label, figures))

extras = {}
for entry in args.extra:
    label, _, path = entry.partition("=")
    rows = extras.setdefault(label, {})
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.rsplit(None, 1)
        if len(parts) != 2:
            sys.exit(f"FAIL {path} line {number}: unparsed")
        rows[parts[0]] = parts[1]
extra_names = []
for rows in extras.values():
    for name in rows:
        if name not in extra_names:
            extra_names.append(name)

lines = [f".. list-table:: {args.title}", "   :header-rows: 1", "", "   * - figure"]
lines += [f"     - {label}" for label, _ in columns]
for key, name, scale, form in ROWS:
    if not any(key in figures for _, figures in columns):
        continue
    lines.append(f"   * - {name}")
    for _, figures in columns:
        value = figures.get(key)
        lines.append("     - " + (form.format(value * scale) if isinstance(value, (int, float)) else "not run"))
for name in extra_names:
    lines.append(f"   * - {name}")
    for label, _ in columns:
        lines.append("     - " + extras.get(label, {}).get(name, "not run"))
print("\n".join(lines))
