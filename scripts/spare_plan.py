#!/usr/bin/env python3
# ============================================================================
# spare_plan.py : spare cluster places of each level
# ============================================================================
"""Write the table of spare clusters of a level from its routed DEF."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent

# Clusters of each kind, per level
PLANS = {
    "pme_slice": [("slice", 16)],
    "pme_front": [("front", 7)],
    "pme_top":   [("port", 6), ("top", 26)],
}

REACH_UM = 50.0
# A legalized cluster stood at most 0.81 um from its planned place in release
# 1.2, so the plan keeps 2.5 um in hand for legalization
PLAN_REACH_UM = 47.5
PORT_PREFIX = "u_control."
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")

# Room kept around a centre, in um. The top's clusters are small, and its
# edge channels are 6 um wide. A front end cluster fills four or five rows
# (1.08 to 1.35 um), and in release 1.3 its room was cut from 1.2 to 0.7 um
# above and below the centre, so that clusters reach the rows under the top
# SRAM's halo, nearest the rows above it.
ROOM = {"slice": (4.0, 1.2), "front": (4.0, 0.7), "top": (2.0, 1.0), "port": (2.0, 1.0)}


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def macro_sizes():
    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    sizes = {}
    for lef_path in sorted(platform.glob("lef/fakeram*.lef")):
        name = None
        with open(lef_path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    units = 1000.0
    rows = []
    cells = []
    port_cells = []
    macros = []
    sizes = macro_sizes()
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                match = ROW.match(line)
                x, y, count, _, step, _ = (int(value) for value in match.groups())
                rows.append((x / units, y / units, (x + count * step) / units))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match or PHYSICAL.match(match.group(2)):
                    continue
                point = (int(match.group(3)) / units, int(match.group(4)) / units)
                if match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    macros.append((point[0], point[1], point[0] + width, point[1] + height))
                    continue
                cells.append(point)
                if match.group(1).replace("\\", "").startswith(PORT_PREFIX):
                    port_cells.append(point)
    return rows, np.array(cells).reshape(-1, 2), np.array(port_cells).reshape(-1, 2), macros


# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------
# Rows are cut around macros, partitions and their halos, so their union is
# the area that spares may serve. Points are taken every micron along every
# fourth row.
def area_points(rows):
    levels = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(levels, levels[1:]))
    kept = set(levels[::4]) | {levels[-1]}
    points = []
    for x0, y, x1 in rows:
        if y in kept:
            xs = np.arange(x0 + 0.5, x1, 1.0)
            points.append(np.column_stack([xs, np.full(len(xs), y + row_height / 2)]))
    return np.vstack(points), row_height


def row_spans(rows):
    spans = {}
    for x0, y, x1 in rows:
        spans.setdefault(round(y, 3), []).append((x0, x1))
    return spans


# The rows between the macros and the near core edge carry the wires to the
# macros' pins, which reach them only along that strip. No cluster stands in
# it.
def in_strip(macros, rows, x, y, depth=10.0):
    if not macros:
        return False
    bottom = min(row[1] for row in rows)
    top = max(row[1] for row in rows)
    lowest = min(macro[1] for macro in macros)
    highest = max(macro[3] for macro in macros)
    return (y < lowest and lowest - bottom < depth) or (y > highest and top - highest < depth)


def has_room(spans, row_height, x, y, room):
    half_width, half_height = room
    level = math.floor(y / row_height) * row_height
    for step in range(-math.ceil(half_height / row_height), math.ceil(half_height / row_height) + 1):
        row_y = round(level + step * row_height, 3)
        if not any(x0 <= x - half_width and x + half_width <= x1 for x0, x1 in spans.get(row_y, [])):
            return False
    return True


# ----------------------------------------------------------------------------
# Centres
# ----------------------------------------------------------------------------
def nearest(points, centres):
    distance = np.sqrt(((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2))
    return distance.argmin(axis=1), distance.min(axis=1)


# Farthest-point start, then Lloyd rounds, with the first `fixed` centres
# held in place
def spread(points, fixed, count, rounds=40):
    centres = list(fixed)
    if not centres:
        mean = points.mean(axis=0)
        centres.append(points[((points - mean) ** 2).sum(axis=1).argmin()])
        count -= 1
    for _ in range(count):
        _, distance = nearest(points, np.array(centres))
        centres.append(points[distance.argmax()])
    centres = np.array(centres, dtype=float)
    for _ in range(rounds):
        owner, _ = nearest(points, centres)
        for index in range(len(fixed), len(centres)):
            members = points[owner == index]
            if len(members):
                centres[index] = members.mean(axis=0)

    # Lloyd rounds settle on the mean distance. Weighting the far points
    # brings the farthest distance down.
    best = (nearest(points, centres)[1].max(), centres.copy())
    for _ in range(rounds):
        owner, distance = nearest(points, centres)
        for index in range(len(fixed), len(centres)):
            chosen = owner == index
            if chosen.any():
                weights = (distance[chosen] / max(distance[chosen].max(), 1e-9)) ** 8 + 1e-6
                centres[index] = (points[chosen] * weights[:, None]).sum(axis=0) / weights.sum()
        worst = nearest(points, centres)[1].max()
        if worst < best[0]:
            best = (worst, centres.copy())
    return best[1]


# Each centre moves to the point of least logic nearby that has room for
# its cells. A mean of a bent channel can fall on a partition, so the search
# widens until it finds room.
# A centre whose points would then lie beyond the plan's reach stays nearer
# its mean.
def settle(centres, kinds, points, cells, spans, row_height, start, reach=6.0, served=None):
    settled = centres.copy()
    owner = nearest(served, centres)[0] if served is not None else None
    for index in range(start, len(centres)):
        best = None
        search = reach
        own = served[owner == index] if served is not None else None
        while best is None and search < 200.0:
            best = least_logic(centres[index], ROOM[kinds[index]], points, cells, spans, row_height, search, own)
            search *= 2
        # Where no room keeps every own point in reach, as in a corner whose
        # two channels both run far, the room that leaves the own points
        # nearest to it or to another centre is taken, and the check of the
        # whole table decides
        if best is None and own is not None and len(own):
            others = np.delete(settled, index, axis=0)
            to_others = nearest(own, others)[1]
            near = points[np.hypot(*(points - centres[index]).T) <= 2 * PLAN_REACH_UM]
            rooms = [(np.minimum(np.hypot(own[:, 0] - x, own[:, 1] - y), to_others).max(), (x, y)) for x, y in near
                     if has_room(spans, row_height, x, y, ROOM[kinds[index]])]
            best = min(rooms)[1] if rooms else None
        if best is None:
            sys.exit(f"no room for a cluster near ({centres[index][0]:.1f}, {centres[index][1]:.1f})")
        settled[index] = best
    return settled


def least_logic(centre, room, points, cells, spans, row_height, reach, own=None):
    near = points[np.hypot(*(points - centre).T) <= reach]
    best = None
    for x, y in near:
        if not has_room(spans, row_height, x, y, room):
            continue
        if own is not None and len(own) and np.hypot(own[:, 0] - x, own[:, 1] - y).max() > PLAN_REACH_UM:
            continue
        load = np.count_nonzero(np.hypot(cells[:, 0] - x, cells[:, 1] - y) <= 4.0) if len(cells) else 0
        key = (load, math.hypot(x - centre[0], y - centre[1]))
        if best is None or key < best[0]:
            best = (key, (x, y))
    return best and best[1]


# Clusters added to a kept table: every pair of places with room within
# reach of the points that the kept clusters leave beyond the plan's reach is
# tried, and the pair with the least farthest point taken, then the least
# logic around it.
def add_to_kept(kept, count, points, allowed, cells, spans, row_height, kinds):
    allowed = np.vstack([allowed + [0.0, step * row_height] for step in range(-3, 4)])
    allowed = allowed[[any(x0 <= x <= x1 for x0, x1 in spans.get(round(y - row_height / 2, 3), []))
                       for x, y in allowed]]
    if count != 2 or len(set(kinds)) != 1:
        sys.exit("adding to a kept table plans exactly two clusters of one kind")
    _, distance = nearest(points, kept)
    uncovered = points[distance > PLAN_REACH_UM]
    if not len(uncovered):
        sys.exit("the kept clusters already reach every point")
    # Places are taken on every row, not every fourth
    near = nearest(allowed, uncovered)[1] <= PLAN_REACH_UM
    half_width, half_height = ROOM[kinds[0]]
    candidates = [point for point in allowed[near] if has_room(spans, row_height, *point, ROOM[kinds[0]])
                  and not any(abs(point[0] - x) < 2 * half_width and abs(point[1] - y) < 2 * half_height
                              for x, y in kept)]
    if not candidates:
        sys.exit("no place with room lies within reach of the uncovered points")
    candidates = np.array(candidates)
    to_candidate = np.hypot(points[:, None, 0] - candidates[None, :, 0], points[:, None, 1] - candidates[None, :, 1])
    load = np.array([np.count_nonzero(np.hypot(cells[:, 0] - x, cells[:, 1] - y) <= 4.0) for x, y in candidates])
    best = None
    for first in range(len(candidates)):
        pair = np.minimum(distance, to_candidate[:, first])
        worst = np.minimum(pair[:, None], to_candidate[:, first:]).max(axis=0)
        for offset, value in enumerate(worst):
            key = (round(float(value), 1), int(load[first] + load[first + offset]))
            if best is None or key < best[0]:
                best = (key, first, first + offset)
    _, first, second = best
    if first == second:
        sys.exit(f"one added cluster is enough ({best[0][0]:.1f} um): plan one")
    return np.vstack([kept, candidates[first], candidates[second]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(PLANS))
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF whose rows and cells set the places")
    parser.add_argument("--out", help="table to write (default flow/LEVEL/spares.csv)")
    parser.add_argument("--keep", help="table whose clusters stay where they are, the rest planned around them")
    parser.add_argument("--drop", action="append", default=[], help="cluster of the kept table to plan again")
    parser.add_argument("--ports-from", metavar="TABLE",
                        help="table whose port clusters are moved onto the nearest room of this DEF's rows, "
                             "for a DEF with no placed cells")
    parser.add_argument("--source", default="a routed DEF", help="kind of DEF, as the table's header names it")
    arguments = parser.parse_args()

    def_path = Path(arguments.def_path)
    out = Path(arguments.out or ROOT / "flow" / arguments.level / "spares.csv")
    rows, cells, port_cells, macros = read_def(def_path)
    points, row_height = area_points(rows)
    spans = row_spans(rows)
    allowed = np.array([point for point in points if not in_strip(macros, rows, *point)])

    kinds = []
    fixed = []
    if arguments.keep:
        with open(arguments.keep) as handle:
            kept = [line.strip().split(",") for line in handle
                    if line.strip() and not line.startswith("#") and not line.startswith("cluster,")]
        for name, kind, x, y in kept:
            if name in arguments.drop:
                continue
            if kind not in dict(PLANS[arguments.level]):
                sys.exit(f"{arguments.keep}: kind {kind} is not planned for {arguments.level}")
            fixed.append(np.array([float(x), float(y)]))
    for kind, count in PLANS[arguments.level]:
        if kind == "port" and arguments.keep:
            pass
        elif kind == "port" and arguments.ports_from:
            with open(arguments.ports_from) as handle:
                earlier = [line.strip().split(",") for line in handle
                           if line.strip() and not line.startswith("#") and not line.startswith("cluster,")]
            port_centres = np.array([[float(x), float(y)] for _, name, x, y in earlier if name == kind])
            if len(port_centres) != count:
                sys.exit(f"{arguments.ports_from}: {len(port_centres)} {kind} clusters, {count} planned")
            port_centres = settle(port_centres, [kind] * count, allowed, cells, spans, row_height, 0)
            fixed.extend(port_centres)
        elif kind == "port":
            if len(port_cells) < count:
                sys.exit(f"only {len(port_cells)} cells of {PORT_PREFIX[:-1]} in {def_path}")
            port_centres = spread(port_cells, [], count)
            port_centres = settle(port_centres, [kind] * count, allowed, cells, spans, row_height, 0)
            fixed.extend(port_centres)
        kinds.extend([kind] * count)
    total = len(kinds)

    if arguments.keep:
        centres = add_to_kept(np.array(fixed), total - len(fixed), points, allowed, cells, spans, row_height,
                              kinds[len(fixed):])
    else:
        centres = spread(points, fixed, total - len(fixed))
    centres = centres if arguments.keep else settle(centres, kinds, allowed, cells, spans, row_height, len(fixed), served=points)
    _, distance = nearest(points, centres)
    worst = distance.max()
    if worst > PLAN_REACH_UM:
        sys.exit(f"{arguments.level}: {total} clusters leave a point {worst:.1f} um from the nearest centre")

    with open(out, "w") as table:
        table.write(f"# Written by scripts/spare_plan.py from {arguments.source} of {arguments.level}, not by hand\n")
        if arguments.ports_from:
            table.write(f"# Port clusters moved from {arguments.ports_from} onto the nearest room\n")
        if arguments.keep:
            table.write(f"# The first {len(fixed)} clusters kept from the earlier table"
                        f"{' less ' + ', '.join(arguments.drop) if arguments.drop else ''}, the rest planned around them\n")
        table.write(f"# Every row point lies within {worst:.1f} um of a centre\n")
        table.write("cluster,kind,x_um,y_um\n")
        for index, (kind, (x, y)) in enumerate(zip(kinds, centres)):
            table.write(f"c{index:02d},{kind},{x:.3f},{y:.3f}\n")
    print(f"{out}: {total} clusters, farthest row point {worst:.1f} um from a centre")


if __name__ == "__main__":
    main()
