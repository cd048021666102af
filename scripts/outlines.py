#!/usr/bin/env python3
# ============================================================================
# outlines.py : partition outlines from measured cell areas
# ============================================================================
"""Size the slice and front-end outlines together from measured areas.

The die outlines, which the top places, satisfy
    W(front) + 2 W(slice) + 36 = 2 (2 H(slice) + 24)
    H(front) = 2 H(slice) + 12
so that the top is a 2:1 rectangle with 6 um edge and 12 um inner
channels, and each core is its die less the margin on every side, at 52%
utilization in the slice and 54% in the front end.
"""

import argparse
import glob
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
HEIGHT_STEP = 2 * ROW_HEIGHT
DIE_MARGIN = 1.08

SLICE_UTILIZATION = 0.52
FRONT_UTILIZATION = 0.54

MACRO_PATTERN = re.compile(r"^fakeram")
CELL_PATTERN = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")
PLACED_PATTERN = re.compile(r"^(cells|cell_area_um2|macro_area_um2) ([\d.]+)$")

# Area a scan swap adds to each flop (SDFHxN against DFFHQNxN)
SCAN_DELTA = 0.3645 - 0.2916


def macro_areas():
    """Macro areas from their LEF outlines, as sign-off counts them."""
    areas = {}
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    for path in glob.glob(f"{platform}/lef/fakeram*.lef"):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    areas[name] = float(words[1]) * float(words[3])
                    name = None
    return areas


