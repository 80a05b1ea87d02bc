################################################################################
# layout_image.py : PNG picture from layout_shapes.tcl output
################################################################################
# klayout -zz -r flow/layout_image.py -rd shapes=X.txt -rd out=X.png [-rd size=PIXELS]

import os
import sys

import pya

shapes_file = globals().get("shapes")
out_file = globals().get("out")
size = int(globals().get("size", "1200"))
if not shapes_file or not out_file or not os.path.exists(shapes_file):
    sys.exit("layout_image: give an existing -rd shapes= file and -rd out=")

# kind, frame, fill, dither (0 solid, 1 hollow), drawing order
styles = {
    "strap":    (0xD9D9D9, 0xEDEDED, 0),
    "core":     (0x7F7F7F, 0xFFFFFF, 1),
    "die":      (0x000000, 0xFFFFFF, 1),
    "cell":     (0x2E75B6, 0x9DC3E6, 0),
    "macro":    (0x7F6000, 0xFFE699, 0),
    "spare":    (0xC000C0, 0xFF00FF, 0),
    "blockage": (0xC00000, 0xF4B183, 2),
    "pin":      (0xC00000, 0xC00000, 0),
    "supply":   (0x548235, 0x548235, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("montuno_gce")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}

with open(shapes_file) as shapes:
    for line in shapes:
        kind, x0, y0, x1, y1 = line.split()
        if kind in layers:
            top.shapes(layers[kind]).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, (kind, (frame, fill, dither)) in enumerate(styles.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (index + 1)
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(out_file, size, size)
print("layout_image: wrote %s" % out_file)
