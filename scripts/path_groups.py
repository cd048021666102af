#!/usr/bin/env python3
# ============================================================================
# path_groups.py : worst paths grouped by start and end registers
# ============================================================================
"""Group 'path SLACK START END' lines by register group and print the worst."""

import argparse
import re
import sys

INDEX = re.compile(r"\\?\[\d+\\?\]")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
PIN = re.compile(r"/(D|SI|SE|ENA|CLK|Q|QN|A|B)$")


def group_of(name):
    """Register or port group: indices as [], the register suffix and pin dropped."""
    name = SUFFIX.sub("", PIN.sub("", name))
    return INDEX.sub("[]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="+")
    parser.add_argument("--below", type=float, default=100.0, help="slack in ps under which paths are listed")
    parser.add_argument("--rows", type=int, default=12)
    arguments = parser.parse_args()

    groups = {}
    for path in arguments.report:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 4 or words[0] != "path":
                    continue
                slack = float(words[1])
                if slack >= arguments.below:
                    continue
                key = (group_of(words[2]), group_of(words[3]))
                worst, count = groups.get(key, (slack, 0))
                groups[key] = (min(worst, slack), count + 1)
    if not groups:
        print(f"no path below {arguments.below:.1f} ps")
        return 1
    print(f"{'slack ps':>9} {'ends':>5}  start -> end")
    for (start, end), (worst, count) in sorted(groups.items(), key=lambda item: item[1][0])[:arguments.rows]:
        print(f"{worst:>9.1f} {count:>5}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
