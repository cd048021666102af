#!/usr/bin/env python3
# ============================================================================
# clock_tree_check.py : insertion, skew and mean arrival across levels
# ============================================================================

import argparse
import csv
import sys
from pathlib import Path

INSERTION_LIMIT = 600.0
SKEW_LIMIT = 100.0
PORT_WINDOW = 30.0
MEAN_AGREEMENT = 10.0
CORNERS = ("slow", "fast")


def read_sinks(path):
    with open(path) as table:
        return [{"pin": row["pin"], "level": row["level"], "port": row["port"] == "1",
                 "arrival": float(row["arrival_ps"]),
                 "middle": (float(row["arrival_ps"]) + float(row["early_ps"])) / 2}
                for row in csv.DictReader(table, delimiter="\t")]


def main():
    parser = argparse.ArgumentParser(description="Judge the clock arrivals of a flat timing run.")
    parser.add_argument("flat_dir", help="folder of clock_MODE_CORNER.tsv from flat timing")
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    failures = 0
    for corner in CORNERS:
        path = Path(arguments.flat_dir) / f"clock_{arguments.mode}_{corner}.tsv"
        if not path.exists():
            print(f"FAIL {corner:<5} no {path}: flat timing has not run")
            failures += 1
            continue
        try:
            sinks = read_sinks(path)
        except (KeyError, ValueError) as error:
            print(f"FAIL {corner:<5} {path} cannot be read: {error}")
            failures += 1
            continue
        if not sinks:
            print(f"FAIL {corner:<5} no clock sinks in {path}")
            failures += 1
            continue

        print(f"{corner} corner, {len(sinks)} flop and SRAM clock pins")
        print(f"  {'level':<10} {'sinks':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'skew ps':>8}")
        for level in sorted({sink["level"] for sink in sinks}):
            arrivals = [sink["arrival"] for sink in sinks if sink["level"] == level]
            print(f"  {level:<10} {len(arrivals):>6} {min(arrivals):>8.1f} "
                  f"{sum(arrivals) / len(arrivals):>8.1f} {max(arrivals):>8.1f} {max(arrivals) - min(arrivals):>8.1f}")

        arrivals = [sink["arrival"] for sink in sinks]
        latest = max(sinks, key=lambda sink: sink["arrival"])
        earliest = min(sinks, key=lambda sink: sink["arrival"])
        insertion = latest["arrival"]
        skew = insertion - earliest["arrival"]
        passed = insertion <= INSERTION_LIMIT
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {corner:<5} insertion {insertion:.1f} ps at {latest['pin']}, "
              f"limit {INSERTION_LIMIT:.0f}")
        passed = skew <= SKEW_LIMIT
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {corner:<5} skew {skew:.1f} ps, from {earliest['pin']} "
              f"to {latest['pin']}, limit {SKEW_LIMIT:.0f}")

        # Port registers of the top against the mean of the top's own registers
        own = [sink for sink in sinks if sink["level"] == "pme_top"]
        ports = [sink for sink in own if sink["port"]]
        if not own or not ports:
            print(f"FAIL {corner:<5} no port registers of the top found")
            failures += 1
            continue
        mean = sum(sink["arrival"] for sink in own) / len(own)
        worst = max(ports, key=lambda sink: abs(sink["arrival"] - mean))
        offset = worst["arrival"] - mean
        passed = abs(offset) <= PORT_WINDOW
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {corner:<5} {len(ports)} port registers of the top, "
              f"worst {offset:+.1f} ps from the mean {mean:.1f} ({worst['pin']}), window {PORT_WINDOW:.0f}")

        # The top's port budgets count from the mean of its own registers
        # when it is timed alone, and from the mean of every sink of the die
        # when the levels are timed flat. Both take the mid-point of early
        # and late arrival.
        own_mean = sum(sink["middle"] for sink in own) / len(own)
        die_mean = sum(sink["middle"] for sink in sinks) / len(sinks)
        passed = abs(own_mean - die_mean) <= MEAN_AGREEMENT
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {corner:<5} mean of the top's registers {own_mean:.1f} ps, "
              f"of the die {die_mean:.1f} ps, {own_mean - die_mean:+.1f} ps apart, limit {MEAN_AGREEMENT:.0f}")

    print(f"{failures} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
