#!/usr/bin/env python3
# ============================================================================
# spare_image.py : PNG of a level with its spare clusters
# ============================================================================
"""Draw a level's cells, macros and partitions from its DEF, with the spare
clusters and the 50 um reach of each."""

import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CLUSTER = re.compile(r"^spare_(c\d+)_")
REACH_UM = 50.0

STYLES = (
    ("cells",    0xc8d8e8, 0xc8d8e8, 0),
    ("macros",   0x5a5a5a, 0x303030, 0),
    ("reach",    0xe08020, 0xe08020, 1),
    ("spares",   0xd02020, 0xd02020, 0),
    ("clusters", 0xd02020, 0x800000, 0),
)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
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
    shapes = {"cells": [], "macros": [], "spares": []}
    clusters = {}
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
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match or match.group(2) not in sizes:
                    continue
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                box = (x, y, x + width, y + height)
                cluster = CLUSTER.match(match.group(1))
                if cluster:
                    shapes["spares"].append(box)
                    clusters.setdefault(cluster.group(1), []).append((x + width / 2, y + height / 2))
                elif match.group(2).startswith(("fakeram", "pme_")):
                    shapes["macros"].append(box)
                elif not match.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
                    shapes["cells"].append(box)
    return die, shapes, clusters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    sizes = macro_sizes(glob.glob(f"{platform}/lef/*.lef") + arguments.lef)
    die, shapes, clusters = read_def(arguments.def_file, sizes)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {name: layout.layer(index + 1, 0) for index, (name, *_) in enumerate(STYLES)}

    def region_of(boxes):
        region = db.Region()
        for box in boxes:
            region.insert(db.DBox(*box).to_itype(layout.dbu))
        return region.merged()

    for name in ("cells", "macros", "spares"):
        top.shapes(layers[name]).insert(region_of(shapes[name]))

    # Each cluster is marked at its centroid, with its reach clipped to the die
    die_region = region_of([die])
    marker = 2.0
    for points in clusters.values():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        top.shapes(layers["clusters"]).insert(
            db.DBox(x - marker, y - marker, x + marker, y + marker).to_itype(layout.dbu))
        circle = db.DPolygon.ellipse(db.DBox(x - REACH_UM, y - REACH_UM, x + REACH_UM, y + REACH_UM), 96)
        reach = db.Region(circle.to_itype(layout.dbu)) & die_region
        top.shapes(layers["reach"]).insert(reach - reach.sized(-300))
    top.shapes(layout.layer(9, 0)).insert(db.DBox(*die).to_itype(layout.dbu))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    view.max_hier()
    for index, (name, fill, frame, dither) in enumerate(STYLES):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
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
    print(f"{arguments.image}: {len(clusters)} clusters")


if __name__ == "__main__":
    main()
