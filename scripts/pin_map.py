#!/usr/bin/env python3
# ============================================================================
# pin_map.py : fixed pin map of a level from a release build
# ============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("pme_top", "pme_slice", "pme_front")
SUPPLIES = ("VDD", "VSS")
FIELDS = ("record", "name", "direction", "layer", "edge", "x", "y", "width", "height", "order")


# ----------------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------------
def read_pins(path):
    """Die and signal pins of a DEF, each pin as its layer and shape in um."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise ValueError(f"{path}: no units, die area or PINS section")
    units = int(units.group(1))
    die = tuple(int(value) for value in die.groups())

    pins = {}
    statements = [chunk.split() for chunk in section.group(2).split(";")]
    statements = [words for words in statements if words and words[0] == "-"]
    if len(statements) != int(section.group(1)):
        raise ValueError(f"{path}: PINS gives {section.group(1)} pins, {len(statements)} found")
    for words in statements:
        name = words[1].replace("\\", "")
        if name in SUPPLIES or "SPECIAL" in words:
            continue
        pin = {"direction": None, "layer": None, "shape": None, "status": None}
        if words.count("LAYER") != 1:
            raise ValueError(f"{path}: pin {name} has {words.count('LAYER')} shapes, one expected")
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
                low = (int(words[index + 3]), int(words[index + 4]))
                high = (int(words[index + 7]), int(words[index + 8]))
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["status"] = word
                location = (int(words[index + 2]), int(words[index + 3]))
                orientation = words[index + 5]
        if pin["status"] is None:
            raise ValueError(f"{path}: pin {name} is not placed")
        if orientation != "N":
            raise ValueError(f"{path}: pin {name} has orientation {orientation}, only N is read")
        pin["shape"] = (location[0] + low[0], location[1] + low[1], location[0] + high[0], location[1] + high[1])
        pins[name] = pin
    return units, die, pins


def edge_of(shape, die):
    """Die edge that a pin shape touches."""
    touching = [edge for edge, on in (("W", shape[0] <= die[0]), ("S", shape[1] <= die[1]),
                                      ("E", shape[2] >= die[2]), ("N", shape[3] >= die[3])) if on]
    return touching[0] if len(touching) == 1 else None


def layout(units, die, pins):
    """Die in um and pin records by name, with their edge and order along it."""
    def um(value):
        return round(value / units, 3)

    problems = []
    placed = []
    for name, pin in pins.items():
        edge = edge_of(pin["shape"], die)
        if edge is None:
            problems.append(f"{name} does not lie on exactly one die edge")
            continue
        shape = pin["shape"]
        along = (shape[0] + shape[2]) if edge in "NS" else (shape[1] + shape[3])
        placed.append((edge, along, name, pin))
    if problems:
        raise ValueError("; ".join(problems))

    records = {}
    order = {}
    for edge, along, name, pin in sorted(placed, key=lambda item: ("NESW".index(item[0]), item[1], item[2])):
        order[edge] = order.get(edge, 0) + 1
        shape = pin["shape"]
        records[name] = {"name": name, "direction": pin["direction"], "layer": pin["layer"], "edge": edge,
                         "x": um((shape[0] + shape[2]) / 2), "y": um((shape[1] + shape[3]) / 2),
                         "width": um(shape[2] - shape[0]), "height": um(shape[3] - shape[1]),
                         "order": order[edge]}
    return (um(die[0]), um(die[1]), um(die[2] - die[0]), um(die[3] - die[1])), records


def def_as_map(path):
    """A DEF's die and pins in the form that read_map gives."""
    return layout(*read_pins(path))


def format_rows(die, records):
    rows = [["die", "", "", "", ""] + [f"{value:.3f}" for value in die] + [""]]
    for record in records.values():
        rows.append(["pin", record["name"], record["direction"], record["layer"], record["edge"]] +
                    [f"{record[key]:.3f}" for key in ("x", "y", "width", "height")] + [str(record["order"])])
    return rows


