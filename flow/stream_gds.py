"""Stream the final DEF to GDS with the kit's cell layouts and layer map."""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts")
parser.add_argument("--allow-empty", default="", help="cells that have no layout, such as the abstract SRAMs")
parser.add_argument("--output", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options

# KLayout resolves LEF paths from the DEF's real folder, links resolved. A path that misses there only
# warns, and then flipped rows land one row low and the vias lose their layers, so every LEF is named relative
# to that folder and must be found from it.
def_folder = os.path.dirname(os.path.realpath(args.def_file))
lef_files = [os.path.relpath(os.path.realpath(lef), def_folder) for lef in args.lef]
for lef in lef_files:
    if not os.path.isfile(os.path.join(def_folder, lef)):
        sys.exit(f"[ERROR GDS] {lef} is not found from {def_folder}")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"[ERROR GDS] no cell {args.top} in {args.def_file}")

# LEF abstracts give way to the kit's layouts; the DEF's own via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

# the design's tree alone, without the rest of the cell libraries
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(args.top).copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in final.each_cell():
    if cell.name == args.top:
        continue
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"[WARNING GDS] {cell.name} has no layout and stays an abstract")
        else:
            print(f"[ERROR GDS] {cell.name} has no layout in the kit's GDS")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"[ERROR GDS] {cell.name} is placed nowhere")
        errors += 1

vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA_"))
print(f"[INFO GDS] {sum(1 for _ in final.each_cell())} cells, {vias} via cells")
if vias == 0:
    print("[ERROR GDS] no via cells: the LEF files were not found from the DEF's folder")
    errors += 1
if errors:
    sys.exit(1)

final.write(args.output)
print(f"[INFO GDS] wrote {args.output}")
