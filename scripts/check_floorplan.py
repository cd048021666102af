#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed levels held to the floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import pin_map  # noqa: E402

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

LEVELS = ("pme_slice", "pme_front", "pme_top")
PARTITIONS = ("pme_slice", "pme_front")

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Utilization is taken as the sign-off figure, cells, taps and macros over
# the core. The outlines are snapped to 8 sites by 2 rows, which moves it by
# under 0.3 points, and placement repair adds a few buffers, so a point
# either way is allowed.
UTILIZATION = {"pme_slice": 52.0, "pme_front": 54.0}
UTILIZATION_TOLERANCE = 1.0

CHANNEL_LIMIT = 12.0
# The die is twice its height to within two grid steps, since the height
# is rounded to the grid before it is doubled.
OUTLINE_TOLERANCE = 0.002

SIGNAL_LAYER = {"pme_slice": "M5", "pme_front": "M5", "pme_top": "M7"}
SUPPLY_LAYER = {"pme_slice": "M5", "pme_front": "M5", "pme_top": "M9"}

SCAN_CHAINS = {
    "pme_slice": [(f"scan_in[{i}]", f"scan_out[{i}]") for i in range(4)],
    "pme_front": [(f"scan_in[{i}]", f"scan_out[{i}]") for i in range(4)],
    "pme_top": [(f"scan_in[{i}]", f"scan_out[{i}]") for i in (20, 21)],
}
# Top scan ports that pass straight to a partition's own chains
SCAN_PASS = [(f"u_slice{s}", 4 * s) for s in range(4)] + [("u_front", 16)]

# Registers that stay off the chains, with the reason
SCAN_EXEMPT = {
    "pme_top": ("u_reset_sync.", "the reset synchronizer, whose flops have an asynchronous reset"),
}
# Spare flops in every level, which a metal fix stitches in when it uses one
SPARE_PREFIX = "spare_"

# Pin edges: first matching pattern wins
PIN_EDGES = {
    "pme_slice": [("*", "N")],
    "pme_front": [("particle_*", "W"), ("potential_*", "N"), ("*", "E")],
    "pme_top": [
        ("clk", "SW"), ("rst_n", "SW"),
        ("particle_*", "W"), ("force_*", "W"),
        ("density_*", "N"), ("potential_*", "N"),
        ("reg_*", "S"), ("scan_*", "S"),
    ],
}
# A corner pin lies within the edge channel's reach of the corner
CORNER_REACH = 12.0

# Every level keeps the pins of release 1.0, as its map gives them. The top
# also checks the partition views it was placed with against their maps.
PIN_MAPS = {level: ROOT / "flow" / level / "pin_map.csv" for level in LEVELS}
MAP_TOLERANCE = 0.0005

# Macro orientations by master, or by instance at the top
MACRO_ORIENTATION = {
    "pme_slice": {"fakeram_256x128": "MY", "fakeram_256x64": "R0"},
    "pme_front": {"fakeram_256x64": "MY"},
}
SLICE_QUADRANTS = {
    "u_front": ("west", "R0"),
    "u_slice0": ("south-west", "R0"),
    "u_slice1": ("south-east", "MY"),
    "u_slice2": ("north-west", "MX"),
    "u_slice3": ("north-east", "R180"),
}

DEF_ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                   "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

FILL_PATTERN = re.compile(r"^(FILLER|DECAP)")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Size, class, pin directions and pin shapes of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "shapes": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                    masters[name]["shapes"][pin] = []
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    values = words[3:] if words[1] == "MASK" else words[1:]
                    masters[name]["shapes"][pin].append((layer, tuple(float(v) for v in values[:4])))
    return masters


