#!/usr/bin/env python3
# ============================================================================
# check_targets.py : targets that the sign-off command does not judge
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

import check_floorplan as floorplan

ROOT = Path(__file__).resolve().parent.parent

SLVT_LIMIT = 28.0
IR_LIMIT = 2.5
LEVELS = ("pme_slice", "pme_front", "pme_top")
CELL_SKIP = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def final_def(level):
    return ROOT / "build" / level / "final.def"


def masters_for(views):
    lefs = floorplan.platform_lefs() + [Path(views) / name / f"{name}.lef" for name in floorplan.PARTITIONS]
    missing = [str(path) for path in lefs if not path.exists()]
    return floorplan.read_lef([path for path in lefs if path.exists()]), missing


def check_utilization(report, views):
    # The outlines were sized from the placed cell area, so utilization is
    # judged on the placed partitions, as the floorplan check does.
    masters, _ = masters_for(views)
    for level in floorplan.PARTITIONS:
        placed = ROOT / "build" / level / "3_place.def"
        if not placed.exists():
            report.item(level, "utilization", False, f"no {placed}")
            continue
        settings = floorplan.read_make_settings(ROOT / "flow" / level / "config.mk")
        floorplan.check_utilization(report, level, floorplan.read_def(placed), settings, masters)


def check_signoff_utilization(report):
    # The plan counts utilization as sign-off reports it on the final layout,
    # which also holds the clock tree and repair buffers
    for level in floorplan.PARTITIONS:
        path = ROOT / "build" / "signoff" / level / "report.json"
        if not path.exists():
            report.item(level, "final utilization", False, f"no {path}")
            continue
        figures = json.loads(path.read_text()).get("figures", {})
        if "utilisation_pct" not in figures:
            report.item(level, "final utilization", False, f"no utilisation_pct in {path}")
            continue
        value = float(figures["utilisation_pct"])
        target = floorplan.UTILIZATION[level]
        core = f"{figures.get('core_width_um', 0):.3f} x {figures.get('core_height_um', 0):.3f} um"
        report.item(level, "final utilization", abs(value - target) <= floorplan.UTILIZATION_TOLERANCE,
                    f"{value:.2f}% over a core of {core} as sign-off reports it, "
                    f"target {target:.0f} +/- {floorplan.UTILIZATION_TOLERANCE:.0f}")


def check_outline(report, views):
    masters, missing = masters_for(views)
    path = final_def("pme_top")
    if missing or not path.exists():
        report.item("pme_top", "outline", False, f"missing {' '.join(missing + ([] if path.exists() else [str(path)]))}")
        return
    settings = floorplan.read_make_settings(ROOT / "flow/pme_top/config.mk")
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
    path = ROOT / "build" / "signoff" / level / "report.json"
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


def main():
    parser = argparse.ArgumentParser(description="Judge the targets that sign-off does not measure.")
    parser.add_argument("--views", default=str(ROOT / "build"),
                        help="folder of the partition LEFs that the top was built with")
    arguments = parser.parse_args()

    report = floorplan.Report()
    check_utilization(report, arguments.views)
    check_signoff_utilization(report)
    check_outline(report, arguments.views)
    check_slvt(report)
    check_ir(report)
    print(f"{report.failures} failed" if report.failures else "all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
