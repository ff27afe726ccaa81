# ============================================================================
# layout_image.py : PNG of a placed design from its box list
# ============================================================================

import os
import re
import sys

import pya

box_file = os.environ.get("IMAGE_BOXES", "")
png_file = os.environ.get("IMAGE_PNG", "")
if not box_file or not png_file:
    sys.exit("layout_image.py: IMAGE_BOXES and IMAGE_PNG must be set")
if not os.path.isfile(box_file):
    sys.exit(f"layout_image.py: {box_file} is missing")

# Layers by kind of box
kinds = {
    "die":   (1, 0xffffff, 0x000000, 1),
    "core":  (2, 0xf4f4f4, 0x808080, 0),
    "halo":  (3, 0xffd8a8, 0xffd8a8, 0),
    "cell":  (4, 0x4a6fa5, 0x4a6fa5, 0),
    "tap":   (5, 0xc8c8c8, 0xc8c8c8, 0),
    "flop":  (6, 0xe07b00, 0xe07b00, 0),
    "macro": (7, 0xb0b0b0, 0x404040, 0),
    "pin":   (8, 0xd62728, 0xd62728, 0),
    "clock": (10, 0x2ca02c, 0x2ca02c, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layer_of = {kind: layout.layer(number, 0) for kind, (number, _, _, _) in kinds.items()}
labels = []

with open(box_file) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind not in kinds or len(fields) < 5:
            sys.exit(f"layout_image.py: cannot read '{line.strip()}'")
        x0, y0, x1, y1 = (float(value) for value in fields[-4:])
        box = pya.DBox(x0, y0, x1, y1)
        top.shapes(layer_of[kind]).insert(box)
        if kind == "macro":
            labels.append((fields[1], fields[2], box))

# Macros labelled by memory and index at their centres
memories = {
    "fakeram7_2048x39": "shadow",
    "fakeram7_64x256": "window",
    "fakeram_256x64": "tag",
    "fakeram7_256x32": "bus map",
}
text_layer = layout.layer(9, 0)
for name, master, box in labels:
    index = re.findall(r"\[(\d+)\]", name.replace("\\", ""))
    label = memories.get(master, master) + (" " + index[-1] if index else "")
    text = pya.DText(label, pya.DTrans(pya.DTrans.R90, box.center().x, box.center().y))
    top.shapes(text_layer).insert(text)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (number, fill, frame, dither) in kinds.items():
    node = pya.LayerPropertiesNode()
    node.name = kind
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "9/0@1"
node.frame_color = 0x000000
view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "3")
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("IMAGE_WIDTH", "1000"))
view.save_image(png_file, width, int(width * 2.9))
print(f"wrote {png_file}")