def def_statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    statements = []
    for chunk in match.group(1).split(";"):
        words = chunk.split()
        if words and words[0] == "-":
            statements.append(words[1:])
    return statements


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))

    components = {}
    for words in def_statements(text, "COMPONENTS"):
        name, master = unescape(words[0]), words[1]
        status, x, y, orientation = None, None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                x, y = int(words[index + 2]) / units, int(words[index + 3]) / units
                orientation = DEF_ORIENTATION.get(words[index + 5], words[index + 5])
        components[name] = {"master": master, "status": status, "x": x, "y": y,
                            "orientation": orientation}

    pins = {}
    for words in def_statements(text, "PINS"):
        name = unescape(words[0])
        pin = {"net": None, "layer": None, "x": None, "y": None, "direction": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["x"] = int(words[index + 2]) / units
                pin["y"] = int(words[index + 3]) / units
        pins[name] = pin

    nets = {}
    for words in def_statements(text, "NETS"):
        name = unescape(words[0])
        connections = []
        index = 1
        while index + 3 < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        nets[name] = connections

    supply_layers = set()
    special = re.search(r"^SPECIALNETS\b.*?;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER|RECT|POLYGON)\s+(M\d+)", special.group(1)):
            supply_layers.add(match.group(1))

    signal_layers = set()
    for match in re.finditer(r"^NETS\b.*?;(.*?)^END NETS", text, re.S | re.M):
        for layer in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)", match.group(1)):
            signal_layers.add(layer.group(1))

    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "supply_layers": supply_layers, "signal_layers": signal_layers}


def expanded(text, settings):
    """Text with each $(NAME) of a plain setting replaced by its value."""
    return re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)",
                  lambda match: settings.get(match.group(1), match.group(0)), text)