def read_placed(path):
    """Figures of a placed level: cells with taps and repair, macros."""
    figures = {}
    with open(path) as report:
        for line in report:
            match = PLACED_PATTERN.match(line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    return {"cells": int(figures["cells"]), "cell_area": figures["cell_area_um2"],
            "macro_area": figures["macro_area_um2"], "flops": 0}


def read_usage(path):
    """Figures of a synthesized level, with scan added to each flop."""
    if not path.endswith("synth_cells.txt"):
        return read_placed(path)
    lef_areas = macro_areas()
    cells = 0
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    with open(path) as usage:
        for line in usage:
            match = CELL_PATTERN.match(line)
            if not match:
                continue
            count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
            if MACRO_PATTERN.match(name):
                macro_area += count * lef_areas[name]
                continue
            if "_ASAP7_" not in name:
                continue
            cells += count
            cell_area += area
            if name.startswith("DFF"):
                flops += count
    return {"cells": cells, "cell_area": cell_area, "macro_area": macro_area, "flops": flops}


def grown(placed, base, new):
    """A placed level grown by a new netlist's synthesized cell area, at the
    base build's ratio of placed to synthesized cell area."""
    ratio = placed["cell_area"] / base["cell_area"]
    grown = dict(placed)
    grown["cell_area"] = placed["cell_area"] + (new["cell_area"] - base["cell_area"]) * ratio
    grown["cells"] = placed["cells"] + new["cells"] - base["cells"]
    grown["macro_area"] = new["macro_area"]
    grown["ratio"] = ratio
    return grown


def placed_area(usage):
    return usage["cell_area"] + usage["flops"] * SCAN_DELTA + usage["macro_area"]


def solve(slice_area, front_area):
    """Exact core sizes, before snapping."""
    slice_core = slice_area / SLICE_UTILIZATION
    front_core = front_area / FRONT_UTILIZATION
    margin = 2 * DIE_MARGIN

    def mismatch(height):
        front_height = 2 * (height + margin) + 12 - margin
        front_width = front_core / front_height
        slice_width = slice_core / height
        left = (front_width + margin) + 2 * (slice_width + margin) + 36
        return left - 2 * (2 * (height + margin) + 24)

    low, high = 10.0, 1000.0
    for _ in range(200):
        middle = 0.5 * (low + high)
        if mismatch(middle) > 0:
            low = middle
        else:
            high = middle
    height = 0.5 * (low + high)
    front_height = 2 * (height + margin) + 12 - margin
    return {
        "slice": (slice_core / height, height),
        "front": (front_core / front_height, front_height),
    }


def snapped(cores, slice_area, front_area, spread=0):
    """Slice core on the site and row-pair grid; the front die from the relation.

    The front's die follows exactly, and its core is the largest on the grid
    inside the die less the margin, so its far margins grow by under a site
    and a row pair. Of the grid points round the exact slice core, the one
    whose worse utilization lies nearest its target is taken. A row pair of
    slice height moves the front end's width by 2.16 um, so where neither
    height suits both levels, spread widens the search by that many sites
    either side of the exact slice width.
    """
    margin = 2 * DIE_MARGIN
    width, height = cores["slice"]
    best = None
    for slice_width in range(math.floor(width / SITE_WIDTH) - spread, math.ceil(width / SITE_WIDTH) + spread + 1):
        # The four SRAM pin channels share what the macros leave of the core
        # width, and an odd count of sites puts them off the database grid,
        # where the macro placer finds two macros overlapping by 1 nm
        if slice_width % 2:
            continue
        for slice_height in (math.floor(height / HEIGHT_STEP), math.ceil(height / HEIGHT_STEP)):
            slice_core = (slice_width * SITE_WIDTH, slice_height * HEIGHT_STEP)
            slice_die = (slice_core[0] + margin, slice_core[1] + margin)
            front_die = (2 * (2 * slice_die[1] + 24) - 36 - 2 * slice_die[0], 2 * slice_die[1] + 12)
            front_core = (math.floor((front_die[0] - margin) / SITE_WIDTH + 1e-9) * SITE_WIDTH,
                          math.floor((front_die[1] - margin) / HEIGHT_STEP + 1e-9) * HEIGHT_STEP)
            error = max(abs(slice_area / (slice_core[0] * slice_core[1]) - SLICE_UTILIZATION),
                        abs(front_area / (front_core[0] * front_core[1]) - FRONT_UTILIZATION))
            if best is None or error < best[0]:
                best = (error, {"slice": (slice_core, slice_die), "front": (front_core, front_die)})
    return best[1]


def write_make(arguments, usages, outlines, lines):
    """Make variables in a generated file whose header gives its inputs."""
    output = os.path.abspath(arguments.output)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    shown = os.path.relpath(output, root) if output.startswith(root + os.sep) else arguments.output
    inputs = [os.path.relpath(os.path.abspath(path), root) if os.path.abspath(path).startswith(root + os.sep)
              else path for path in (arguments.slice_usage, arguments.front_usage)]
    rule = "# " + "=" * 76
    options = f" --spread {arguments.spread}" if arguments.spread else ""
    options += f" --source '{arguments.source}'" if arguments.source else ""
    if arguments.grow:
        options += " --grow " + " ".join(os.path.relpath(os.path.abspath(path), root)
                                         if os.path.abspath(path).startswith(root + os.sep) else path
                                         for path in arguments.grow)
    header = [
        rule,
        f"# {os.path.basename(output)} : partition outlines from measured cell areas",
        rule,
        "# Generated file, do not edit. Written by",
        f"#   python3 scripts/outlines.py {inputs[0]} {inputs[1]}{options} -o {shown}",
    ]
    committed = all(not os.path.isabs(path) for path in inputs)
    if arguments.source and committed:
        header.append(f"# The reports are excerpts of the placed reports of {arguments.source}, committed.")
    elif arguments.source:
        header.append(f"# The reports are the placed reports of {arguments.source}, not committed.")
    if arguments.grow:
        header.append("# Each placed area is grown by the new netlist's synthesized cell area over the "
                      "placed build's,")
        header.append("# at that build's ratio of placed to synthesized cell area.")
    for level, path in (("slice", inputs[0]), ("front", inputs[1])):
        usage = usages[level]
        estimated = f" (estimated, ratio {usage['ratio']:.3f})" if "ratio" in usage else ""
        header.append(f"# {level}: {usage['cells']} cells, {usage['cell_area']:.1f} um2 of cells{estimated} and "
                      f"{usage['macro_area']:.1f} um2 of macros in {os.path.basename(path)}")
    with open(output, "w") as handle:
        handle.write("\n".join(header + [""] + lines) + "\n")
    print(f"{shown}: " + "; ".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("slice_usage", help="synth_cells.txt or placed_report.txt of pme_slice")
    parser.add_argument("front_usage", help="synth_cells.txt or placed_report.txt of pme_front")
    parser.add_argument("--make", action="store_true", help="print make variables")
    parser.add_argument("-o", "--output", help="write the make variables to this file, with a header")
    parser.add_argument("--spread", type=int, default=0, help="slice widths tried either side of the exact one, in sites")
    parser.add_argument("--source", help="build that the reports come from, as the header names it")
    parser.add_argument("--grow", nargs=4, metavar=("SLICE_BASE", "SLICE_NEW", "FRONT_BASE", "FRONT_NEW"),
                        help="synth_cells.txt of the placed build and of a new netlist per level: the placed "
                             "areas grow by the new synthesized growth at the placed build's ratio")
    arguments = parser.parse_args()

    usages = {
        "slice": read_usage(arguments.slice_usage),
        "front": read_usage(arguments.front_usage),
    }
    if arguments.grow:
        for level, (base, new) in (("slice", arguments.grow[0:2]), ("front", arguments.grow[2:4])):
            base_usage, new_usage = read_usage(base), read_usage(new)
            usages[level] = grown(usages[level], base_usage, new_usage)
            print(f"{level}: placed {usages[level]['cell_area']:.1f} um2 estimated, synthesized "
                  f"{base_usage['cell_area']:.1f} -> {new_usage['cell_area']:.1f} um2 at a ratio of "
                  f"{usages[level]['ratio']:.3f}", file=sys.stderr)
    areas = (placed_area(usages["slice"]), placed_area(usages["front"]))
    exact = solve(*areas)
    outlines = snapped(exact, *areas, arguments.spread)

    if arguments.make or arguments.output:
        lines = []
        for level in ("slice", "front"):
            (core_width, core_height), (die_width, die_height) = outlines[level]
            name = level.upper()
            lines.append(f"{name}_CORE_AREA = {DIE_MARGIN} {DIE_MARGIN} "
                         f"{DIE_MARGIN + core_width:.3f} {DIE_MARGIN + core_height:.3f}")
            lines.append(f"{name}_DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}")
        if arguments.output:
            write_make(arguments, usages, outlines, lines)
        else:
            print("\n".join(lines))
        return 0

    print(f"{'level':<6} {'cells':>7} {'flops':>6} {'cells um2':>10} {'macros um2':>11} "
          f"{'exact core':>16} {'core um':>18} {'die um':>18} {'util':>6}")
    for level in ("slice", "front"):
        usage = usages[level]
        width, height = exact[level]
        (core_width, core_height), (die_width, die_height) = outlines[level]
        achieved = placed_area(usage) / (core_width * core_height)
        print(f"{level:<6} {usage['cells']:>7} {usage['flops']:>6} {usage['cell_area']:>10.1f} "
              f"{usage['macro_area']:>11.1f} {width:>7.2f} x {height:>6.2f} "
              f"{core_width:>8.3f} x {core_height:>7.3f} {die_width:>8.3f} x {die_height:>7.3f} "
              f"{100 * achieved:>5.1f}%")
    slice_die = outlines["slice"][1]
    front_die = outlines["front"][1]
    print(f"top: W(front) + 2 W(slice) + 36 = {front_die[0] + 2 * slice_die[0] + 36:.3f} um, "
          f"2 (2 H(slice) + 24) = {2 * (2 * slice_die[1] + 24):.3f} um, "
          f"H(front) = {front_die[1]:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
