#!/usr/bin/env python3
# ============================================================================
# buffer_counts.py : hold, clock and repair buffers per level
# ============================================================================

import argparse
import re
import sys
from datetime import datetime, timezone
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEVELS = ("pme_slice", "pme_front", "pme_top")
STAGES = (("placed", "3_place.def"), ("final", "final.def"))

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
BLOCK = re.compile(r"^pme_")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
SRAM_CLOCK = re.compile(r"^clkbuf_sram_|\.u_clock_gate\.u_icg$")

# ----------------------------------------------------------------------------
# Categories
# ----------------------------------------------------------------------------
# First match wins. Spare cells and their ties are counted apart from the
# design's own cells. Names are those the flow gives to the cells it inserts:
# hold repair (hold), the tree builder (clkbuf, clkinv), the top's trunk and
# its delay buffers, and the repair steps. Each SRAM's own clock gate
# (u_clock_gate.u_icg in its wrapper) counts as SRAM clock, as did the SRAM
# clock buffers (clkbuf_sram) of the earlier flow.
CLOCK_CATEGORIES = ("clock tree", "SRAM clock", "clock trunk", "clock delay", "other on clock")
CATEGORIES = (
    ("spare",          lambda name, master, clocked: name.startswith("spare_")),
    ("hold",           lambda name, master, clocked: re.match(r"^hold\d+$", name)),
    ("SRAM clock",     lambda name, master, clocked: SRAM_CLOCK.search(name)),
    ("clock tree",     lambda name, master, clocked: re.match(r"^clk(buf|inv)_", name)),
    ("clock trunk",    lambda name, master, clocked: re.match(r"^clock_(trunk|centre)", name)),
    ("clock delay",    lambda name, master, clocked: re.match(r"^(clock|gate)_delay\d+$", name)),
    ("other on clock", lambda name, master, clocked: clocked and REPEATER.match(master)),
    ("repair",         lambda name, master, clocked:
        re.match(r"^(rebuffer|load_slew|max_length|wire|split|max_cap|fanout)\d+$", name)),
    ("port",           lambda name, master, clocked: re.match(r"^(input|output)\d+$", name)),
    ("remapped gate",  lambda name, master, clocked: re.match(r"^remap\d+$", name)),
    ("logic",          lambda name, master, clocked: True),
)


def category(name, master, clocked=False):
    for label, test in CATEGORIES:
        if test(name, master, clocked):
            return label
    return "logic"


def kind_of(master):
    if FILL.match(master):
        return "fill"
    if TAP.match(master):
        return "tap"
    if STANDARD_CELL.search(master):
        return "cell"
    if MACRO.match(master):
        return "macro"
    if BLOCK.match(master):
        return "block"
    return None


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def statements(lines):
    """Statements of one DEF section, joined across lines."""
    parts = []
    for line in lines:
        parts.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []
    if parts and " ".join(parts).strip():
        raise ValueError(f"unterminated statement: {' '.join(parts)[:80]}")


