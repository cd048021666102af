#!/usr/bin/env python3
# ============================================================================
# gds_unique.py : drop repeated shapes from a merged GDS
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Remove shapes drawn twice in one cell of a GDS.")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    # The merge reads every partition's GDS into one layout, and cells of
    # the same name (vias, standard cells) take the shapes of each copy, so
    # a via of the top holds its shapes three times over.
    layout = db.Layout()
    layout.read(arguments.source)
    removed = 0
    for cell in layout.each_cell():
        if cell.name == layout.top_cell().name:
            continue
        for layer in layout.layer_indexes():
            shapes = cell.shapes(layer)
            if shapes.size() < 2:
                continue
            seen = set()
            repeated = []
            for shape in shapes.each():
                key = (shape.to_s(), shape.prop_id)
                if key in seen:
                    repeated.append(shape)
                else:
                    seen.add(key)
            for shape in repeated:
                shapes.erase(shape)
            removed += len(repeated)
    layout.write(arguments.target)
    print(f"{removed} repeated shapes removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
