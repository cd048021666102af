#!/usr/bin/env python3
# ============================================================================
# routed_image.py : PNG of a routed level from its GDS
# ============================================================================

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--layers", default=os.path.join(
    os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "KLayout", "asap7.lyp"))
parser.add_argument("gds")
parser.add_argument("png")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()

# Drawn routing metal M2 to M5 only, so that the picture stays small
shown = {"20/0", "30/0", "40/0", "50/0"}

view = lay.LayoutView()
view.load_layer_props(arguments.layers)
view.show_layout(layout, False)
view.max_hier()
for layer in view.each_layer():
    layer.visible = f"{layer.source_layer}/{layer.source_datatype}" in shown
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()

box = top.dbbox()
height = max(1, round(arguments.width * box.height() / box.width()))
view.save_image_with_options(arguments.png, arguments.width, height, 0, 1, 0, db.DBox(), False)
