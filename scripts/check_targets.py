#!/usr/bin/env python3
# ============================================================================
# check_targets.py : targets that the sign-off command does not judge
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

import buffer_counts as buffers
import check_floorplan as floorplan

ROOT = Path(__file__).resolve().parent.parent

SLVT_LIMIT = 28.0
IR_LIMIT = 2.5
CELL_LIMIT = 145000
HOLD_LIMIT = 7000

# A grade's cells target is release 1.x's plus the growth of its RTL over
# release 1.3, counted at synthesis per level (slice, front end, top), with
# the slice counted four times. The specification's grade section gives each
# growth's cause.
GRADE_CELL_GROWTH = {
    "1300": {"pme_slice": 27435 - 27318, "pme_front": 6973 - 6637, "pme_top": 8697 - 7217},
    "fullrate": {"pme_slice": 37789 - 27318, "pme_front": 6846 - 6637, "pme_top": 8755 - 7217},
}

# The derivative's growth is counted as the cells that it becomes in layout,
# at each level's ratio of final cells without spares to synthesized cells in
# the first pass on its frozen outlines (commit 4735cb4): repair, port and
# hold buffers and the clock tree come with the synthesized cells
GRADE_LAYOUT_RATIO = {
    "fullrate": {"pme_slice": (41907, 37789), "pme_front": (8497, 6846), "pme_top": (15147, 8755)},
}

# The full-rate derivative's hold buffers may grow in proportion to its
# cells target; the grade keeps release 1.x's limit
GRADE_HOLD_SCALED = ("fullrate",)
SLICE_COPIES = 4
LEVELS = ("pme_slice", "pme_front", "pme_top")
CELL_SKIP = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# A speed grade builds under build/GRADE/ from the settings in flow/GRADE/,
# and its sign-off configurations are named LEVEL_GRADE
GRADE = ""


def build_dir():
    return ROOT / "build" / GRADE


def settings_of(level):
    return ROOT / "flow" / GRADE / level / "config.mk"


def final_def(level):
    return build_dir() / level / "final.def"


def masters_for(views):
    lefs = floorplan.platform_lefs() + [Path(views) / name / f"{name}.lef" for name in floorplan.PARTITIONS]
    missing = [str(path) for path in lefs if not path.exists()]
    return floorplan.read_lef([path for path in lefs if path.exists()]), missing


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Utilization is the area of every standard cell, well taps and row end caps
# included, plus the SRAM macros, over the whole core given in the level's
# settings. Filler and decap cells are left out at placement and at the
# final layout alike, because they only fill what routing leaves over. The
# core includes the front end's row buffer stack, which has no rows.
GROWTH_FINDING = 0.01


def measure_utilization(path, level, masters):
    config = settings_of(level)
    settings = floorplan.read_make_settings(config)
    core = [float(value) for value in settings.get("CORE_AREA", "").split()]
    die = [float(value) for value in settings.get("DIE_AREA", "").split()]
    if len(core) != 4 or len(die) != 4:
        raise ValueError(f"no CORE_AREA or DIE_AREA in {config.relative_to(ROOT)}")
    design = buffers.read_def(path)
    if any(abs(a - b) > 0.0005 for a, b in zip(design["die"], die)):
        raise ValueError(f"die {design['die']} in {path} is not DIE_AREA {die} of the settings")

    areas = {label: 0.0 for label, _ in buffers.CATEGORIES}
    areas.update(tap=0.0, macro=0.0)
    names = set()
    for name, component in design["components"].items():
        master = component["master"]
        kind = buffers.kind_of(master)
        if kind == "fill":
            continue
        if master not in masters or kind not in ("cell", "tap", "macro"):
            raise ValueError(f"no area for {name} ({master})")
        if component["status"] is None:
            raise ValueError(f"{name} is not placed")
        width, height = masters[master]["size"]
        if kind == "cell":
            label = buffers.category(name, master, name in design["clocked"])
            if label == "logic":
                names.add(name)
        else:
            label = kind
        areas[label] += width * height

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return {"core": core_area, "areas": areas, "names": names,
            "utilization": 100.0 * sum(areas.values()) / core_area}


def note(level, name, text):
    print(f"{'INFO':<4} {level:<9} {name:<13} {text}")


