#!/usr/bin/env python3
# ============================================================================
# layout_image.py : PNG of a placed level from its DEF
# ============================================================================
"""Draw the placed cells, macros and pins of a DEF into a small PNG."""

import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

STYLES = (
    ("cells",  0x8fb8de, 0x8fb8de),
    ("macros", 0x5a5a5a, 0x303030),
    ("pins",   0xd04020, 0xd04020),
)


def macro_sizes(platform):
    sizes = {}
    for path in glob.glob(f"{platform}/lef/*.lef"):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    cells, macros, pins = [], [], []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = [value / units for value in numbers]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = int(match.group(3)) / units
                    y = int(match.group(4)) / units
                    box = (x, y, x + width, y + height)
                    (macros if match.group(2).startswith("fakeram") else cells).append(box)
            elif section == "PINS":
                match = PIN_PLACE.search(line)
                if match:
                    pins.append((int(match.group(1)) / units, int(match.group(2)) / units))
    return die, cells, macros, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    die, cells, macros, pins = read_def(arguments.def_file, macro_sizes(os.environ["PLATFORM_DIR"]))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(STYLES)}

    def region_of(boxes):
        region = db.Region()
        for box in boxes:
            region.insert(db.DBox(*box).to_itype(layout.dbu))
        return region.merged()

    top.shapes(layers["cells"]).insert(region_of(cells))
    top.shapes(layers["macros"]).insert(region_of(macros))
    pin_half = 0.6
    top.shapes(layers["pins"]).insert(region_of(
        [(x - pin_half, y - pin_half, x + pin_half, y + pin_half) for x, y in pins]))
    top.shapes(layout.layer(9, 0)).insert(db.DBox(*die).to_itype(layout.dbu))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    view.max_hier()
    for name, fill, frame in STYLES:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{STYLES.index((name, fill, frame)) + 1}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    outline = lay.LayerPropertiesNode()
    outline.source = "9/0"
    outline.frame_color = 0x000000
    outline.dither_pattern = 1
    view.insert_layer(view.end_layers(), outline)

    box = db.DBox(*die).enlarged(2.0, 2.0)
    view.zoom_box(box)
    height = int(arguments.width * box.height() / box.width())
    view.save_image(arguments.image, arguments.width, height)


if __name__ == "__main__":
    main()
