# ============================================================================
# route_image.py : PNG of the routed design from its GDS
# ============================================================================

import os
import sys

import pya

gds_file = os.environ.get("IMAGE_GDS", "")
png_file = os.environ.get("IMAGE_PNG", "")
if not gds_file or not png_file:
    sys.exit("route_image.py: IMAGE_GDS and IMAGE_PNG must be set")
if not os.path.isfile(gds_file):
    sys.exit(f"route_image.py: {gds_file} is missing")

# Routing layers of the ASAP7 map, lowest first, and the macro outlines
layers = [
    ("M2",       20, 0x4a6fa5),
    ("M3",       30, 0x2ca02c),
    ("M4",       40, 0xd62728),
    ("M5",       50, 0x9467bd),
    ("M6",       60, 0xe07b00),
    ("M7",       70, 0x17becf),
    ("BOUNDARY", 100, 0x404040),
]

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.clear_layers()
for name, number, colour in layers:
    node = pya.LayerPropertiesNode()
    node.name = name
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if name == "BOUNDARY" else 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 2900)
print(f"wrote {png_file}")
