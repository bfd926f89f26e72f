# =============================================================================
# image_layout.py : routed layout picture of crw from its GDS
# =============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1200

# Signal routing layers M2 to M5 (GDS layer, colour), lowest first. The
# supply straps of M6 to M9 would cover the picture, and the register
# files show as the dark areas that these layers leave free.
SHOWN = {
    (20, 0): 0x3050d0,
    (30, 0): 0x20a050,
    (40, 0): 0xd0b000,
    (50, 0): 0xe05020,
}

gds = os.environ["CRW_GDS"]
image = os.environ["CRW_IMAGE"]

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
box = top.dbbox()
height = int(WIDTH * box.height() / box.width())

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.clear_layers()
for (number, datatype), colour in SHOWN.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/{datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(box)
view.save_image(image, WIDTH, height)

if not os.path.isfile(image) or os.path.getsize(image) == 0:
    sys.exit("image_layout: no image written")
print(f"image_layout: {image}, {WIDTH} x {height} pixels")