def check_utilization(report, placed_defs, final_defs):
    # The target sized the outline and is judged at placement. The final
    # figure is shown beside it with its growth, and growth past the clock
    # tree's own buffers is a finding for the flow, not a failure here.
    missing = [str(path) for path in floorplan.platform_lefs() if not path.exists()]
    if missing:
        for level in floorplan.PARTITIONS:
            report.item(level, "utilization", False, f"missing {' '.join(missing)}")
        return
    masters = floorplan.read_lef(floorplan.platform_lefs())

    for level in floorplan.PARTITIONS:
        target = floorplan.UTILIZATION[level]
        tolerance = floorplan.UTILIZATION_TOLERANCE
        found = {}
        for stage, path in (("placed", placed_defs[level]), ("final", final_defs[level])):
            try:
                found[stage] = measure_utilization(path, level, masters)
            except (OSError, ValueError, IndexError) as error:
                report.item(level, f"{stage} utilization", False, f"{path}: {error}")
        if "placed" in found:
            placed = found["placed"]
            areas = placed["areas"]
            cells = sum(areas.values()) - areas["tap"] - areas["macro"]
            report.item(level, "utilization", abs(placed["utilization"] - target) <= tolerance,
                        f"{placed['utilization']:.2f}% at placement (cells {cells:.0f} + taps {areas['tap']:.0f} "
                        f"+ macros {areas['macro']:.0f} um2 over core {placed['core']:.0f} um2), "
                        f"target {target:.0f} +/- {tolerance:.0f}")
        if "placed" not in found or "final" not in found:
            continue

        placed, final = found["placed"], found["final"]
        growth = final["utilization"] - placed["utilization"]
        points = {label: 100.0 * (final["areas"][label] - placed["areas"][label]) / final["core"]
                  for label in final["areas"]}
        clock = sum(points[label] for label in buffers.CLOCK_CATEGORIES)
        note(level, "final", f"{final['utilization']:.2f}% at the final layout, {growth:+.2f} points "
                             f"since placement, of which clock tree {clock:+.2f}")
        beyond = growth - clock
        if beyond <= GROWTH_FINDING:
            continue
        parts = [f"{label} {value:+.2f}" for label, value in sorted(points.items(), key=lambda item: -item[1])
                 if label not in buffers.CLOCK_CATEGORIES and abs(value) >= GROWTH_FINDING]
        text = f"finding, {beyond:+.2f} points beyond the clock tree ({', '.join(parts)})"
        changed = len(final["names"] - placed["names"])
        if changed:
            text += f", and {changed} other cells of the final layout are not in the placed DEF"
        note(level, "growth", text)


def check_outline(report, views):
    masters, missing = masters_for(views)
    path = final_def("pme_top")
    if missing or not path.exists():
        report.item("pme_top", "outline", False, f"missing {' '.join(missing + ([] if path.exists() else [str(path)]))}")
        return
    settings = floorplan.read_make_settings(settings_of("pme_top"))
    floorplan.check_outline(report, "pme_top", floorplan.read_def(path), settings, masters)


def check_slvt(report):
    for level in LEVELS:
        path = final_def(level)
        if not path.exists():
            report.item(level, "slvt", False, f"no {path}")
            continue
        cells = 0
        slvt = 0
        for component in floorplan.read_def(path)["components"].values():
            master = component["master"]
            if CELL_SKIP.match(master) or not master.endswith(("_L", "_R", "_SL")):
                continue
            cells += 1
            slvt += master.endswith("_SL")
        share = 100.0 * slvt / cells if cells else 100.0
        report.item(level, "slvt", cells > 0 and share <= SLVT_LIMIT,
                    f"{slvt} of {cells} cells SLVT, {share:.1f}%, limit {SLVT_LIMIT:.0f}%")


