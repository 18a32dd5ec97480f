# ==============================================================================
# save_images.py    Picture of a placed design from its boxes
# ==============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes = sys.argv[1] if len(sys.argv) > 1 else "build/flow/8_place_boxes.txt"
picture = sys.argv[2] if len(sys.argv) > 2 else boxes.replace("_boxes.txt", ".png")
size = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

styles = {
    "die":       (1, "#ffffff", "#808080", 1),
    "pad":       (2, "#c8c8c8", "#606060", 0),
    "core":      (3, "#f4f4f4", "#404040", 1),
    "cell":      (4, "#7fa7d9", "#7fa7d9", 0),
    "flop":      (5, "#d97f7f", "#d97f7f", 0),
    "macro":     (6, "#e8c36a", "#8a6d1e", 0),
    "Metal5":    (7, "#6ab36a", "#6ab36a", 1),
    "TopMetal1": (8, "#9a6ab3", "#9a6ab3", 1),
    "TopMetal2": (9, "#b36a9a", "#b36a9a", 1),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("camden")
layers = {name: layout.layer(style[0], 0) for name, style in styles.items()}

with open(boxes) as source:
    for line in source:
        kind, *numbers = line.split()
        if kind not in layers:
            continue
        x0, y0, x1, y1 = (float(value) for value in numbers)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

# ------------------------------------------------------------------------------
# Rendering
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview().cell = top
view.max_hier()
for name, (number, fill, frame, hollow) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.width = 1
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    node.transparent = name in ("Metal5", "TopMetal1", "TopMetal2")
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.set_config("inst-visible", "false")
view.zoom_fit()
view.save_image(picture, size, size)
print("wrote", picture)
