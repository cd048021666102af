#!/usr/bin/env python3
# ============================================================================
# routed_image.py : PNG of a routed level's wiring from its DEF
# ============================================================================

import argparse
import os
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

# Drawn bottom to top: hardened blocks, then the level's own wires by layer
# pair, the upper pair strongest
STYLES = (
    ("blocks", (), 0xdde3ea, 0x7a8797),
    ("lower", ("M2", "M3"), 0x9ec5e8, 0x9ec5e8),
    ("middle", ("M4", "M5"), 0x3d85c6, 0x3d85c6),
    ("upper", ("M6", "M7"), 0xe06c1f, 0xe06c1f),
)


def main():
    parser = argparse.ArgumentParser(description="Draw the routing of a DEF into a PNG.")
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hardened block")
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.produce_special_routing = False
    config.lef_files = [str(PLATFORM / "lef/asap7_tech_1x_201209.lef")] + \
        [str(PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")] + \
        [str(PLATFORM / "lef/fakeram_256x64.lef"), str(PLATFORM / "lef/fakeram_256x128.lef")] + \
        [str(Path(path).resolve()) for path in arguments.lef]
    source = db.Layout()
    source.read(arguments.def_file, options)
    source_top = source.top_cell()
    blocks = {}
    for path in arguments.lef:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 4 and words[0] == "SIZE":
                blocks[Path(path).stem] = db.DBox(0, 0, float(words[1]), float(words[3]))
                break

    layout = db.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell(source_top.name)
    targets = {name: layout.layer(index + 1, 0) for index, (name, _, _, _) in enumerate(STYLES)}

    # The level's own wires lie in its top cell, the cells' shapes below it
    for name, metals, _, _ in STYLES[1:]:
        for info in source.layer_infos():
            if info.name in metals and info.datatype == 0:
                top.shapes(targets[name]).insert(source_top.shapes(source.layer(info)))
    for instance in source_top.each_inst():
        if instance.cell.name in blocks:
            outline = blocks[instance.cell.name].transformed(instance.dcplx_trans)
            top.shapes(targets["blocks"]).insert(outline.to_itype(layout.dbu))

    die = source_top.bbox()
    outline = layout.layer(9, 0)
    edge = int(0.6 / layout.dbu)
    for side in (db.Box(die.left, die.bottom, die.right, die.bottom + edge),
                 db.Box(die.left, die.top - edge, die.right, die.top),
                 db.Box(die.left, die.bottom, die.left + edge, die.top),
                 db.Box(die.right - edge, die.bottom, die.right, die.top)):
        top.shapes(outline).insert(side)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for index, (name, _, fill, frame) in enumerate(STYLES):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = "9/0"
    properties.fill_color = 0x000000
    properties.frame_color = 0x000000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

    box = die.to_dtype(layout.dbu).enlarged(2.0, 2.0)
    view.zoom_box(box)
    height = int(arguments.width * box.height() / box.width())
    view.save_image(arguments.image, arguments.width, height)


if __name__ == "__main__":
    main()
