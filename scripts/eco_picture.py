# ECO area picture

# Usage, from the project root, with two merged GDS files before fill:
#   QT_QPA_PLATFORM=offscreen klayout -z -rd old_gds=OLD.gds -rd new_gds=NEW.gds \
#     -rd png=runs/eco.png -r scripts/eco_picture.py
# Draws Metal1 to Metal4 and Via1 to Via3 of the new layout in grey around
# the status clear spares (groups 36 and 37), and the shapes that the old
# layout lacks in red.

import os
import tempfile

import pya

box = pya.DBox(1240, 380, 1420, 680)
metal_layers = [(8, 0), (10, 0), (30, 0), (50, 0), (19, 0), (29, 0), (49, 0)]


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


# Clip each layer to the area and keep the new shapes apart
old = load(old_gds)  # noqa: F821 (set by -rd)
new = load(new_gds)  # noqa: F821 (set by -rd)
picture = pya.Layout()
picture.dbu = new.dbu
top = picture.create_cell("eco")
context = picture.layer(1, 0)
added = picture.layer(2, 0)
for number, datatype in metal_layers:
    clip = pya.Region(box.to_itype(new.dbu))
    new_shapes = pya.Region(new.top_cell().begin_shapes_rec_touching(new.layer(number, datatype), box)) & clip
    old_shapes = pya.Region(old.top_cell().begin_shapes_rec_touching(old.layer(number, datatype), box)) & clip
    top.shapes(context).insert(new_shapes)
    top.shapes(added).insert(new_shapes - old_shapes)

# Render the two layers
scratch = os.path.join(tempfile.mkdtemp(), "eco.gds")
picture.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, False)
view.max_hier()
view.clear_layers()
for layer, color, dither in [(1, 0xB0B0B0, 1), (2, 0xD01010, 0)]:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(box)
view.save_image(png, 480, 800)  # noqa: F821 (set by -rd)
print(f"Wrote {png}")  # noqa: F821
