# ----------------------------------------------------------------------------
# layout_picture.py    PNG of placed instance boxes with KLayout
# ----------------------------------------------------------------------------

# Run with the Python that has the klayout module ($PYTHON_EXE):
# layout_picture.py BOXES PNG [WIDTH]

import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# Colours by kind, drawn in this order
colours = {
    "die":       (0xffffff, 0x000000),
    "macro":     (0xb0b0b0, 0x404040),
    "logic":     (0x4a78c8, 0x4a78c8),
    "buffer":    (0x80c080, 0x80c080),
    "flop":      (0xd04040, 0xd04040),
    "clockgate": (0xf0a000, 0xf0a000),
    "pin":       (0x000000, 0x000000),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, start=1)}

count = 0
with open(boxes_path) as boxes:
    for text in boxes:
        fields = text.split()
        if len(fields) != 5 or fields[0] not in layers:
            sys.exit(f"layout_picture: unreadable line: {text.strip()}")
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        top.shapes(layers[fields[0]]).insert(db.DBox(x0, y0, x1, y1))
        count += 1
if count < 2:
    sys.exit(f"layout_picture: {boxes_path} holds no instances")

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for number, (kind, (fill, frame)) in enumerate(colours.items(), start=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.max_hier()

die = layout.top_cell().dbbox()
height = max(1, int(width * die.height() / die.width()))
view.save_image(png_path, width, height)
size = os.path.getsize(png_path)
if size == 0 or size > 300 * 1024:
    sys.exit(f"layout_picture: {png_path} is {size} bytes, outside 1 to 300 KB")
print(f"layout_picture: {png_path}, {count} boxes, {size} bytes")
