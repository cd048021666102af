#!/usr/bin/env python3
# ============================================================================
# grade_designs.py : design files of the grade and the derivative
# ============================================================================

import argparse
import difflib
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEVELS = ("pme_slice", "pme_front", "pme_top")
TOP = "pme_top"

# Period and layers of each grade; the full-rate derivative lies over the
# 1.3 GHz grade's RTL
GRADES = {
    "1300":     {"period_ns": 0.769, "layers": ("rtl/1300",)},
    "fullrate": {"period_ns": 0.833, "layers": ("rtl/fullrate", "rtl/1300")},
}

# The counters run loads the counters from inside the design, which the
# sign-off bench may not do, so it stays out of this list.
GRADE_RUNS = ("+test=saturate",)


def grade_order(release_files, sources):
    """Release order with each file swapped for its grade copy. A new module
    goes just before the module of its level, which instantiates it."""
    by_name = {Path(name).name: name for name in sources}
    if len(by_name) != len(sources):
        raise ValueError("a module is listed twice: " + " ".join(sorted(sources)))

    ordered = []
    for name in release_files:
        base = Path(name).name
        if base not in by_name:
            raise ValueError(f"{name} of the release has no grade file")
        ordered.append(by_name.pop(base))

    for name in sorted(by_name.values()):
        base = Path(name).name
        level = next((level for level in LEVELS if base.startswith(level + "_")), None)
        if level is None:
            raise ValueError(f"{name} belongs to no level")
        parent = next(index for index, file in enumerate(ordered) if Path(file).name == level + ".sv")
        ordered.insert(parent, name)
    return ordered


def grade_design(grade, level, release, design_files, top_files):
    source_copy = f"build/{grade}/src"
    cases = f"{source_copy}/tests/cases"
    design = json.loads(json.dumps(release))
    design["files"] = design_files

    for clock in design["clocks"]:
        clock["period_ns"] = GRADES[grade]["period_ns"]
        clock["target_ns"] = GRADES[grade]["period_ns"]

    # Partitions are tested in the whole top, so their bench holds the rest
    bench = design["bench"]
    rest = [name for name in top_files if name not in design_files]
    if bench["files"][-1] != "tb/pme_tb.sv":
        raise ValueError(f"the release bench of {level} does not end with tb/pme_tb.sv")
    bench["files"] = rest + [f"{source_copy}/tb_without_loads/pme_tb.sv"]
    bench["data"] = [cases]
    runs = bench["plusargs"] + [run for run in GRADE_RUNS if run not in bench["plusargs"]]
    bench["plusargs"] = [f"{run} +cases={cases}" for run in runs]

    design["model"] = f"{source_copy}/{release['model']}"
    design["flow"]["config"] = f"flow/{grade}/{level}/config.mk"
    design["flow"]["sdc"] = [f"constraints/{grade}/{level}.sdc"]
    return design


def args_layers(grade):
    return GRADES[grade]["layers"]


def main():
    parser = argparse.ArgumentParser(description="design files of a grade")
    parser.add_argument("--grade", choices=sorted(GRADES), default="1300", help="grade whose files are written")
    parser.add_argument("--sources", action="append", default=[], metavar="LEVEL=FILES",
                        help="a level's grade RTL list, as the make include gives it")
    parser.add_argument("--unplaced", action="append", default=[], metavar="FILE",
                        help="a grade module that no level's list takes")
    parser.add_argument("--check", action="store_true", help="compare, write nothing")
    args = parser.parse_args()

    if args.unplaced:
        for name in args.unplaced:
            print(f"FAIL {name} belongs to no level: name it after its level's prefix")
        return 1

    sources = {}
    for entry in args.sources:
        level, _, files = entry.partition("=")
        sources[level] = files.split()
    missing = [level for level in LEVELS if not sources.get(level)]
    if missing:
        print("FAIL no source list for " + " ".join(missing))
        return 1

    # A grade copy that equals the file of a layer below it is one module kept twice
    below = {}
    for name in sorted({name for files in sources.values() for name in files}):
        folder = str(Path(name).parent)
        if folder == "rtl":
            continue
        layers = list(args_layers(args.grade))
        lower = layers[layers.index(folder) + 1:] if folder in layers else []
        for other in lower + ["rtl"]:
            twin = ROOT / other / Path(name).name
            if twin.exists() and twin.read_bytes() == (ROOT / name).read_bytes():
                below[name] = f"{other}/{Path(name).name}"
    if below:
        for name, twin in below.items():
            print(f"FAIL {name} equals {twin}: keep one copy")
        return 1

    releases = {level: json.loads((ROOT / "designs" / f"{level}.json").read_text()) for level in LEVELS}
    try:
        top_sources = list(dict.fromkeys(sum((sources[level] for level in LEVELS), [])))
        top_files = grade_order(releases[TOP]["files"], top_sources)
        designs = {}
        for level in LEVELS:
            files = top_files if level == TOP else grade_order(releases[level]["files"], sources[level])
            designs[level] = grade_design(args.grade, level, releases[level], files, top_files)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    failed = 0
    for level, design in designs.items():
        path = ROOT / "designs" / f"{level}_{args.grade}.json"
        text = json.dumps(design, indent=2) + "\n"
        old = path.read_text() if path.exists() else ""
        if not args.check:
            if text != old:
                path.write_text(text)
            print(f"wrote {path.relative_to(ROOT)}")
        elif text == old:
            print(f"PASS {path.relative_to(ROOT)} agrees with the grade's lists")
        else:
            print(f"FAIL {path.relative_to(ROOT)} differs from the grade's lists (make grade-designs)")
            sys.stdout.writelines(difflib.unified_diff(old.splitlines(True), text.splitlines(True),
                                                       "committed", "written", n=1))
            failed = 1
    return failed


if __name__ == "__main__":
    sys.exit(main())
