# ============================================================================
# image.py : picture of the placed top from its DEF
# ============================================================================

import os
import sys
from pathlib import Path

import pya

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import check_floorplan  # noqa: E402

views = Path(os.environ["PARTITION_VIEWS"])
masters = check_floorplan.read_lef(check_floorplan.platform_lefs() +
                                   [views / level / f"{level}.lef" for level in check_floorplan.PARTITIONS])
design = check_floorplan.read_def(os.environ["DESIGN_DEF"])

# ----------------------------------------------------------------------------
# Boxes by kind
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pme_top")
die_layer = layout.layer(1, 0)
partition_layer = layout.layer(2, 0)
cell_layer = layout.layer(3, 0)
pin_layer = layout.layer(4, 0)

top.shapes(die_layer).insert(pya.DBox(*design["die"]))
for component in design["components"].values():
    if component["x"] is None:
        continue
    box = pya.DBox(*check_floorplan.box_of(component, masters))
    kind = partition_layer if masters[component["master"]]["class"] == "BLOCK" else cell_layer
    top.shapes(kind).insert(box)
for pin in design["pins"].values():
    if pin["x"] is not None:
        top.shapes(pin_layer).insert(pya.DBox(pin["x"] - 0.4, pin["y"] - 0.4, pin["x"] + 0.4, pin["y"] + 0.4))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
view = pya.LayoutView()
view.show_layout(layout, False)
for layer, fill, frame, pattern in ((die_layer, 0xffffff, 0x303030, 0),
                                    (partition_layer, 0xc8d3e0, 0x5a6f8a, 0),
                                    (cell_layer, 0xb03020, 0xb03020, 0),
                                    (pin_layer, 0x207020, 0x207020, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 1200, 620)
