#!/usr/bin/env python3
# ============================================================================
# mutant_copy.py : copy of the derivative's RTL with one mutant
# ============================================================================

import argparse
import shutil
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Mutants of sign-off's draws
# ----------------------------------------------------------------------------
# A mutant that sign-off draws in one instance is written into a copy of the
# module under the name pme_slice_open, which only that slice instantiates.
# The lane and bank mutants act in one generate instance of that copy, so
# they are written as a condition on the loop index or the bank parameter.
MUTANTS = {
    "front_busy": {
        "draw": "default seed, mutant 17",
        "slice": None,
        "edits": [
            ("pme_front.sv",
             "      busy_q <= particle_work | gradient_work;",
             "      busy_q <= 1'b0;"),
        ],
    },
    "bank_read_select": {
        "draw": "default seed, mutant 95",
        "slice": 2,
        "edits": [
            ("pme_slice_open.sv",
             "      .density_read    (read_valid_q && read_bank_q == 2'(b)),",
             "      .density_read    (read_valid_q && (b == 0 || read_bank_q == 2'(b))),"),
        ],
    },
    "lane_gate_reset": {
        "draw": "default seed, mutant 98",
        "slice": 0,
        "lane": 0,
        "edits": [
            ("pme_slice_lane_open.sv",
             "    .enable    (partial_valid_q),\n    .reset     (reset),",
             "    .enable    (partial_valid_q),\n    .reset     (MUTATED ? 1'b0 : reset),"),
        ],
    },
    "lane_gate_reset_inverted": {
        "draw": "seed 2, mutant 92",
        "slice": 1,
        "lane": 1,
        "edits": [
            ("pme_slice_lane_open.sv",
             "    .enable    (partial_valid_q),\n    .reset     (reset),",
             "    .enable    (partial_valid_q),\n    .reset     (MUTATED ? rst_n : reset),"),
        ],
    },
    "bank_gather_reset": {
        "draw": "seed 2, mutant 97",
        "slice": 3,
        "bank": 0,
        "edits": [
            ("pme_slice_bank_open.sv",
             "      gather_q  <= '0;",
             "      gather_q  <= MUTATED ? {gather_q[3:1], gather0} : '0;"),
        ],
    },
}

# Sign-off names the weight's multiplexer but not its axis, so each axis has
# a copy of its own
for axis, name in enumerate("xyz"):
    MUTANTS[f"outside_centre_{name}"] = {
        "draw": "seed 2, mutant 6",
        "slice": None,
        "edits": [
            ("pme_front_particle.sv",
             "                   outside_q       ? 16'd0 : centre[a][15:0],",
             f"                   outside_q       ? ((a == {axis}) ? 16'h0200 : 16'd0) : centre[a][15:0],"),
        ],
    }


# The text to change is one or more whole lines, found exactly once
def replace_line(path, before, after):
    text = path.read_text()
    count = text.count(f"\n{before}\n")
    if count != 1:
        sys.exit(f"FAIL the text to change is found {count} times in {path}: {before.strip()}")
    path.write_text(text.replace(f"\n{before}\n", f"\n{after}\n"))


def open_module(rtl, source, name, instance_before, instance_after, parent):
    """Copies a module under a new name and points one instance at it"""
    text = (rtl / source).read_text()
    module = source[:-3]
    if f"\nmodule {module}\n" not in text:
        sys.exit(f"FAIL no module {module} in {source}")
    (rtl / f"{name}.sv").write_text(text.replace(f"\nmodule {module}\n", f"\nmodule {name}\n", 1))
    replace_line(rtl / parent, instance_before, instance_after)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("source", type=Path, help="folder of the merged RTL")
    parser.add_argument("out", type=Path, help="folder of the copy, emptied first")
    args = parser.parse_args()

    mutant = MUTANTS[args.mutant]
    shutil.rmtree(args.out, ignore_errors=True)
    shutil.copytree(args.source, args.out)
    rtl = args.out

    # Slice copy
    if mutant["slice"] is not None:
        number = mutant["slice"]
        open_module(rtl, "pme_slice.sv", "pme_slice_open",
                    f"  pme_slice u_slice{number} (", f"  pme_slice_open u_slice{number} (", "pme_top.sv")

    # Lane copy, mutated in one lane of the slice copy
    if "lane" in mutant:
        open_module(rtl, "pme_slice_lane.sv", "pme_slice_lane_open",
                    "    pme_slice_lane u_lane (",
                    f"    pme_slice_lane_open #(.MUTATED (l == {mutant['lane']})) u_lane (",
                    "pme_slice_open.sv")
        replace_line(rtl / "pme_slice_lane_open.sv", "  logic reset;",
                     "  parameter bit MUTATED = 1'b0;\n\n  logic reset;")

    # Bank copy, mutated in one bank of the slice copy
    if "bank" in mutant:
        open_module(rtl, "pme_slice_bank.sv", "pme_slice_bank_open",
                    "    pme_slice_bank #(", "    pme_slice_bank_open #(", "pme_slice_open.sv")
        replace_line(rtl / "pme_slice_open.sv", "      .BANK (2'(b))",
                     f"      .BANK    (2'(b)),\n      .MUTATED (b == {mutant['bank']})")
        replace_line(rtl / "pme_slice_bank_open.sv", "  parameter logic [1:0] BANK = 2'd0",
                     "  parameter logic [1:0] BANK = 2'd0,\n  parameter bit MUTATED = 1'b0")

    for file, before, after in mutant["edits"]:
        replace_line(rtl / file, before, after)

    print(f"{args.mutant} ({mutant['draw']}) written into {rtl}")


if __name__ == "__main__":
    main()
