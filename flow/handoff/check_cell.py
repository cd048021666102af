#!/usr/bin/env python3
# ============================================================================
# check_cell.py : one block's layout inside a merged GDS
# ============================================================================

import argparse
import sys

import klayout.db as db


def flat_counts(layout, cell_index, memo):
    """Shapes of a cell per layer, counted through its hierarchy."""
    if cell_index in memo:
        return memo[cell_index]
    cell = layout.cell(cell_index)
    counts = {}
    for layer in layout.layer_indexes():
        own = cell.shapes(layer).size()
        if own:
            counts[layer] = own
    for instance in cell.each_inst():
        copies = instance.cell_inst.size()
        for layer, number in flat_counts(layout, instance.cell_index, memo).items():
            counts[layer] = counts.get(layer, 0) + copies * number
    memo[cell_index] = counts
    return counts


def by_layer(layout, counts):
    return {str(layout.get_info(layer)): number for layer, number in counts.items()}


def placements(layout, parent_index, cell_index, memo):
    """Number of flat placements of a cell below a parent."""
    if parent_index == cell_index:
        return 1
    if parent_index not in memo:
        memo[parent_index] = sum(instance.cell_inst.size() * placements(layout, instance.cell_index, cell_index, memo)
                                 for instance in layout.cell(parent_index).each_inst())
    return memo[parent_index]


def outside(layout, name):
    """Shapes per layer of the top cell, less every copy of the named cell."""
    top = layout.top_cell()
    cell = layout.cell(name)
    memo = {}
    whole = by_layer(layout, flat_counts(layout, top.cell_index(), memo))
    inner = by_layer(layout, flat_counts(layout, cell.cell_index(), memo))
    copies = placements(layout, top.cell_index(), cell.cell_index(), {})
    rest = {layer: number - copies * inner.get(layer, 0) for layer, number in whole.items()}
    return rest, inner, copies


def check(arguments):
    """The block's cell in the merged GDS has the block's own shapes, and
    the rest, where asked, those of a reference merge."""
    merged = db.Layout()
    merged.read(arguments.merged)
    block = db.Layout()
    block.read(arguments.block)
    if merged.cell(arguments.cell) is None:
        print(f"FAIL {arguments.merged}: no cell {arguments.cell}")
        return 1

    rest, inner, copies = outside(merged, arguments.cell)
    block_counts = by_layer(block, flat_counts(block, block.top_cell().cell_index(), {}))

    failed = []
    for layer in sorted(set(inner) | set(block_counts)):
        if inner.get(layer, 0) != block_counts.get(layer, 0):
            failed.append(f"{arguments.cell} on {layer}: {inner.get(layer, 0)} shapes, "
                          f"the block's GDS has {block_counts.get(layer, 0)}")

    if arguments.rest:
        reference = db.Layout()
        reference.read(arguments.rest)
        reference_rest, _, reference_copies = outside(reference, arguments.cell)
        if merged.top_cell().name != reference.top_cell().name:
            failed.append(f"top cell {merged.top_cell().name}, not {reference.top_cell().name}")
        if copies != reference_copies:
            failed.append(f"{copies} copies of {arguments.cell}, not {reference_copies}")
        for layer in sorted(set(rest) | set(reference_rest)):
            if rest.get(layer, 0) != reference_rest.get(layer, 0):
                failed.append(f"outside {arguments.cell} on {layer}: {rest.get(layer, 0)} shapes, "
                              f"the reference has {reference_rest.get(layer, 0)}")

    print(f"{copies} copies of {arguments.cell}, {sum(inner.values())} shapes each, "
          f"{sum(rest.values())} shapes outside them")
    for line in failed:
        print(f"FAIL {arguments.merged}: {line}")
    if failed:
        return 1
    same_rest = f", the rest equals {arguments.rest}" if arguments.rest else ""
    print(f"PASS {arguments.merged}: {arguments.cell} equals {arguments.block}{same_rest}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare a block's cell in a merged GDS with the block's own GDS.")
    parser.add_argument("merged", help="merged GDS to check")
    parser.add_argument("block", help="GDS of the block, its top cell named as the block")
    parser.add_argument("cell", help="name of the block's cell")
    parser.add_argument("--rest", help="reference merge whose shapes outside CELL the merged GDS must have")
    return check(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