def rail_drops(level):
    """Drop of each rail in percent of the supply, from the sign-off report."""
    name = f"{level}_{GRADE}" if GRADE else level
    path = ROOT / "build" / "signoff" / name / "report.json"
    if not path.exists():
        return None, f"no {path}"
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.search(r"(\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        net = item.get("name", "").split("/")[-1]
        if match and net:
            drops[net] = float(match.group(1))
    if not drops and "ir_drop_pct" in figures:
        drops["worst"] = float(figures["ir_drop_pct"])
    if not drops:
        return None, f"no drop figure in {path}"
    return drops, str(path)


def check_ir(report):
    # The drops of the levels add, so the top's drop on a rail is added to
    # the worst partition's on the same rail
    found = {}
    for level in LEVELS:
        drops, source = rail_drops(level)
        if drops is None:
            report.item(level, "ir drop", False, source)
            return
        found[level] = drops
    rails = sorted(set().union(*(set(drops) for drops in found.values())))
    for rail in rails:
        def drop_of(level):
            drops = found[level]
            return drops.get(rail, drops.get("worst", max(drops.values())))
        partition = max(floorplan.PARTITIONS, key=drop_of)
        total = drop_of("pme_top") + drop_of(partition)
        report.item("levels", f"ir {rail}", total <= IR_LIMIT,
                    f"top {drop_of('pme_top'):.2f}% + {partition} {drop_of(partition):.2f}% = {total:.2f}%, "
                    f"limit {IR_LIMIT:.1f}%")


def cell_limit():
    if not GRADE:
        return CELL_LIMIT
    growth = dict(GRADE_CELL_GROWTH[GRADE])
    for level, (final, synthesized) in GRADE_LAYOUT_RATIO.get(GRADE, {}).items():
        growth[level] = round(growth[level] * final / synthesized)
    return CELL_LIMIT + SLICE_COPIES * growth["pme_slice"] + growth["pme_front"] + growth["pme_top"]


def hold_limit():
    if GRADE in GRADE_HOLD_SCALED:
        return round(HOLD_LIMIT * cell_limit() / CELL_LIMIT)
    return HOLD_LIMIT


def check_cells(report, eco_slice):
    # Four copies of the slice, the front end and the top, without taps,
    # fill and spare cells, whose count is given apart
    counts = {}
    for level in LEVELS:
        path = final_def(level)
        if not path.exists():
            report.item("levels", "cells", False, f"no {path}")
            return
        counts[level] = buffers.tally(buffers.read_def(path))[0]
    # A grade has no ECO slice, and eco_slice is then None
    configurations = [("frozen", counts["pme_slice"])]
    if eco_slice is not None and eco_slice.exists():
        configurations.append(("with the ECO slice", buffers.tally(buffers.read_def(eco_slice))[0]))
    elif eco_slice is not None:
        report.item("levels", "cells with the ECO slice", False, f"no {eco_slice}")
    limit = cell_limit()
    for name, slice_counts in configurations:
        def total(key):
            return SLICE_COPIES * slice_counts[key] + counts["pme_front"][key] + counts["pme_top"][key]
        report.item("levels", f"cells {name}", total("cells") <= limit,
                    f"{total('cells')} cells without spares, limit {limit}, and {total('spare')} spare cells")
        report.item("levels", f"hold buffers {name}", total("hold") <= hold_limit(),
                    f"{total('hold')} hold buffers, limit {hold_limit()}")


def main():
    parser = argparse.ArgumentParser(description="Judge the targets that sign-off does not measure.")
    parser.add_argument("--grade", default="", help="speed grade, such as 1300, whose build and settings apply")
    parser.add_argument("--views", help="folder of the partition LEFs that the top was built with "
                                        "(default build/ or build/GRADE/)")
    parser.add_argument("--placed", action="append", default=[], metavar="LEVEL=PATH",
                        help="placed DEF of a partition (default build/LEVEL/3_place.def)")
    parser.add_argument("--final", action="append", default=[], metavar="LEVEL=PATH",
                        help="final DEF of a partition (default build/LEVEL/final.def)")
    parser.add_argument("--eco-slice", help="final DEF of the ECO slice (default build/eco/final.def, "
                                             "none for a grade)")
    parser.add_argument("--only", action="append", choices=("utilization", "outline", "slvt", "ir", "cells"),
                        help="run only the named checks")
    arguments = parser.parse_args()

    global GRADE
    GRADE = arguments.grade
    views = arguments.views or str(build_dir())
    eco_slice = arguments.eco_slice or (None if GRADE else str(ROOT / "build" / "eco" / "final.def"))

    placed_defs = {level: build_dir() / level / "3_place.def" for level in floorplan.PARTITIONS}
    final_defs = {level: final_def(level) for level in floorplan.PARTITIONS}
    for table, entries in ((placed_defs, arguments.placed), (final_defs, arguments.final)):
        for entry in entries:
            level, _, path = entry.partition("=")
            if level not in table or not path:
                parser.error(f"expected LEVEL=PATH with LEVEL one of {' '.join(floorplan.PARTITIONS)}: {entry}")
            table[level] = Path(path)

    report = floorplan.Report()
    checks = {
        "utilization": lambda: check_utilization(report, placed_defs, final_defs),
        "outline": lambda: check_outline(report, views),
        "slvt": lambda: check_slvt(report),
        "ir": lambda: check_ir(report),
        "cells": lambda: check_cells(report, Path(eco_slice) if eco_slice else None),
    }
    for name in arguments.only or list(checks):
        checks[name]()
    print(f"{report.failures} failed" if report.failures else "all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
