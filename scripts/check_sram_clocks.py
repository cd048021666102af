#!/usr/bin/env python3
# ============================================================================
# check_sram_clocks.py : every SRAM clocked through its own gate
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SRAMS = {"pme_slice": 8, "pme_front": 3}
TIE = re.compile(r"^TIE(HI|LO)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    statement = []
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("NETS "):
            section = "nets"
            continue
        if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "components":
            match = re.match(r"^- (\S+) (\S+)", text)
            if not match:
                sys.exit(f"{path}: unreadable component: {text[:80]}")
            masters[unescape(match.group(1))] = match.group(2)
        else:
            match = re.match(r"^- (\S+)", text)
            if not match:
                sys.exit(f"{path}: unreadable net: {text[:80]}")
            head = text.split("+", 1)[0]
            pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            nets[unescape(match.group(1))] = pins
    if not masters or not nets:
        sys.exit(f"{path}: no components or no nets")
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description="Check that each SRAM clock pin is driven by its wrapper's gate.")
    parser.add_argument("level", choices=sorted(SRAMS))
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    masters, nets = read_def(arguments.def_file)
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    failures = []
    srams = sorted(name for name, master in masters.items() if master.startswith("fakeram"))
    if len(srams) != SRAMS[arguments.level]:
        failures.append(f"{len(srams)} SRAMs, {SRAMS[arguments.level]} expected")

    for sram in srams:
        gate = re.sub(r"u_macro$", "u_clock_gate.u_icg", sram)
        net = net_of.get((sram, "clk"))
        if net is None:
            failures.append(f"{sram}: clk is not connected")
            continue
        others = [(inst, pin) for inst, pin in nets[net] if inst != sram]
        if others != [(gate, "GCLK")]:
            failures.append(f"{sram}: clk net {net} is driven by {others}, not by {gate} alone")
            continue
        if not masters.get(gate, "").startswith("ICG"):
            failures.append(f"{gate}: master {masters.get(gate)} is not a clock gate")
            continue
        enable = net_of.get((gate, "ENA"))
        sources = [inst for inst, _ in nets.get(enable, []) if inst != gate]
        if enable is None or not sources or all(TIE.match(masters.get(inst, "")) for inst in sources):
            failures.append(f"{gate}: enable {enable} is unconnected or tied")
            continue
        clock = net_of.get((gate, "CLK"))
        if clock is None:
            failures.append(f"{gate}: CLK is not connected")
            continue
        print(f"pass {sram}: clocked by {gate} from {clock}, enabled by {enable}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"SRAM clocks: {len(srams)} of {len(srams)} SRAMs clocked through their own gates")


if __name__ == "__main__":
    main()