def read_make_settings(path, settings=None):
    """Plain assignments of a make file and the files it includes."""
    settings = {} if settings is None else settings
    path = Path(path)
    lines = path.read_text().replace("\\\n", " ").splitlines()
    for line in lines:
        line = line.split("#", 1)[0].strip()
        include = re.match(r"^-?include\s+(.+)$", line)
        if include:
            target = include.group(1).replace("$(dir $(lastword $(MAKEFILE_LIST)))", f"{path.parent}/")
            target = expanded(target, settings)
            if "$" not in target and Path(target).exists():
                read_make_settings(target, settings)
            continue
        match = re.match(r"^(?:override\s+)?(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = value.replace("$(abspath $(dir $(lastword $(MAKEFILE_LIST))))", str(path.parent))
        value = expanded(value, settings)
        if operator == "?=" and name in settings:
            continue
        if operator == "+=":
            settings[name] = (settings.get(name, "") + " " + value).strip()
        else:
            settings[name] = value
    return settings


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def channels(boxes, core):
    """Gap from each side of each box to the nearest facing box or core edge."""
    found = {}
    for name, box in boxes.items():
        for side in "WESN":
            gap, neighbour = None, "core edge"
            if side == "W":
                gap = box[0] - core[0]
            elif side == "E":
                gap = core[2] - box[2]
            elif side == "S":
                gap = box[1] - core[1]
            else:
                gap = core[3] - box[3]
            for other, other_box in boxes.items():
                if other == name:
                    continue
                if side in "WE" and overlap(box[1], box[3], other_box[1], other_box[3]) <= 0:
                    continue
                if side in "SN" and overlap(box[0], box[2], other_box[0], other_box[2]) <= 0:
                    continue
                distance = {"W": box[0] - other_box[2], "E": other_box[0] - box[2],
                            "S": box[1] - other_box[3], "N": other_box[1] - box[3]}[side]
                if 0 <= distance < gap:
                    gap, neighbour = distance, other
            key = tuple(sorted((name, neighbour))) if neighbour != "core edge" else (name, side)
            found[key] = round(gap, 4)
    return found


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def item(self, level, name, passed, text):
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'} {level:<9} {name:<13} {text}")


def core_of(level, design, settings):
    core = settings.get("CORE_AREA", "")
    values = core.split()
    if len(values) == 4 and "$" not in core:
        return [float(v) for v in values]
    # The top's floorplan makes its core equal to its die
    return design["die"]


def check_utilization(report, level, design, settings, masters):
    if level not in UTILIZATION:
        return
    core = core_of(level, design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        if FILL_PATTERN.match(component["master"]):
            continue
        width, height = masters[component["master"]]["size"]
        if masters[component["master"]]["class"] == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = UTILIZATION[level]
    report.item(level, "utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                f"{utilization:.2f}% (cells {cell_area:.0f} + macros {macro_area:.0f} um2 over core "
                f"{core_area:.0f} um2), target {target:.0f} +/- {UTILIZATION_TOLERANCE:.0f}")


def check_outline(report, level, design, settings, masters):
    if level != "pme_top":
        return
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.item(level, "outline", abs(width - 2 * height) <= OUTLINE_TOLERANCE,
                f"die {width:.3f} x {height:.3f} um, width - 2 height = {width - 2 * height:+.3f} um")

    core = core_of(level, design, settings)
    boxes = {}
    for name in SLICE_QUADRANTS:
        if name in design["components"]:
            boxes[name] = box_of(design["components"][name], masters)
    missing = sorted(set(SLICE_QUADRANTS) - set(boxes))
    gaps = channels(boxes, core)
    widest = max(gaps.items(), key=lambda item: item[1]) if gaps else (("none",), 0.0)
    narrowest = min(gaps.values()) if gaps else 0.0
    over = [f"{'/'.join(key)} {gap:.3f}" for key, gap in sorted(gaps.items()) if gap > CHANNEL_LIMIT]
    negative = [f"{'/'.join(key)} {gap:.3f}" for key, gap in sorted(gaps.items()) if gap < 0]
    passed = not missing and not over and not negative
    text = (f"{len(gaps)} channels, {narrowest:.3f} to {widest[1]:.3f} um "
            f"(widest {'/'.join(widest[0])}), limit {CHANNEL_LIMIT:.3f}")
    if missing:
        text += f"; missing {' '.join(missing)}"
    if over or negative:
        text += "; out of range: " + ", ".join(over + negative)
    report.item(level, "channels", passed, text)


def check_keepouts(report, level, design, settings, masters):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "2"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "2"))
    macros = {name: box_of(component, masters) for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}
    if not macros:
        report.item(level, "keep-outs", False, "no macro found in the placed design")
        return
    intruders = []
    row_height = 0.27
    for name, box in macros.items():
        zone = (box[0] - halo_x + 1e-3, box[1] - halo_y + 1e-3, box[2] + halo_x - 1e-3, box[3] + halo_y - 1e-3)
        for x, y, length in design["rows"]:
            if overlap(x, x + length, zone[0], zone[2]) > 0 and overlap(y, y + row_height, zone[1], zone[3]) > 0:
                intruders.append(f"row at ({x:.3f}, {y:.3f}) near {name}")
        for cell, component in design["components"].items():
            if masters[component["master"]]["class"] == "BLOCK" or component["x"] is None:
                continue
            cell_box = box_of(component, masters)
            if overlap(cell_box[0], cell_box[2], zone[0], zone[2]) > 0 and \
                    overlap(cell_box[1], cell_box[3], zone[1], zone[3]) > 0:
                intruders.append(f"{cell} near {name}")
    positive = halo_x > 0 and halo_y > 0
    text = f"{len(macros)} macros, halo {halo_x:.2f} x {halo_y:.2f} um"
    if intruders:
        text += f"; {len(intruders)} inside, first: " + "; ".join(intruders[:3])
    if not positive:
        text += "; the halo is zero"
    report.item(level, "keep-outs", positive and not intruders, text)


def edge_of(pin, die):
    distances = {"W": pin["x"] - die[0], "E": die[2] - pin["x"], "S": pin["y"] - die[1], "N": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(report, level, design, settings, masters):
    die = design["die"]
    wrong = []
    counted = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        rule = next((edge for pattern, edge in PIN_EDGES[level] if fnmatch.fnmatchcase(name, pattern)), None)
        if rule is None:
            wrong.append(f"{name} has no interface edge")
            continue
        counted += 1
        edge = edge_of(pin, die)
        if rule == "SW":
            reach = min(pin["x"] - die[0], pin["y"] - die[1]) <= 1.0 and \
                max(pin["x"] - die[0], pin["y"] - die[1]) <= CORNER_REACH
            if not reach:
                wrong.append(f"{name} at ({pin['x']:.3f}, {pin['y']:.3f}) is not at the south-west corner")
        elif edge != rule:
            wrong.append(f"{name} on {edge}, wants {rule}")
    text = f"{counted} signal pins on their edges"
    if wrong:
        text = f"{len(wrong)} of {counted} pins off their edge, first: " + "; ".join(wrong[:4])
    report.item(level, "pin sides", not wrong and counted > 0, text)


def check_orientation(report, level, design, settings, masters):
    wrong = []
    counted = 0
    if level == "pme_top":
        boxes = {name: box_of(design["components"][name], masters)
                 for name in SLICE_QUADRANTS if name in design["components"]}
        slices = [box for name, box in boxes.items() if name.startswith("u_slice")]
        if len(boxes) < len(SLICE_QUADRANTS) or not slices:
            report.item(level, "orientation", False, "partition instances missing")
            return
        middle_x = (min(b[0] for b in slices) + max(b[2] for b in slices)) / 2
        middle_y = (min(b[1] for b in slices) + max(b[3] for b in slices)) / 2
        for name, (quadrant, orientation) in SLICE_QUADRANTS.items():
            counted += 1
            box = boxes[name]
            centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if quadrant == "west":
                place = "west" if box[2] <= min(b[0] for b in slices) else "inside"
            else:
                place = ("north" if centre_y > middle_y else "south") + "-" + \
                        ("east" if centre_x > middle_x else "west")
            actual = design["components"][name]["orientation"]
            if place != quadrant or actual != orientation:
                wrong.append(f"{name} {place} {actual}, wants {quadrant} {orientation}")
            if design["components"][name]["status"] != "FIXED":
                wrong.append(f"{name} is not fixed")
    else:
        table = MACRO_ORIENTATION[level]
        for name, component in sorted(design["components"].items()):
            if masters[component["master"]]["class"] != "BLOCK":
                continue
            counted += 1
            wanted = table.get(component["master"])
            if component["orientation"] != wanted:
                wrong.append(f"{name} ({component['master']}) {component['orientation']}, wants {wanted}")
    text = f"{counted} macros as planned"
    if wrong:
        text = f"{len(wrong)} wrong, first: " + "; ".join(wrong[:3])
    report.item(level, "orientation", not wrong and counted > 0, text)


def is_scan_flop(master):
    return master.startswith("SDF")


def is_flop(master):
    return bool(re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", master))


def check_scan(report, level, design, settings, masters):
    components = design["components"]
    pin_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net

    def direction(owner, pin):
        return masters[components[owner]["master"]]["pins"].get(pin)

    def is_repeater(owner):
        return bool(re.match(r"^(BUF|INV|HB)", components[owner]["master"]))

    def output_net(owner):
        for pin, way in masters[components[owner]["master"]]["pins"].items():
            if way == "OUTPUT" and (owner, pin) in pin_net:
                return pin_net[(owner, pin)]
        return None

    def loads(net, depth=0):
        """Pins and ports that a net reaches through buffers and inverters."""
        found = []
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                found.append(("PIN", pin))
            elif owner not in components or direction(owner, pin) == "OUTPUT":
                continue
            elif is_repeater(owner) and depth < 8:
                found.extend(loads(output_net(owner), depth + 1))
            else:
                found.append((owner, pin))
        return found

    def driver(net, depth=0):
        """Pin that drives a net, looking back through buffers and inverters."""
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN" or owner not in components or direction(owner, pin) != "OUTPUT":
                continue
            if is_repeater(owner) and depth < 8:
                inputs = [pin_net.get((owner, name)) for name, way in
                          masters[components[owner]["master"]]["pins"].items() if way == "INPUT"]
                return driver(inputs[0], depth + 1) if inputs and inputs[0] else None
            return (owner, pin)
        return None

    chained = set()
    broken = []
    lengths = []
    for scan_in, scan_out in SCAN_CHAINS[level]:
        if scan_in not in design["pins"] or scan_out not in design["pins"]:
            broken.append(f"{scan_in}/{scan_out} missing")
            continue
        net = design["pins"][scan_in]["net"]
        flops = 0
        finished = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            reached = loads(net)
            next_flops = [owner for owner, pin in reached
                          if owner != "PIN" and pin == "SI" and is_scan_flop(components[owner]["master"])]
            if ("PIN", scan_out) in reached and not next_flops:
                finished = True
                break
            if len(next_flops) != 1:
                break
            flops += 1
            chained.add(next_flops[0])
            net = output_net(next_flops[0])
        if not finished or flops == 0:
            broken.append(f"{scan_in} to {scan_out} not stitched ({flops} flops reached)")
        else:
            lengths.append(flops)

    exempt_prefix, _ = SCAN_EXEMPT.get(level, ("\0", ""))
    flops = [name for name, component in components.items()
             if is_flop(component["master"]) and not name.startswith((exempt_prefix, SPARE_PREFIX))]
    plain = [name for name in flops if not is_scan_flop(components[name]["master"])]
    loose = [name for name in flops if is_scan_flop(components[name]["master"]) and name not in chained]

    passing = []
    if level == "pme_top":
        for instance, first in SCAN_PASS:
            for bit in range(4):
                port_in = design["pins"].get(f"scan_in[{first + bit}]", {}).get("net")
                if (instance, f"scan_in[{bit}]") not in loads(port_in):
                    passing.append(f"scan_in[{first + bit}] not on {instance}/scan_in[{bit}]")
                port_out = design["pins"].get(f"scan_out[{first + bit}]", {}).get("net")
                if driver(port_out) != (instance, f"scan_out[{bit}]"):
                    passing.append(f"scan_out[{first + bit}] not from {instance}/scan_out[{bit}]")

    problems = broken + passing
    if plain:
        problems.append(f"{len(plain)} flops without scan, first {plain[0]}")
    if loose:
        problems.append(f"{len(loose)} scan flops off the chains")
    expected = len(SCAN_CHAINS[level])
    text = f"{len(lengths)} of {expected} chains stitched"
    if lengths:
        text += f" ({min(lengths)} to {max(lengths)} flops)"
    if level == "pme_top":
        text += f", {len(SCAN_PASS) * 8 - len(passing)} of {len(SCAN_PASS) * 8} partition scan pins on their ports"
    if problems:
        text += "; " + "; ".join(problems[:4])
    report.item(level, "scan chains", not problems, text)


def compare_pins(mapped, actual):
    """Pins missing, added and moved against a map, and the first edge out of order."""
    missing = sorted(set(mapped) - set(actual), key=pin_map_key(mapped))
    added = sorted(set(actual) - set(mapped))
    moved = []
    for name in sorted(set(mapped) & set(actual), key=pin_map_key(mapped)):
        want, have = mapped[name], actual[name]
        if want["layer"] != have["layer"]:
            moved.append(f"{name} on {have['layer']}, mapped on {want['layer']}")
        elif any(abs(want[key] - have[key]) > MAP_TOLERANCE for key in ("x", "y", "width", "height")):
            moved.append(f"{name} at ({have['x']:.3f}, {have['y']:.3f}) size {have['width']:.3f} x "
                         f"{have['height']:.3f}, mapped at ({want['x']:.3f}, {want['y']:.3f}) size "
                         f"{want['width']:.3f} x {want['height']:.3f}")

    disorder = []
    for edge in "NESW":
        wanted = [name for name in sorted(mapped, key=pin_map_key(mapped)) if mapped[name]["edge"] == edge]
        along = "x" if edge in "NS" else "y"
        placed = sorted((name for name, pin in actual.items() if pin["edge"] == edge),
                        key=lambda name: (actual[name][along], name))
        if wanted != placed:
            index = next((i for i, (a, b) in enumerate(zip(wanted, placed)) if a != b),
                         min(len(wanted), len(placed)))
            have = placed[index] if index < len(placed) else "nothing"
            want = wanted[index] if index < len(wanted) else "nothing"
            disorder.append(f"{edge} edge has {have} at place {index + 1}, mapped {want}")
    return missing, added, moved, disorder


def pin_map_key(mapped):
    return lambda name: ("NESW".index(mapped[name]["edge"]), mapped[name]["order"])


def shown(items, count=3):
    return "; ".join(items[:count]) + (f"; and {len(items) - count} more" if len(items) > count else "")


def check_pin_map(report, level, design, settings, masters):
    path = PIN_MAPS[level]
    try:
        mapped_die, mapped = pin_map.read_map(path)
        die, actual = pin_map.def_as_map(design["path"])
    except (OSError, ValueError) as error:
        report.item(level, "pin map", False, f"unreadable: {error}")
        return

    outline_ok = all(abs(a - b) <= MAP_TOLERANCE for a, b in zip(die, mapped_die))
    report.item(level, "map outline", outline_ok,
                f"die at ({die[0]:.3f}, {die[1]:.3f}) {die[2]:.3f} x {die[3]:.3f} um, "
                f"mapped {mapped_die[2]:.3f} x {mapped_die[3]:.3f}")

    missing, added, moved, disorder = compare_pins(mapped, actual)
    problems = [f"{len(missing)} missing ({shown(missing, 4)})"] if missing else []
    problems += [f"{len(added)} not on the map ({shown(added, 4)})"] if added else []
    problems += [f"{len(moved)} off their place: {shown(moved)}"] if moved else []
    text = f"{len(actual)} pins against {len(mapped)} mapped in {path.relative_to(ROOT)}"
    report.item(level, "map pins", not problems, text + ("; " + "; ".join(problems) if problems else ""))

    counts = ", ".join(f"{edge} {sum(1 for pin in mapped.values() if pin['edge'] == edge)}"
                       for edge in "NESW" if any(pin["edge"] == edge for pin in mapped.values()))
    report.item(level, "map order", not disorder,
                f"pin order by edge as mapped ({counts})" if not disorder else shown(disorder, 4))


def check_partition_views(report, level, design, settings, masters):
    if level != "pme_top":
        return
    for partition in PARTITIONS:
        try:
            mapped_die, mapped = pin_map.read_map(PIN_MAPS[partition])
        except (OSError, ValueError) as error:
            report.item(level, "view pins", False, f"{partition}: map unreadable: {error}")
            continue
        master = masters.get(partition)
        if master is None:
            report.item(level, "view pins", False, f"{partition}: no view")
            continue
        width, height = master["size"]
        die = (0.0, 0.0, width, height)
        actual = {}
        problems = []
        for name, shapes in master["shapes"].items():
            if name in ("VDD", "VSS"):
                continue
            if len(shapes) != 1:
                problems.append(f"{name} has {len(shapes)} shapes")
                continue
            layer, (x_low, y_low, x_high, y_high) = shapes[0]
            touching = [edge for edge, on in (("W", x_low <= MAP_TOLERANCE), ("S", y_low <= MAP_TOLERANCE),
                                              ("E", x_high >= width - MAP_TOLERANCE),
                                              ("N", y_high >= height - MAP_TOLERANCE)) if on]
            actual[name] = {"layer": layer, "edge": touching[0] if len(touching) == 1 else "?",
                            "x": round((x_low + x_high) / 2, 4), "y": round((y_low + y_high) / 2, 4),
                            "width": round(x_high - x_low, 4), "height": round(y_high - y_low, 4)}
        outline_ok = all(abs(a - b) <= MAP_TOLERANCE for a, b in zip(die[2:], mapped_die[2:]))
        if not outline_ok:
            problems.append(f"outline {width:.3f} x {height:.3f}, mapped {mapped_die[2]:.3f} x {mapped_die[3]:.3f}")
        missing, added, moved, disorder = compare_pins(mapped, actual)
        problems += [f"{len(missing)} missing ({shown(missing, 4)})"] if missing else []
        problems += [f"{len(added)} not on the map ({shown(added, 4)})"] if added else []
        problems += [f"{len(moved)} off their place: {shown(moved)}"] if moved else []
        problems += disorder[:2]
        text = f"{partition} view {width:.3f} x {height:.3f} um, {len(actual)} pins as mapped"
        if problems:
            text = f"{partition} view: " + "; ".join(problems)
        report.item(level, "view pins", not problems, text)


def layer_number(name):
    match = re.match(r"^M(\d+)$", name or "")
    return int(match.group(1)) if match else 0


def check_layers(report, level, design, settings, masters):
    wanted_signal = SIGNAL_LAYER[level]
    configured = settings.get("MAX_ROUTING_LAYER", "unset")
    pin_layers = {pin["layer"] for name, pin in design["pins"].items()
                  if pin["net"] not in ("VDD", "VSS") and pin["layer"]}
    high_pins = sorted(layer for layer in pin_layers if layer_number(layer) > layer_number(wanted_signal))
    high_wires = sorted(layer for layer in design["signal_layers"]
                        if layer_number(layer) > layer_number(wanted_signal))
    passed = configured == wanted_signal and not high_pins and not high_wires
    text = f"MAX_ROUTING_LAYER {configured} (wants {wanted_signal}), pins on {' '.join(sorted(pin_layers)) or 'none'}"
    if high_wires:
        text += f", signal wires on {' '.join(high_wires)}"
    report.item(level, "signal layers", passed, text)

    wanted_supply = SUPPLY_LAYER[level]
    supply = sorted(design["supply_layers"], key=layer_number)
    highest = supply[-1] if supply else "none"
    report.item(level, "supply layers", highest == wanted_supply,
                f"supply on {' '.join(supply) or 'nothing'}, top {highest} (wants {wanted_supply})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def platform_lefs():
    lef = PLATFORM_DIR / "lef"
    return [lef / "asap7_tech_1x_201209.lef"] + \
        [lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
        [lef / "fakeram_256x64.lef", lef / "fakeram_256x128.lef"]


def main():
    parser = argparse.ArgumentParser(description="Hold placed levels to the floorplan and scan targets.")
    parser.add_argument("levels", nargs="*", default=list(LEVELS), help="levels to check (default: all)")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH",
                        help="placed DEF of a level (default build/LEVEL/3_place.def)")
    parser.add_argument("--grade", default="", help="speed grade, such as 1300, whose settings and maps apply")
    parser.add_argument("--views", default=os.environ.get("PARTITION_VIEWS"),
                        help="folder of the partition LEFs that the top was placed with")
    arguments = parser.parse_args()

    build = ROOT / "build" / arguments.grade
    settings_root = ROOT / "flow" / arguments.grade
    views = arguments.views or str(build / "pme_top" / "views")
    PIN_MAPS.update({level: settings_root / level / "pin_map.csv" for level in LEVELS})

    defs = {level: build / level / "3_place.def" for level in LEVELS}
    for entry in arguments.defs:
        level, _, path = entry.partition("=")
        defs[level] = Path(path)

    report = Report()
    for level in arguments.levels:
        if level not in LEVELS:
            report.item(level, "level", False, "unknown level")
            continue
        config = settings_root / level / "config.mk"
        if not config.exists():
            report.item(level, "settings", False, f"no {config.relative_to(ROOT)}")
            continue
        settings = read_make_settings(config)
        if not defs[level].exists():
            report.item(level, "placed DEF", False, f"no {defs[level]}: the level has not been placed")
            continue

        lefs = platform_lefs()
        if level == "pme_top":
            lefs += [Path(views) / name / f"{name}.lef" for name in PARTITIONS]
        missing = [str(path) for path in lefs if not path.exists()]
        if missing:
            report.item(level, "views", False, f"missing {' '.join(missing)}")
            continue
        masters = read_lef(lefs)
        design = read_def(defs[level])
        design["path"] = defs[level]
        unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
        if unknown:
            report.item(level, "views", False, f"no LEF for {' '.join(unknown)}")
            continue

        for check in (check_utilization, check_outline, check_keepouts, check_pins, check_pin_map,
                      check_partition_views, check_orientation, check_scan, check_layers):
            check(report, level, design, settings, masters)

    print(f"{report.failures} failed" if report.failures else "all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
