#!/usr/bin/env python3
# ============================================================================
# clock_tree_check.py : clock arrival, skew and slew across levels
# ============================================================================

import argparse
import csv
import sys
from pathlib import Path

INSERTION_LIMIT = 600.0
SKEW_LIMIT = 100.0
PARTITION_SKEW_LIMIT = 50.0
SLEW_LIMIT = 60.0
PORT_WINDOW = 30.0
MEAN_AGREEMENT = 10.0
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
PIN_KINDS = ("buffer_in", "gate_in", "logic_in", "data_in", "output", "sink")

# SRAM clock pin ahead of its level's register mean, least and most
SRAM_LEAD = {"slow": (-25.0, 40.0), "fast": (-25.0, 28.0)}


def read_sinks(path):
    with open(path) as table:
        return [{"pin": row["pin"], "level": row["level"], "port": row["port"] == "1",
                 "sram": row["sram"] == "1", "arrival": float(row["arrival_ps"]),
                 "middle": (float(row["arrival_ps"]) + float(row["early_ps"])) / 2,
                 "slew": float(row["slew_ps"])}
                for row in csv.DictReader(table, delimiter="\t")]


def verdict(passed):
    return "PASS" if passed else "FAIL"


def check_sinks(flat_dir, mode):
    failures = 0
    level_means = {}
    for corner in CORNERS:
        path = Path(flat_dir) / f"clock_{mode}_{corner}.tsv"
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

        # Registers and SRAM pins by level
        print(f"{corner} corner, {len(sinks)} flop and SRAM clock pins")
        print(f"  {'level':<10} {'regs':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'skew ps':>8} "
              f"{'srams':>6} {'lead ps':>14} {'all skew':>9}")
        means = {}
        for level in sorted({sink["level"] for sink in sinks}):
            own = [sink for sink in sinks if sink["level"] == level]
            registers = [sink["arrival"] for sink in own if not sink["sram"]]
            if not registers:
                print(f"FAIL {corner:<5} no registers at {level}")
                failures += 1
                continue
            mean = sum(registers) / len(registers)
            means[level] = mean
            level_means.setdefault(corner, {})[level] = mean
            leads = [mean - sink["arrival"] for sink in own if sink["sram"]]
            lead = f"{min(leads):.1f} to {max(leads):.1f}" if leads else "-"
            every = [sink["arrival"] for sink in own]
            print(f"  {level:<10} {len(registers):>6} {min(registers):>8.1f} {mean:>8.1f} {max(registers):>8.1f} "
                  f"{max(registers) - min(registers):>8.1f} {len(leads):>6} {lead:>14} "
                  f"{max(every) - min(every):>9.1f}")

        arrivals = [sink["arrival"] for sink in sinks]
        latest = max(sinks, key=lambda sink: sink["arrival"])
        earliest = min(sinks, key=lambda sink: sink["arrival"])
        insertion = latest["arrival"]
        skew = insertion - earliest["arrival"]
        passed = insertion <= INSERTION_LIMIT
        failures += not passed
        print(f"{verdict(passed)} {corner:<5} insertion {insertion:.1f} ps at {latest['pin']}, "
              f"limit {INSERTION_LIMIT:.0f}")
        passed = skew <= SKEW_LIMIT
        failures += not passed
        print(f"{verdict(passed)} {corner:<5} skew {skew:.1f} ps, from {earliest['pin']} "
              f"to {latest['pin']}, limit {SKEW_LIMIT:.0f}")

        # Registers of each partition, SRAM pins left out
        for level in sorted(means):
            if level == "pme_top":
                continue
            registers = [sink["arrival"] for sink in sinks if sink["level"] == level and not sink["sram"]]
            spread = max(registers) - min(registers)
            passed = spread <= PARTITION_SKEW_LIMIT
            failures += not passed
            print(f"{verdict(passed)} {corner:<5} {level} registers spread {spread:.1f} ps, "
                  f"limit {PARTITION_SKEW_LIMIT:.0f}")

        # SRAM pins ahead of their level's registers
        low, high = SRAM_LEAD[corner]
        srams = [sink for sink in sinks if sink["sram"] and sink["level"] in means]
        if not srams:
            print(f"FAIL {corner:<5} no SRAM clock pins found")
            failures += 1
        else:
            leads = sorted((means[sink["level"]] - sink["arrival"], sink["pin"]) for sink in srams)
            outside = [(lead, pin) for lead, pin in leads if not low <= lead <= high]
            passed = not outside
            failures += not passed
            text = (f"{verdict(passed)} {corner:<5} {len(srams)} SRAM clock pins {leads[0][0]:.1f} to "
                    f"{leads[-1][0]:.1f} ps ahead of their level's register mean, budget {low:.0f} to {high:.0f}")
            if outside:
                text += f"; {len(outside)} outside, " + ", ".join(f"{pin} {lead:+.1f}" for lead, pin in outside[:4])
            print(text)

        # Slew at every register and SRAM clock pin
        over = sorted((sink for sink in sinks if sink["slew"] > SLEW_LIMIT), key=lambda sink: -sink["slew"])
        worst = max(sinks, key=lambda sink: sink["slew"])
        passed = not over
        failures += not passed
        text = (f"{verdict(passed)} {corner:<5} clock slew {worst['slew']:.1f} ps at worst ({worst['pin']}), "
                f"limit {SLEW_LIMIT:.0f}")
        if over:
            text += f"; {len(over)} pins over, " + ", ".join(f"{sink['pin']} {sink['slew']:.1f}" for sink in over[:4])
        print(text)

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
        print(f"{verdict(passed)} {corner:<5} {len(ports)} port registers of the top, "
              f"worst {offset:+.1f} ps from the mean {mean:.1f} ({worst['pin']}), window {PORT_WINDOW:.0f}")

        # The top's port budgets count from the mean of its own registers
        # when it is timed alone, and from the mean of every sink of the die
        # when the levels are timed flat. Both take the mid-point of early
        # and late arrival.
        own_mean = sum(sink["middle"] for sink in own) / len(own)
        die_mean = sum(sink["middle"] for sink in sinks) / len(sinks)
        passed = abs(own_mean - die_mean) <= MEAN_AGREEMENT
        failures += not passed
        print(f"{verdict(passed)} {corner:<5} mean of the top's registers {own_mean:.1f} ps, "
              f"of the die {die_mean:.1f} ps, {own_mean - die_mean:+.1f} ps apart, limit {MEAN_AGREEMENT:.0f}")

    # Front end against the slices across corners
    offsets = {}
    for corner, means in level_means.items():
        slices = [mean for level, mean in means.items() if level.startswith("u_slice")]
        if "u_front" in means and slices:
            offsets[corner] = means["u_front"] - sum(slices) / len(slices)
    if len(offsets) == len(CORNERS):
        print("front end's register mean after the slices': " +
              ", ".join(f"{corner} {offset:+.1f} ps" for corner, offset in offsets.items()) +
              f", swing {offsets['slow'] - offsets['fast']:+.1f} ps")
    return failures


