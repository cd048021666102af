#!/usr/bin/env python3
# ============================================================================
# frozen_except.py : frozen exceptions from the ECO's list of changes
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write or check the [frozen] except list of a sign-off configuration.")
    parser.add_argument("changes", help="list of changes written by the ECO script")
    parser.add_argument("config", help="sign-off configuration whose except list is replaced")
    parser.add_argument("--check", action="store_true", help="fail if the list differs, change nothing")
    arguments = parser.parse_args()

    removed = []
    with open(arguments.changes) as changes:
        for line in changes:
            kind, _, name = line.strip().partition(" ")
            if kind == "removed":
                removed.append(name)
    if not removed:
        sys.exit(f"{arguments.changes}: no removed cell")

    names = sorted(removed)
    rows = []
    for start in range(0, len(names), 6):
        rows.append("  " + " ".join(f'"{name}",' for name in names[start:start + 6]))
    block = "except = [\n" + "\n".join(rows) + "\n]"

    text = open(arguments.config).read()
    pattern = re.compile(r"^except = \[\n.*?^\]", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"{arguments.config}: expected exactly one 'except = [' block")
    updated = pattern.sub(lambda match: block, text)

    if arguments.check:
        if updated != text:
            sys.exit(f"{arguments.config}: except list differs from {arguments.changes} ({len(removed)} removed cells)")
        print(f"{arguments.config}: except list matches {len(removed)} removed cells")
        return
    with open(arguments.config, "w") as config:
        config.write(updated)
    print(f"{arguments.config}: {len(removed)} removed cells written")


if __name__ == "__main__":
    main()
