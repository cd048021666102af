#!/usr/bin/env python3
# ============================================================================
# overview_image.py : PNG of the top with its partitions' contents
# ============================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

import buffer_counts as buffers
import check_floorplan as floorplan

ROOT = Path(__file__).resolve().parent.parent

# Drawn bottom to top
STYLES = (
    ("die",        0xffffff, 0x000000),
    ("slice",      0xcfe0f1, 0x3d5a80),
    ("front",      0xf2dfb4, 0x8a6a2f),
    ("part_cells", 0xe8a0aa, 0xe8a0aa),
    ("macros",     0x4a4f57, 0xc8ccd2),
    ("top_cells",  0xc0392b, 0xc0392b),
)

# DEF orientation to the viewer's fixed transformations
ROTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
             "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}


def cell_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(component["x"], component["y"], component["x"] + width, component["y"] + height)


def region_of(boxes, dbu):
    region = db.Region()
    for box in boxes:
        region.insert(box.to_itype(dbu))
    return region.merged()


def contents(design, masters):
    """Macro and standard cell boxes of a level, taps and fill left out."""
    macros, cells, blocks = [], [], []
    for name, component in design["components"].items():
        kind = buffers.kind_of(component["master"])
        if kind in ("tap", "fill") or component["x"] is None:
            continue
        if kind == "block":
            blocks.append((name, component))
        elif kind == "macro":
            macros.append(cell_box(component, masters))
        elif kind == "cell":
            cells.append(cell_box(component, masters))
        else:
            raise ValueError(f"unknown master {component['master']} of {name}")
    return macros, cells, blocks


def main():
    parser = argparse.ArgumentParser(description="Draw the top with its partitions, macros and cells into a PNG.")
    parser.add_argument("image")
    parser.add_argument("--top", default=str(ROOT / "build/pme_top/final.def"))
    parser.add_argument("--slice", default=str(ROOT / "build/pme_slice/final.def"))
    parser.add_argument("--front", default=str(ROOT / "build/pme_front/final.def"))
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    lefs = floorplan.platform_lefs()
    missing = [str(path) for path in lefs if not path.exists()]
    if missing:
        print(f"missing {' '.join(missing)}", file=sys.stderr)
        return 1
    masters = floorplan.read_lef(lefs)

    layout = db.Layout()
    layout.dbu = 0.001
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(STYLES)}

    # Partition masters
    partitions = {}
    for master, path, outline in (("pme_slice", arguments.slice, "slice"),
                                  ("pme_front", arguments.front, "front")):
        design = buffers.read_def(path)
        macros, cells, _ = contents(design, masters)
        cell = layout.create_cell(master)
        die = db.DBox(*design["die"])
        cell.shapes(layers[outline]).insert(die.to_itype(layout.dbu))
        cell.shapes(layers["part_cells"]).insert(region_of(cells, layout.dbu))
        for box in macros:
            cell.shapes(layers["macros"]).insert(box.to_itype(layout.dbu))
        partitions[master] = (cell, die)

    # Top and its instances
    design = buffers.read_def(arguments.top)
    _, cells, blocks = contents(design, masters)
    top = layout.create_cell("pme_top")
    top_die = db.DBox(*design["die"])
    top.shapes(layers["die"]).insert(top_die.to_itype(layout.dbu))
    top.shapes(layers["top_cells"]).insert(region_of(cells, layout.dbu))
    for name, component in blocks:
        if component["master"] not in partitions:
            print(f"no DEF for {name} ({component['master']})", file=sys.stderr)
            return 1
        cell, die = partitions[component["master"]]
        rotation = db.DTrans(ROTATIONS[component["orientation"]], 0.0, 0.0)
        turned = die.transformed(rotation)
        place = db.DTrans(component["x"] - turned.left, component["y"] - turned.bottom) * rotation
        top.insert(db.DCellInstArray(cell.cell_index(), place))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.max_hier()
    for index, (name, fill, frame) in enumerate(STYLES):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    box = top_die.enlarged(2.0, 2.0)
    view.zoom_box(box)
    height = int(arguments.width * box.height() / box.width())
    view.save_image(arguments.image, arguments.width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