def read_network(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    pins = []
    for row in rows:
        if row["kind"] not in PIN_KINDS or not row["pin"] or not row["level"]:
            raise ValueError(f"unknown row {row}")
        slew = None if row["slew_max_ps"] == "none" else float(row["slew_max_ps"])
        pins.append({"pin": row["pin"], "level": row["level"], "cell": row["cell"],
                     "kind": row["kind"], "slew": slew})
    return pins


def check_network(flat_dir, mode, corner):
    path = Path(flat_dir) / f"clock_pins_{mode}_{corner}.tsv"
    sink_path = Path(flat_dir) / f"clock_{mode}_{corner}.tsv"
    if not path.exists():
        print(f"FAIL {corner:<5} no {path}: flat timing has not traced the clock network")
        return 1
    try:
        pins = read_network(path)
        sinks = read_sinks(sink_path)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL {corner:<5} clock network of {path} cannot be read: {error}")
        return 1
    if not pins:
        print(f"FAIL {corner:<5} no clock network pins in {path}")
        return 1

    failures = 0

    # The trace must hold every sink of the sink table
    traced = {pin["pin"] for pin in pins if pin["kind"] == "sink"}
    missed = [sink["pin"] for sink in sinks if sink["pin"] not in traced]
    if missed:
        print(f"FAIL {corner:<5} {len(missed)} sinks of {sink_path.name} not in the traced network, "
              + ", ".join(missed[:4]))
        failures += 1

    # Worst pin of each level and kind
    print(f"{corner} corner, {len(pins)} clock network pins")
    print(f"  {'level':<10} {'kind':<10} {'pins':>6} {'over':>5} {'worst ps':>9}  worst pin")
    timed = [pin for pin in pins if pin["slew"] is not None]
    for level in sorted({pin["level"] for pin in pins}):
        for kind in PIN_KINDS:
            group = [pin for pin in timed if pin["level"] == level and pin["kind"] == kind]
            if not group:
                continue
            worst = max(group, key=lambda pin: pin["slew"])
            over = sum(pin["slew"] > SLEW_LIMIT for pin in group)
            print(f"  {level:<10} {kind:<10} {len(group):>6} {over:>5} {worst['slew']:>9.1f}  "
                  f"{worst['pin']} ({worst['cell']})")

    untimed = [pin for pin in pins if pin["slew"] is None]
    if untimed:
        print(f"FAIL {corner:<5} {len(untimed)} clock network pins have no slew, "
              + ", ".join(pin["pin"] for pin in untimed[:4]))
        failures += 1
    if not timed:
        return failures + 1

    over = sorted((pin for pin in timed if pin["slew"] > SLEW_LIMIT), key=lambda pin: -pin["slew"])
    worst = max(timed, key=lambda pin: pin["slew"])
    passed = not over
    failures += not passed
    text = (f"{verdict(passed)} {corner:<5} clock network slew {worst['slew']:.1f} ps at worst "
            f"({worst['pin']}), {len(timed)} pins, limit {SLEW_LIMIT:.0f}")
    if over:
        text += f"; {len(over)} pins over, " + ", ".join(f"{pin['pin']} {pin['slew']:.1f}" for pin in over[:5])
    print(text)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Judge the clock arrivals and slews of a flat timing run.")
    parser.add_argument("flat_dir", help="folder of clock_MODE_CORNER.tsv and clock_pins_MODE_CORNER.tsv")
    parser.add_argument("--mode", action="append", choices=MODES,
                        help="mode to judge, once for each; every mode by default")
    arguments = parser.parse_args()

    failures = 0
    for mode in arguments.mode or MODES:
        print(f"{mode} mode")
        failures += check_sinks(arguments.flat_dir, mode)
        for corner in CORNERS:
            failures += check_network(arguments.flat_dir, mode, corner)

    print(f"{failures} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
