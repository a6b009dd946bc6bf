# Picture of the global-route overflow over the macros and the core outline.
# Run as: klayout -zz -r congestion_map.py -rd boxes=FILE -rd report=FILE -rd image=FILE
#
# The boxes file has one line per shape, "core|macro x0 y0 x1 y1" in microns.
# OpenROAD draws no congestion map outside its GUI, so the map is drawn here.

import re

import pya

DBU = 0.001
STYLES = {
    "core": (1, 0xc0c0c0, 0x000000, 1),
    "macro": (2, 0x4060a0, 0x203050, 0),
    "overflow": (3, 0xff3030, 0xff3030, 0),
    "heavy": (4, 0xffff40, 0xffff40, 0),
}


def box(x0, y0, x1, y1):
    return pya.Box(int(float(x0) / DBU), int(float(y0) / DBU),
                   int(float(x1) / DBU), int(float(y1) / DBU))


layout = pya.Layout()
layout.dbu = DBU
top = layout.create_cell("congestion")
layers = {name: layout.layer(number, 0) for name, (number, _, _, _) in STYLES.items()}

with open(boxes) as handle:  # noqa: F821 (set by -rd)
    for line in handle:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(box(*corners))

entry = re.compile(r"overflow:\s*(\d+)\s*\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
with open(report) as handle:  # noqa: F821
    for overflow, *corners in entry.findall(handle.read()):
        kind = "heavy" if int(overflow) > 2 else "overflow"
        top.shapes(layers[kind]).insert(box(*corners))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for name, (number, frame, fill, stipple) in STYLES.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = stipple
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 2000, 1400)  # noqa: F821
