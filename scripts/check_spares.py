#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare clusters of a final layout
# ============================================================================
"""Count the spare cells of a level's DEF and hold them to the level's table."""

import argparse
import csv
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

REACH_UM = 50.0
TOLERANCE_UM = 3.0

# A plan keeps 2.5 um in hand for legalization. The largest move of a
# cluster from its planned place was 0.81 um in release 1.2.
PLAN_REACH_UM = 47.5
SUFFIX = "_ASAP7_75t_L"
ROLES = ("inv", "buf", "nand2", "nor2", "or4", "ao22", "xor2", "flop", "tie")
PORT_ROLES = ("nor4", "nand4", "oai21")

# Masters by role, and the base sets of each kind
MASTERS = {
    "inv": "INVx2", "buf": "BUFx2", "nand2": "NAND2x1", "nor2": "NOR2x1", "or4": "OR4x1",
    "ao22": "AO22x1", "xor2": "XOR2x1", "flop": "SDFHx1", "tie": "TIELOx1",
}
BASE_SETS = {"slice": 3, "front": 2, "top": 1, "port": 1}

# Input pins of each role, all held by the tie
INPUTS = {
    "inv": ("A",), "buf": ("A",), "nand2": ("A", "B"), "nor2": ("A", "B"), "or4": ("A", "B", "C", "D"),
    "ao22": ("A1", "A2", "B1", "B2"), "xor2": ("A", "B"), "flop": ("CLK", "D", "SE", "SI"), "tie": (),
    "nor4": ("A", "B", "C", "D"), "nand4": ("A", "B", "C", "D"), "oai21": ("A1", "A2", "B"),
}

# Extra gates of a port cluster, with the tie and the master of each
PORT_EXTRA = [
    ("nor4", 0, 1, "NOR4xp75_ASAP7_75t_SL"), ("nor4", 1, 1, "NOR4xp75_ASAP7_75t_SL"),
    ("nor4", 2, 1, "NOR4xp75_ASAP7_75t_SL"), ("nand4", 0, 1, "NAND4xp75_ASAP7_75t_SL"),
    ("nor4", 3, 2, "NOR4xp75_ASAP7_75t_SL"), ("nor4", 4, 2, "NOR4xp75_ASAP7_75t_SL"),
    ("nand4", 1, 2, "NAND4xp75_ASAP7_75t_SL"), ("oai21", 0, 2, "OAI21xp5_ASAP7_75t_SL"),
    ("ao22", 1, 2, "AO22x1_ASAP7_75t_SL"), ("tie", 1, 1, "TIELOx1" + SUFFIX), ("tie", 2, 2, "TIELOx1" + SUFFIX),
]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SUPPLY = {"VDD", "VSS"}


def expected_cells(cluster, kind):
    """Instance name to (role, tie index) for one cluster."""
    cells = {}
    for index in range(BASE_SETS[kind]):
        for role in ROLES:
            cells[f"spare_{cluster}_{role}_{index}"] = (role, index, MASTERS[role] + SUFFIX)
    if kind == "port":
        for role, index, tie, master in PORT_EXTRA:
            cells[f"spare_{cluster}_{role}_{index}"] = (role, tie, master)
    return cells


