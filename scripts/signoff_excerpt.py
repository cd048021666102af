#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py : short excerpt of each configuration's sign-off
# ============================================================================
"""Write the sign-off console lines of each configuration in a make signoff
log, without notes, and the slack items of its report, to OUT/NAME.txt."""

import argparse
import json
import re
import sys
from pathlib import Path

SLACK_ITEMS = ("setup/func/SS", "hold/func/SS", "setup/func/TT", "hold/func/TT", "setup/func/FF",
               "hold/func/FF", "recovery/shift/SS", "setup/shift/SS", "hold/shift/FF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="output of make signoff")
    parser.add_argument("build", help="build folder of that run")
    parser.add_argument("out", help="folder for the excerpts")
    parser.add_argument("--title", required=True, help="line that names the run")
    args = parser.parse_args()

    lines = Path(args.log).read_text(errors="replace").splitlines()
    starts = [i for i, line in enumerate(lines) if re.match(r"^signoff \S+: (\S+) \(", line)]
    if not starts:
        sys.exit(f"FAIL {args.log}: no sign-off run found")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = set()
    for start in starts:
        name = re.match(r"^signoff \S+: (\S+) \(", lines[start]).group(1)
        # The early runs at the end of a sequence repeat a name
        if name in written:
            continue
        written.add(name)
        block = []
        dropped_lock = False
        for line in lines[start:]:
            # A run outside the checkout compares no lock, and its line
            # names the lock's folder
            if line.startswith("N/A   lock"):
                dropped_lock = True
                continue
            if line.startswith("        note:"):
                continue
            for path in (args.build.rstrip("/"), str(Path(args.build).resolve())):
                line = line.replace(path + "/", "build/")
            block.append(line)
            if line.startswith("SIGNOFF "):
                break
        else:
            sys.exit(f"FAIL {args.log}: no verdict for {name}")

        report = json.loads((Path(args.build) / "signoff" / name / "report.json").read_text())
        items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
        missing = [key for key in ("setup/func/SS", "hold/func/FF") if key not in items]
        if missing:
            sys.exit(f"FAIL {name}: no slack item {', '.join(missing)} in its report")

        text = [f"Excerpt of the sign-off output for {name}: {args.title},",
                "notes" + (" and an unjudged lock line" if dropped_lock else "") + " left out, build path shortened",
                "(written by scripts/signoff_excerpt.py).", ""]
        text += block
        text += ["", "Items of the slack check (report.json):"]
        text += [f"{items[key]['status']:<5} {key:<18} {items[key]['text']}" for key in SLACK_ITEMS if key in items]
        (out / f"{name}.txt").write_text("\n".join(text) + "\n")
        print(f"wrote {out / (name + '.txt')}: {block[-1]}")


if __name__ == "__main__":
    main()