# ----------------------------------------------------------------------------
# Map files
# ----------------------------------------------------------------------------
def read_map(path):
    """Die and pin records of a map file, as written by this script."""
    die = None
    pins = {}
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines or tuple(lines[0].split(",")) != FIELDS:
        raise ValueError(f"{path}: no header line {','.join(FIELDS)}")
    for number, line in enumerate(lines[1:], 2):
        values = line.split(",")
        if len(values) != len(FIELDS):
            raise ValueError(f"{path}: record {number} has {len(values)} fields")
        record = dict(zip(FIELDS, values))
        kind = record.pop("record")
        try:
            if kind == "die":
                die = tuple(float(record[key]) for key in ("x", "y", "width", "height"))
            elif kind == "pin":
                if record["name"] in pins:
                    raise ValueError(f"{path}: {record['name']} is mapped twice")
                for key in ("x", "y", "width", "height"):
                    record[key] = float(record[key])
                record["order"] = int(record["order"])
                pins[record["name"]] = record
            else:
                raise ValueError(f"{path}: record {number} is neither die nor pin")
        except ValueError as error:
            raise ValueError(f"{path}: record {number}: {error}") from None
    if die is None:
        raise ValueError(f"{path}: no die record")
    return die, pins


def digest(path):
    return hashlib.sha1(Path(path).read_bytes()).hexdigest()


# ----------------------------------------------------------------------------
# Map of a new outline
# ----------------------------------------------------------------------------
def scaled(die, records, width, height, pitch):
    """Pins of a map moved onto a die of another size.

    Each pin keeps its edge, layer, shape and order, and its place as a share
    of its edge. The centre stays on the same track grid, whose phase is read
    from the pin's old place, and a pin on the north or east edge keeps its
    distance from that edge.
    """
    scale = {"x": width / die[2], "y": height / die[3]}
    moved = {}
    for name, record in records.items():
        record = dict(record)
        along = "x" if record["edge"] in "NS" else "y"
        across = "y" if along == "x" else "x"
        phase = round(record[along] % pitch, 3)
        record[along] = round(round((record[along] * scale[along] - phase) / pitch) * pitch + phase, 3)
        if record["edge"] == "N":
            record["y"] = round(record["y"] + height - die[3], 3)
        elif record["edge"] == "E":
            record["x"] = round(record["x"] + width - die[2], 3)
        moved[name] = record

    problems = []
    for edge in "NESW":
        along = "x" if edge in "NS" else "y"
        size = "width" if along == "x" else "height"
        placed = sorted((record for record in moved.values() if record["edge"] == edge), key=lambda r: r["order"])
        for first, second in zip(placed, placed[1:]):
            gap = second[along] - first[along] - (first[size] + second[size]) / 2
            if gap < pitch / 2:
                problems.append(f"{first['name']} and {second['name']} on the {edge} edge are "
                                f"{second[along] - first[along]:.3f} um apart")
        limit = width if along == "x" else height
        for record in placed:
            if record[along] - record[size] / 2 < 0 or record[along] + record[size] / 2 > limit:
                problems.append(f"{record['name']} leaves the {edge} edge")
    if problems:
        raise ValueError("; ".join(problems[:4]))
    return (die[0], die[1], width, height), moved


def write_map(output, level, header, die, records):
    rule = "# " + "=" * 76
    lines = [
        rule,
        f"# {output.name} : {header[0]}",
        rule,
        "# Generated file, do not edit. Written by",
        *header[1:],
        "# Pin x and y give the centre of the pin shape, the die's its lower-left",
        "# corner. Order counts along each edge from its west or south end.",
        ",".join(FIELDS),
        *[",".join(row) for row in format_rows(die, records)],
    ]
    output.write_text("\n".join(lines) + "\n")


def shown_path(path):
    path = Path(path)
    return path.resolve().relative_to(ROOT) if path.resolve().is_relative_to(ROOT) else path


def report(output, records):
    counts = {}
    for record in records.values():
        counts[record["edge"]] = counts.get(record["edge"], 0) + 1
    print(f"{shown_path(output)}: {len(records)} pins, " +
          ", ".join(f"{edge} {counts[edge]}" for edge in "NESW" if edge in counts))


