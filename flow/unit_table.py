"""Cells and cell area by unit, from the hierarchical stat of flow/unit_cells.tcl."""
import re
import sys
from collections import defaultdict

UNITS = {
    "u_fetch": "reference window fetch",
    "u_hfilter": "horizontal filter array",
    "g_inter": "intermediate wrappers",
    "u_vfilter": "vertical filter array",
    "u_cost": "distortion and cost",
    "u_ctrl": "search control",
    "u_apb_regs": "APB registers",
    "u_core_reset_sync": "reset synchronizers",
    "u_apb_reset_sync": "reset synchronizers",
}

cells = defaultdict(int)
area = defaultdict(float)
macros = defaultdict(int)
unit = None
text = open(sys.argv[1]).read()
for line in text.splitlines():
    if line.startswith("=== design hierarchy"):
        break
    header = re.match(r"=== (\S+) ===", line)
    if header:
        name = header.group(1)
        path = name.split("$", 1)[1].split(".")[1:] if "$" in name else []
        first = re.sub(r"\[\d+\]$", "", path[0]) if path else ""
        unit = UNITS.get(first, "top level" if not path else first)
        continue
    row = re.match(r"\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_\w+|fake\w+)$", line)
    if row and unit is not None:
        count, cell_area, cell = int(row.group(1)), row.group(2), row.group(3)
        if cell.startswith("fake"):
            macros[unit] += count
        else:
            cells[unit] += count
            area[unit] += float(cell_area)

total_cells = sum(cells.values())
total_area = sum(area.values())
print(f"{'unit':28s} {'cells':>8s} {'share':>6s} {'area um2':>9s} {'macros':>6s}")
for name in sorted(cells, key=lambda u: -cells[u]):
    print(f"{name:28s} {cells[name]:8d} {100.0 * cells[name] / total_cells:5.1f}% {area[name]:9.1f} {macros[name]:6d}")
print(f"{'total':28s} {total_cells:8d} {100.0:5.1f}% {total_area:9.1f} {sum(macros.values()):6d}")