def master_sizes():
    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    sizes = {}
    name = None
    for flavour in ("L", "SL"):
        with open(platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    units = 1000.0
    rows = []
    spares = {}
    stray_cells = []
    nets = {}
    section = None
    net = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                units = float(words[3])
            elif head == "ROW":
                x, y, count, _, step, _ = (int(value) for value in ROW.match(line).groups())
                rows.append((x / units, y / units, (x + count * step) / units))
            elif head in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
                section = head
            elif head == "END" and len(words) > 1 and words[1] == section:
                section = None
                net = None
            elif section == "COMPONENTS" and head == "-":
                match = COMPONENT.match(line)
                name = match.group(1).replace("\\", "")
                if name.startswith("spare_"):
                    placed = PLACEMENT.search(line)
                    spares[name] = {
                        "master": match.group(2),
                        "status": placed.group(1) if placed else "UNPLACED",
                        "x": int(placed.group(2)) / units if placed else None,
                        "y": int(placed.group(3)) / units if placed else None,
                    }
            elif section == "NETS":
                if head == "-":
                    net = words[1].replace("\\", "")
                    nets[net] = []
                    in_pins = True
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                else:
                    text = line
                if net is not None and in_pins:
                    if "+" in text:
                        text = text.split("+", 1)[0]
                        in_pins = False
                    if ";" in text:
                        text = text.split(";", 1)[0]
                        in_pins = False
                    for component, pin in PIN_PAIR.findall(text):
                        nets[net].append((component.replace("\\", ""), pin.replace("\\", "")))
    return rows, spares, nets


# ----------------------------------------------------------------------------
# Coverage of the standard-cell area
# ----------------------------------------------------------------------------
def farthest_point(rows, centres):
    """Farthest point of the rows from the nearest centre, sampled every micron."""
    levels = sorted({row[1] for row in rows})
    row_height = min((b - a for a, b in zip(levels, levels[1:])), default=0.27)
    kept = set(levels[::4]) | {levels[-1]}
    worst = (0.0, None)
    for x0, y, x1 in rows:
        if y not in kept:
            continue
        y_mid = y + row_height / 2
        x = x0 + 0.5
        while x < x1:
            distance = min(math.hypot(x - cx, y_mid - cy) for cx, cy in centres) if centres else math.inf
            if distance > worst[0]:
                worst = (distance, (x, y_mid))
            x += 1.0
    return worst


def read_used(path):
    if not path or not Path(path).exists():
        return set()
    used = set()
    with open(path) as handle:
        for row in csv.reader(handle):
            if row and row[0].strip() and not row[0].startswith("#") and row[0].strip() != "instance":
                used.add(row[0].strip())
    return used


# ----------------------------------------------------------------------------
# Plan against a floorplan
# ----------------------------------------------------------------------------
def check_plan(level, table_path, plan, rows):
    failures = []
    if not rows:
        failures.append("the DEF has no rows")
    if not plan:
        failures.append(f"{table_path} plans no cluster")
    for row in plan:
        x, y = float(row["x_um"]), float(row["y_um"])
        gap = min((math.hypot(max(x0 - x, 0.0, x - x1), max(low - y, 0.0, y - low - 0.27)) for x0, low, x1 in rows),
                  default=math.inf)
        if gap > TOLERANCE_UM:
            failures.append(f"cluster {row['cluster']} at ({x:.1f}, {y:.1f}) lies {gap:.1f} um from the nearest row")
    centres = [(float(row["x_um"]), float(row["y_um"])) for row in plan]
    distance, point = farthest_point(rows, centres) if rows and centres else (math.inf, None)
    where = f" at ({point[0]:.1f}, {point[1]:.1f})" if point else ""
    print(f"plan: {len(plan)} clusters of {table_path.name}, farthest row point {distance:.1f} um "
          f"from a planned centre{where}, limit {PLAN_REACH_UM} um")
    if distance > PLAN_REACH_UM:
        failures.append(f"a row point{where} is {distance:.1f} um from the nearest planned centre")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL: {level} spare plan, {len(failures)} problems")
        return 1
    print(f"PASS: {level} spare plan")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="level name, such as pme_slice")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--used", help="CSV of spare instances used by an ECO (absent file: none used)")
    parser.add_argument("--table", help="planned clusters (default flow/LEVEL/spares.csv)")
    parser.add_argument("--plan", action="store_true",
                        help="hold the table's centres to the rows of a floorplan DEF, before any cell is placed")
    arguments = parser.parse_args()

    table_path = Path(arguments.table or ROOT / "flow" / arguments.level / "spares.csv")
    with open(table_path) as handle:
        plan = [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
    rows, spares, nets = read_def(arguments.def_path)
    if arguments.plan:
        return check_plan(arguments.level, table_path, plan, rows)
    used = read_used(arguments.used)
    sizes = master_sizes()
    failures = []

    # Net of every spare pin
    pin_net = {}
    for net, pins in nets.items():
        for component, pin in pins:
            if component.startswith("spare_"):
                pin_net[(component, pin)] = net

    expected = {}
    for row in plan:
        for name, role_tie in expected_cells(row["cluster"], row["kind"]).items():
            expected[name] = (row["cluster"], *role_tie)

    # ------------------------------------------------------------------------
    # Names
    # ------------------------------------------------------------------------
    for name in sorted(set(spares) - set(expected)):
        failures.append(f"{name} is not a cell of the planned clusters")
    for net in sorted(nets):
        if not net.startswith("spare_"):
            continue
        match = re.fullmatch(r"spare_(c\d+)_low_(\d+)", net)
        owner = match and f"spare_{match.group(1)}_tie_{match.group(2)}"
        if not (owner in expected and (owner, "L") in nets[net]) \
                and not (len(nets[net]) == 1 and nets[net][0][0] in expected):
            failures.append(f"net {net} is neither a cluster's tie net nor a spare's open output")
    for name, info in spares.items():
        if name in expected and info["master"] != expected[name][3]:
            failures.append(f"{name} is {info['master']}, planned {expected[name][3]}")
    for name in sorted(used - set(expected)):
        failures.append(f"{name} is listed as used but is no planned spare")

    # ------------------------------------------------------------------------
    # Connections
    # ------------------------------------------------------------------------
    for name, (cluster, role, tie, _) in expected.items():
        if name not in spares or name in used:
            continue
        tie_net = f"spare_{cluster}_low_{tie}"
        for pin in INPUTS[role]:
            net = pin_net.get((name, pin))
            if net != tie_net:
                failures.append(f"{name}/{pin} is on {net or 'no net'}, not {tie_net}, and {name} is not listed as used")
        for (component, pin), net in pin_net.items():
            if component != name or pin in SUPPLY or pin in INPUTS[role]:
                continue
            if role == "tie":
                strangers = [f"{c}/{p}" for c, p in nets[net] if c not in expected or expected[c][0] != cluster]
                if net != tie_net:
                    failures.append(f"{name}/{pin} drives {net}, not {tie_net}")
                elif strangers:
                    failures.append(f"{tie_net} reaches {', '.join(strangers[:4])} outside its cluster")
            elif nets[net] != [(component, pin)] or not net.startswith(f"spare_{cluster}_"):
                failures.append(f"{name}/{pin} drives {net}, and {name} is not listed as used")

    # ------------------------------------------------------------------------
    # Clusters
    # ------------------------------------------------------------------------
    print(f"{'cluster':8} {'kind':6} " + " ".join(f"{role:>5}" for role in ROLES + PORT_ROLES)
          + f" {'cells':>5} {'used':>4} {'offset_um':>9}  status")
    totals = {}
    centres = []
    for row in plan:
        cluster, kind = row["cluster"], row["kind"]
        names = expected_cells(cluster, kind)
        present = [name for name in names if name in spares]
        counts = Counter(names[name][0] for name in present)
        status = "ok"
        offset = math.nan
        if not present:
            status = "missing"
            failures.append(f"cluster {cluster} is missing")
        else:
            unplaced = [name for name in present if spares[name]["status"] not in ("FIXED", "FIRM")]
            points = []
            for name in present:
                width, height = sizes[spares[name]["master"]]
                points.append((spares[name]["x"] + width / 2, spares[name]["y"] + height / 2))
            centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            offset = math.hypot(centre[0] - float(row["x_um"]), centre[1] - float(row["y_um"]))
            if len(present) < len(names):
                status = "incomplete"
                lost = sorted(set(names) - set(present))
                failures.append(f"cluster {cluster} lacks {len(lost)} cells: {', '.join(lost[:6])}")
            elif offset > TOLERANCE_UM:
                status = "moved"
                failures.append(f"cluster {cluster} sits {offset:.1f} um from its planned place")
            elif unplaced:
                status = "not fixed"
                failures.append(f"cluster {cluster} has {len(unplaced)} cells not fixed, such as {unplaced[0]}")
            if status == "ok":
                centres.append(centre)
        cluster_used = sum(1 for name in present if name in used)
        print(f"{cluster:8} {kind:6} " + " ".join(f"{counts[role]:>5}" for role in ROLES + PORT_ROLES)
              + f" {len(present):>5} {cluster_used:>4} {offset:>9.2f}  {status}")
        total = totals.setdefault(kind, Counter())
        total.update(counts)
        total["clusters"] += 1
        total["used"] += cluster_used

    print()
    print(f"{'kind':6} {'clusters':>8} " + " ".join(f"{role:>5}" for role in ROLES + PORT_ROLES) + f" {'cells':>5} {'used':>4}")
    for kind, total in totals.items():
        cells = sum(total[role] for role in ROLES + PORT_ROLES)
        print(f"{kind:6} {total['clusters']:>8} " + " ".join(f"{total[role]:>5}" for role in ROLES + PORT_ROLES)
              + f" {cells:>5} {total['used']:>4}")
    print(f"{'all':6} {sum(t['clusters'] for t in totals.values()):>8} "
          + " ".join(f"{sum(t[role] for t in totals.values()):>5}" for role in ROLES + PORT_ROLES)
          + f" {len(spares):>5} {len(used & set(spares)):>4}")

    # ------------------------------------------------------------------------
    # Coverage
    # ------------------------------------------------------------------------
    distance, point = farthest_point(rows, centres)
    where = f" at ({point[0]:.1f}, {point[1]:.1f})" if point else ""
    print(f"\ncoverage: farthest row point {distance:.1f} um from a complete cluster{where}, limit {REACH_UM:.0f} um")
    if distance > REACH_UM:
        failures.append(f"a row point{where} is {distance:.1f} um from the nearest complete cluster")

    if failures:
        for failure in failures[:40]:
            print(f"FAIL {failure}")
        if len(failures) > 40:
            print(f"FAIL ... {len(failures) - 40} more")
        print(f"FAIL: {arguments.level} spares, {len(failures)} problems")
        return 1
    print(f"PASS: {arguments.level} spares, {len(plan)} clusters, {len(spares)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
