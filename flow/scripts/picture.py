# ============================================================================
# picture.py  Layout picture of a placed DEF
# ============================================================================

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    + sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
)
# The SRAMs have no layout of their own, so their outlines come from the LEF.
options.lefdef_config.macro_resolution_mode = 1
design = db.Layout()
design.read(def_path, options)
top = design.top_cell()

# ----------------------------------------------------------------------------
# Flat picture layers
# ----------------------------------------------------------------------------
# Only instance boxes are drawn, on a flat copy, so the viewer paints no cell
# frames or names.
picture = db.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("picture")
layers = {
    "die": picture.layer(1, 0),
    "cells": picture.layer(2, 0),
    "srams": picture.layer(3, 0),
    "taps": picture.layer(4, 0),
}
cells = db.Region()
for inst in top.each_inst():
    name = inst.cell.name
    box = inst.bbox()
    if name.startswith("VIA"):
        continue
    if name.startswith("fakeram"):
        canvas.shapes(layers["srams"]).insert(box)
    elif name.startswith("TAPCELL"):
        canvas.shapes(layers["taps"]).insert(box)
    else:
        cells.insert(box)
canvas.shapes(layers["cells"]).insert(cells.merged())
canvas.shapes(layers["die"]).insert(top.bbox())

# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
styles = [
    ("die", 0xffffff, 0x000000, 1),
    ("cells", 0x6a8fc8, 0x6a8fc8, 0),
    ("taps", 0x303030, 0x303030, 0),
    ("srams", 0xe0b050, 0x7a5510, 0),
]
for name, fill, frame, pattern in styles:
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layers[name]
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image_with_options(png_path, 900, 1100, 3, 1, 0, db.DBox(), False)