def read_def(path):
    """Die, placed components and the repeaters that drive clock nets."""
    units = None
    die = None
    components = {}
    clocked = set()
    declared = None
    section = None
    pending = []

    def component(text):
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"unparsed component: {text.strip()[:80]}")
        entry = {"master": words[2], "status": None, "x": None, "y": None, "orientation": None,
                 "source": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTATIONS:
                    raise ValueError(f"unparsed placement: {text.strip()[:80]}")
                entry.update(status=word, x=int(words[index + 2]) / units, y=int(words[index + 3]) / units,
                             orientation=words[index + 5])
            elif word == "SOURCE":
                entry["source"] = words[index + 1]
        components[words[1]] = entry

    def net(text):
        head = text.split("+", 1)
        if not re.search(r"\+\s*USE\s+CLOCK\b", text):
            return
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
            if pin == "Y":
                clocked.add(owner)

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4 or units is None:
                        raise ValueError(f"unparsed die area: {line.strip()}")
                    die = [value / units for value in numbers]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    if words[0] == "COMPONENTS":
                        declared = int(words[1])
                    pending = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                handler = component if section == "COMPONENTS" else net
                for text in statements(pending):
                    handler(text)
                section = None
                continue
            pending.append(line)

    if units is None or die is None:
        raise ValueError("no UNITS or DIEAREA")
    if declared is None or declared != len(components):
        raise ValueError(f"COMPONENTS declares {declared}, {len(components)} read")
    return {"units": units, "die": die, "components": components, "clocked": clocked}


def tally(design):
    """Cell count per category, with taps, fill, macros and blocks apart."""
    counts = {label: 0 for label, _ in CATEGORIES}
    counts.update(tap=0, fill=0, macro=0, block=0, cells=0, with_spares=0)
    unknown = set()
    for name, entry in design["components"].items():
        kind = kind_of(entry["master"])
        if kind is None:
            unknown.add(entry["master"])
        elif kind == "cell":
            label = category(name, entry["master"], name in design["clocked"])
            counts[label] += 1
            counts["with_spares"] += 1
            if label != "spare":
                counts["cells"] += 1
        else:
            counts[kind] += 1
    return counts, unknown


def stamp(path):
    moment = datetime.fromtimestamp(Path(path).stat().st_mtime, timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


def relative(path):
    path = Path(path).absolute()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
ROWS = (
    ("hold",           "hold buffers"),
    ("clock tree",     "clock tree buffers and inverters"),
    ("SRAM clock",     "SRAM clock gates and buffers"),
    ("clock trunk",    "clock trunk inverters"),
    ("clock delay",    "clock delay buffers"),
    ("other on clock", "other repeaters on clock nets"),
    ("repair",         "repair buffers"),
    ("port",           "port buffers"),
    ("remapped gate",  "gates remapped by repair"),
    ("logic",          "other cells"),
    ("cells",          "cells without taps, fill and spares"),
    ("spare",          "spare cells and their ties"),
    ("with_spares",    "cells with spares"),
    ("macro",          "SRAM macros"),
    ("block",          "partition instances"),
    ("tap",            "taps and end caps"),
)


def main():
    parser = argparse.ArgumentParser(description="Count hold, clock and repair buffers in the DEFs of every level.")
    parser.add_argument("--build", default=str(ROOT / "build"), help="folder holding LEVEL/3_place.def and LEVEL/final.def")
    arguments = parser.parse_args()

    columns = []
    for level in LEVELS:
        for stage, file_name in STAGES:
            columns.append((level, stage, Path(arguments.build) / level / file_name))
    missing = [str(path) for _, _, path in columns if not path.exists()]
    if missing:
        print(f"missing {' '.join(missing)}", file=sys.stderr)
        return 1

    command = "python3 scripts/buffer_counts.py" + "".join(f" {word}" for word in sys.argv[1:])
    sources = ", ".join(f"{relative(path)} ({stamp(path)})" for _, _, path in columns)
    print(f"Made by {command} from {sources}.")
    print()

    results = []
    failed = False
    for level, stage, path in columns:
        try:
            counts, unknown = tally(read_def(path))
        except (ValueError, IndexError) as error:
            print(f"{path}: {error}", file=sys.stderr)
            return 1
        if unknown:
            print(f"{path}: unknown masters {' '.join(sorted(unknown))}", file=sys.stderr)
            failed = True
        results.append(counts)

    label_width = max(len(text) for _, text in ROWS)
    header = f"{'':<{label_width}}" + "".join(f"  {level:>10}" for level, _, _ in columns)
    stages = f"{'':<{label_width}}" + "".join(f"  {stage:>10}" for _, stage, _ in columns)
    print(header)
    print(stages)
    print("-" * len(header))
    for key, text in ROWS:
        if key == "cells":
            print("-" * len(header))
        print(f"{text:<{label_width}}" + "".join(f"  {counts[key]:>10}" for counts in results))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
