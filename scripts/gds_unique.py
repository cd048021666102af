#!/usr/bin/env python3
# ============================================================================
# gds_unique.py : undo the shape merge of same-named cells
# ============================================================================

import argparse
import sys
from collections import Counter

import klayout.db as db


def shape_counts(layout, cell):
    counts = {}
    for layer in layout.layer_indexes():
        keys = Counter((shape.to_s(), shape.prop_id) for shape in cell.shapes(layer).each())
        if keys:
            info = layout.get_info(layer)
            counts[(info.layer, info.datatype)] = keys
    return counts


def copy_shapes(source_layout, source_cell, layout, cell):
    for layer in source_layout.layer_indexes():
        info = source_layout.get_info(layer)
        target = layout.layer(info.layer, info.datatype)
        for shape in source_cell.shapes(layer).each():
            cell.shapes(target).insert(shape)


def exact_duplicates(layout):
    removed = 0
    for cell in layout.each_cell():
        if cell.name == layout.top_cell().name:
            continue
        for layer in layout.layer_indexes():
            seen = set()
            repeated = []
            for shape in cell.shapes(layer).each():
                key = (shape.to_s(), shape.prop_id)
                if key in seen:
                    repeated.append(shape)
                else:
                    seen.add(key)
            for shape in repeated:
                cell.shapes(layer).erase(shape)
            removed += len(repeated)
    return removed


def main():
    parser = argparse.ArgumentParser(description="Split the shapes that a GDS merge gave to same-named cells.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--library", action="append", default=[], metavar="CELL=GDS",
                        help="a partition's own GDS, whose cells were read into the merge")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.source)

    # Without the partitions' own GDS, only shapes drawn twice in a cell go
    if not arguments.library:
        print(f"{exact_duplicates(layout)} repeated shapes removed")
        layout.write(arguments.target)
        return 0

    libraries = {}
    for entry in arguments.library:
        name, path = entry.split("=", 1)
        library = db.Layout()
        library.read(path)
        if library.cell(name) is None:
            print(f"FAIL {path} holds no cell {name}")
            return 1
        libraries[name] = library

    # ------------------------------------------------------------------------
    # Own shapes of the top
    # ------------------------------------------------------------------------
    # The merge reads each partition's GDS into the top's layout, and a cell
    # that several of them define (standard cells, vias) takes the shapes of
    # every copy. Each partition's copy is taken out again, shape for shape,
    # so what stays is the top's own version of the cell.
    names = sorted({cell.name for library in libraries.values() for cell in library.each_cell()})
    versions = {}
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            print(f"FAIL cell {name} of a partition is missing from the merged GDS")
            return 1
        owed = {}
        for partition, library in libraries.items():
            source = library.cell(name)
            if source is None:
                continue
            counts = shape_counts(library, source)
            versions.setdefault(name, {})[partition] = counts
            for key, keys in counts.items():
                owed.setdefault(key, Counter()).update(keys)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            keys = owed.get((info.layer, info.datatype))
            if not keys:
                continue
            taken = []
            for shape in cell.shapes(layer).each():
                key = (shape.to_s(), shape.prop_id)
                if keys[key] > 0:
                    keys[key] -= 1
                    taken.append(shape)
            for shape in taken:
                cell.shapes(layer).erase(shape)
        short = sum(sum(keys.values()) for keys in owed.values())
        if short:
            print(f"FAIL cell {name}: {short} shapes of the partitions' copies are not in the merge")
            return 1

    # ------------------------------------------------------------------------
    # One version a cell, renamed copies where versions differ
    # ------------------------------------------------------------------------
    renamed = 0
    for name in names:
        cell = layout.cell(name)
        own = shape_counts(layout, cell)
        if name in libraries:
            if own:
                print(f"FAIL partition cell {name} holds shapes beyond its own GDS")
                return 1
            partition_versions = {name: versions[name][name]}
        else:
            partition_versions = versions[name]

        reference = own
        if not own:
            first = next(iter(partition_versions))
            copy_shapes(libraries[first], libraries[first].cell(name), layout, cell)
            reference = partition_versions[first]

        for partition, counts in partition_versions.items():
            if counts == reference:
                continue

            # Only the partition's own cell may call a renamed copy
            library = libraries[partition]
            callers = {library.cell(index).name for index in library.cell(name).each_parent_cell()}
            if callers - {partition}:
                print(f"FAIL cell {name} of {partition} differs from the top's and is called by {sorted(callers)}")
                return 1
            copy = layout.create_cell(f"{name}_{partition}")
            copy_shapes(library, library.cell(name), layout, copy)
            holder = layout.cell(partition)
            for instance in list(holder.each_inst()):
                if instance.cell_index == cell.cell_index():
                    instance.cell_index = copy.cell_index()
            renamed += 1
            print(f"{name}: {partition} keeps its own version as {copy.name}")

    layout.write(arguments.target)
    print(f"{len(names)} cells of the partitions restored, {renamed} renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
