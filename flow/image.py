"""Placed layout picture: instance outlines by kind, drawn by KLayout without a display."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]

# kind: (layer, fill colour, frame colour)
KINDS = {
    "tap": (1, 0xe8e8e8, 0xe8e8e8),
    "logic": (2, 0x9ab8d8, 0x9ab8d8),
    "buffer": (3, 0x4caf50, 0x4caf50),
    "flop": (4, 0xf0a030, 0xf0a030),
    "gate": (5, 0xc000c0, 0xc000c0),
    "slice": (6, 0xd02020, 0xd02020),
    "macro": (7, 0x505050, 0x202020),
    "die": (8, 0xffffff, 0x000000),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in KINDS.items()}
with open(boxes_path) as boxes:
    for line in boxes:
        if line.startswith("#"):
            continue
        kind, x1, y1, x2, y2 = line.strip().split(",")
        top.shapes(layers[kind]).insert(db.DBox(float(x1), float(y1), float(x2), float(y2)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), 0)
view.clear_layers()
for kind, (number, fill, frame) in KINDS.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 1 if kind == "die" else 0
    props.transparent = False
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 1000)
print(f"image: {png_path}")