def main():
    parser = argparse.ArgumentParser(description="Write the fixed pin map of a level from a release build.")
    parser.add_argument("level", choices=LEVELS)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--build", help="build folder of the release, holding LEVEL/final.def")
    source.add_argument("--def", dest="defs", action="append", metavar="DEF",
                        help="DEF that gives the pins, once for each (all must agree)")
    source.add_argument("--from-map", metavar="MAP", help="map whose pins are moved onto the die of --die")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die of the new map in um")
    parser.add_argument("--pitch", type=float, default=0.048, help="track pitch of the pin layers in um")
    parser.add_argument("--release", required=True, help="release name and commit, as the header gives them")
    parser.add_argument("-o", "--output", required=True, help="map file to write")
    arguments = parser.parse_args()

    output = Path(arguments.output)
    if arguments.from_map:
        if not arguments.die:
            print("pin_map.py: --from-map needs --die", file=sys.stderr)
            return 1
        try:
            die, records = scaled(*read_map(arguments.from_map), *arguments.die, arguments.pitch)
        except (OSError, ValueError) as error:
            print(f"pin_map.py: {error}", file=sys.stderr)
            return 1
        header = [f"{arguments.level} pins of {arguments.release}",
                  f"#   python3 scripts/pin_map.py {arguments.level} --from-map {shown_path(arguments.from_map)} "
                  f"--die {arguments.die[0]:.3f} {arguments.die[1]:.3f} --release '{arguments.release}' "
                  f"-o {shown_path(output)}",
                  f"# from {shown_path(arguments.from_map)}, sha1 {digest(arguments.from_map)}, each pin kept at its",
                  "# share of its edge on the track grid."]
        write_map(output, arguments.level, header, die, records)
        report(output, records)
        return 0

    if arguments.defs:
        sources = [Path(path) for path in arguments.defs]
    else:
        sources = [Path(arguments.build) / arguments.level / name for name in ("final.def", "3_place.def")]
    readings = []
    for source in sources:
        if not source.exists():
            print(f"pin_map.py: no {source}", file=sys.stderr)
            return 1
        try:
            readings.append(read_pins(source))
        except ValueError as error:
            print(f"pin_map.py: {error}", file=sys.stderr)
            return 1

    # Placed and final views must agree
    (units, die, pins), *others = readings
    for source, (other_units, other_die, other_pins) in zip(sources[1:], others):
        moved = sorted(name for name in set(pins) | set(other_pins)
                       if name not in pins or name not in other_pins or
                       (pins[name]["layer"], pins[name]["shape"]) !=
                       (other_pins[name]["layer"], other_pins[name]["shape"]))
        if other_units != units or other_die != die or moved:
            print(f"pin_map.py: {source} differs from {sources[0]} (die or {len(moved)} pins, "
                  f"first {moved[:3]})", file=sys.stderr)
            return 1

    try:
        die_um, records = layout(units, die, pins)
    except ValueError as error:
        print(f"pin_map.py: {sources[0]}: {error}", file=sys.stderr)
        return 1

    if arguments.defs:
        header = [f"{arguments.level} pins of {arguments.release}",
                  f"#   python3 scripts/pin_map.py {arguments.level} " +
                  " ".join(f"--def {shown_path(source)}" for source in sources) +
                  f" --release '{arguments.release}' -o {shown_path(output)}",
                  *[f"#   {source.name:<20} sha1 {digest(source)}" for source in sources]]
        write_map(output, arguments.level, header, die_um, records)
        report(output, records)
        return 0

    shown = output.resolve().relative_to(ROOT) if output.resolve().is_relative_to(ROOT) else output
    rule = "# " + "=" * 76
    lines = [
        rule,
        f"# {output.name} : {arguments.level} pins of release {arguments.release.split()[0]}",
        rule,
        "# Generated file, do not edit. Written by",
        f"#   python3 scripts/pin_map.py {arguments.level} --build RELEASE_BUILD "
        f"--release '{arguments.release}' -o {shown}",
        f"# from {arguments.level}/final.def and {arguments.level}/3_place.def of the release "
        f"{arguments.release} build,",
        *[f"#   {source.name:<12} sha1 {digest(source)}" for source in sources],
        "# Pin x and y give the centre of the pin shape, the die's its lower-left",
        "# corner. Order counts along each edge from its west or south end.",
        ",".join(FIELDS),
        *[",".join(row) for row in format_rows(die_um, records)],
    ]
    output.write_text("\n".join(lines) + "\n")
    counts = {}
    for record in records.values():
        counts[record["edge"]] = counts.get(record["edge"], 0) + 1
    print(f"{shown}: {len(records)} pins, " + ", ".join(f"{edge} {counts[edge]}" for edge in "NESW" if edge in counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
