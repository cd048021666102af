#!/usr/bin/env python3
# ============================================================================
# clock_growth.py : clock latency growth from tree estimate to routing
# ============================================================================

import argparse
import collections
import heapq
import math
import re
import statistics
import sys

# ----------------------------------------------------------------------------
# Dumps of the clock tree
# ----------------------------------------------------------------------------

def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e6 else None


def read_dump(prefix):
    cells, driver_of = {}, {}
    with open(prefix + "_cells.tsv") as handle:
        for line in handle:
            field = line.rstrip("\n").split("\t")
            cell = dict(name=field[0], master=field[1], input_net=field[4], output_net=field[5],
                        input_arrival=number(field[8]), input_slew=number(field[9]),
                        output_arrival=number(field[10]), output_slew=number(field[11]))
            cells[cell["name"]] = cell
            driver_of[cell["output_net"]] = cell["name"]
    sinks = {}
    with open(prefix + "_sinks.tsv") as handle:
        for line in handle:
            field = line.rstrip("\n").split("\t")
            arrival = number(field[5])
            # Spare flops have their clock pin tied, and read no arrival
            if field[1] == "register" and arrival is not None:
                sinks[field[0]] = dict(net=field[4], arrival=arrival, slew=number(field[6]))
    nets = {}
    with open(prefix + "_nets.tsv") as handle:
        for line in handle:
            field = line.rstrip("\n").split("\t")
            nets[field[0]] = dict(hpwl=float(field[1]), pins=int(field[2]), rule=field[3])
    if not cells or not sinks:
        sys.exit(f"clock_growth: no tree cells or registers in {prefix}")
    return cells, driver_of, sinks, nets


def chain(dump, net):
    cells, driver_of = dump[0], dump[1]
    names = []
    while net in driver_of:
        names.append(driver_of[net])
        net = cells[driver_of[net]]["input_net"]
    return names[::-1]


def branch_of(dump, net):
    names = chain(dump, net)
    for name in reversed(names):
        if dump[0][name]["master"].startswith("ICG"):
            return name
    return "(no gate) " + names[-1] if names else "(root)"

# ----------------------------------------------------------------------------
# Parasitics and routes
# ----------------------------------------------------------------------------

def read_spef(path, wanted):
    names, raw = {}, {}
    section, net = None, None
    cap_unit, res_unit = 1.0, 1.0

    def name_of(token):
        if ":" in token:
            base, pin = token.rsplit(":", 1)
            return names.get(base, base).replace("\\", "") + ":" + pin
        return names.get(token, token).replace("\\", "")

    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line[:1] == "*" and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                token = line.split()
                name = name_of(token[1])
                net = name if name in wanted else None
                if net:
                    raw[net] = dict(cap=float(token[2]) * cap_unit, pins=[], res=[])
                section = None
                continue
            if net is None:
                continue
            text = line.strip()
            if text.startswith("*CONN"):
                section = "conn"
            elif text.startswith("*CAP"):
                section = "cap"
            elif text.startswith("*RES"):
                section = "res"
            elif text.startswith("*END"):
                net = None
            elif text and section == "conn":
                token = text.split()
                raw[net]["pins"].append((name_of(token[1]), token[2]))
            elif text and section == "res":
                token = text.split()
                raw[net]["res"].append((name_of(token[1]), name_of(token[2]), float(token[3]) * res_unit))
    parasitics = {}
    for net, entry in raw.items():
        graph = collections.defaultdict(list)
        for first, second, resistance in entry["res"]:
            graph[first].append((second, resistance))
            graph[second].append((first, resistance))
        distance = {}
        drivers = [pin for pin, direction in entry["pins"] if direction == "O"]
        if drivers:
            distance = {drivers[0]: 0.0}
            queue = [(0.0, drivers[0])]
            while queue:
                here, node = heapq.heappop(queue)
                if here > distance[node]:
                    continue
                for other, resistance in graph[node]:
                    if here + resistance < distance.get(other, math.inf):
                        distance[other] = here + resistance
                        heapq.heappush(queue, (here + resistance, other))
        parasitics[net] = dict(cap=entry["cap"], path_res={pin: distance.get(pin) for pin, direction
                                                           in entry["pins"] if direction == "I"})
    return parasitics


POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)(?:\s+([A-Za-z]\w*))?")


def read_routes(path, wanted):
    units, texts, current, inside = 1000, {}, None, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                current = name if name in wanted else None
                if current:
                    texts[current] = [text]
            elif current:
                texts[current].append(text)
            if current and text.endswith(";"):
                current = None
    routes = {}
    for net, lines in texts.items():
        layers, tapered, vias = collections.Counter(), 0.0, 0
        for segment in re.split(r"\+ ROUTED|\bNEW\b", " ".join(lines))[1:]:
            token = segment.split()
            if not token:
                continue
            previous, length = None, 0
            for match in POINT.finditer(segment):
                x = previous[0] if match.group(1) == "*" else int(match.group(1))
                y = previous[1] if match.group(2) == "*" else int(match.group(2))
                if previous:
                    length += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                if match.group(3) and match.group(3) not in ("NEW", "RECT", "TAPER"):
                    vias += 1
            layers[token[0]] += length / units
            # TAPER marks wire drawn at the default width, not the net's rule
            if len(token) > 1 and token[1] == "TAPER":
                tapered += length / units
        total = sum(layers.values())
        routes[net] = dict(layers=dict(layers), length=total, vias=vias,
                           rule_share=(total - tapered) / total if total else 0.0)
    return routes

# ----------------------------------------------------------------------------
# Per net: estimate against routing
# ----------------------------------------------------------------------------

def load_pin(cell):
    return cell["name"].replace("\\", "") + (":CLK" if cell["master"].startswith("ICG") else ":A")


def wire_delays(dump):
    cells, driver_of, sinks = dump[0], dump[1], dump[2]
    delays = collections.defaultdict(dict)
    for cell in cells.values():
        driver = driver_of.get(cell["input_net"])
        if driver:
            delay = cell["input_arrival"] - cells[driver]["output_arrival"]
            delays[cell["input_net"]][load_pin(cell)] = delay
    for name, sink in sinks.items():
        driver = driver_of.get(sink["net"])
        if driver:
            pin = name.replace("/", ":").replace("\\", "")
            delays[sink["net"]][pin] = sink["arrival"] - cells[driver]["output_arrival"]
    return delays


def net_rows(tree, routed, estimate, extracted, routes):
    tree_delays, routed_delays = wire_delays(tree), wire_delays(routed)
    rows = {}
    for net, info in routed[3].items():
        if net not in routed[1] or not routed_delays[net]:
            continue
        load = max(routed_delays[net], key=routed_delays[net].get)
        route = routes.get(net, dict(layers={}, length=0.0, vias=0, rule_share=0.0))
        rows[net] = dict(net=net, rule=info["rule"], pins=info["pins"], hpwl=info["hpwl"], **route,
                         cap_estimate=estimate[net]["cap"] if net in estimate else math.nan,
                         cap_extracted=extracted[net]["cap"] if net in extracted else math.nan,
                         res_estimate=(estimate.get(net, {}).get("path_res", {}).get(load) or math.nan),
                         res_extracted=(extracted.get(net, {}).get("path_res", {}).get(load) or math.nan),
                         delay_estimate=tree_delays[net].get(load, math.nan),
                         delay_routed=routed_delays[net][load],
                         res_estimate_at=estimate.get(net, {}).get("path_res", {}),
                         res_extracted_at=extracted.get(net, {}).get("path_res", {}))
    # The estimate's wire length follows from its capacitance, at the rate of
    # the two-pin nets of the same rule, where the estimate's tree is the box
    rates = {}
    for rule in {row["rule"] for row in rows.values()}:
        ratios = [row["cap_estimate"] / row["hpwl"] for row in rows.values()
                  if row["rule"] == rule and row["pins"] == 2 and row["hpwl"] > 10]
        rates[rule] = statistics.median(ratios) if ratios else 0.17
    for row in rows.values():
        row["estimate_length"] = row["cap_estimate"] / rates[row["rule"]]
    return rows


def cause(row):
    found = []
    stretch = row["length"] / row["estimate_length"] if row["estimate_length"] > 0 else 1.0
    resistance = row["res_extracted"] / row["res_estimate"] if row["res_estimate"] else math.nan
    if stretch > 1.15:
        found.append(f"detour {100 * (stretch - 1):+.0f}%")
    if resistance > 1.25:
        found.append(f"R x{resistance:.2f}" + ("" if stretch > 1.15 else " at same length"))
    if row["rule"] != "-" and row["length"] > 5 and row["rule_share"] < 0.5:
        found.append(f"rule width on {max(0.0, 100 * row['rule_share']):.0f}% of wire")
    return ", ".join(found) or "-"


def layers(row):
    return " ".join(f"{layer}:{length:.0f}" for layer, length in sorted(row["layers"].items()) if length >= 1)


def net_line(row, tree_value, routed_value, tree_slew, routed_slew, load=None):
    if load:
        row = dict(row, res_estimate=row["res_estimate_at"].get(load) or math.nan,
                   res_extracted=row["res_extracted_at"].get(load) or math.nan)
    return (f"  {row['net'][:28]:28s} {tree_value:6.1f} {routed_value:6.1f} {routed_value - tree_value:+6.1f}"
            f"  {tree_slew:6.1f} {routed_slew:6.1f}  {row['rule'][:11]:11s} {layers(row):26s}"
            f" {row['estimate_length']:5.0f} {row['length']:5.0f} {row['vias']:4d}"
            f" {row['res_estimate']:6.0f} {row['res_extracted']:6.0f} {row['cap_estimate']:5.1f}"
            f" {row['cap_extracted']:5.1f}  {cause(row)}")

# ----------------------------------------------------------------------------
# Paths, branches and report
# ----------------------------------------------------------------------------

def stages(tree, routed, pin):
    steps, tree_before, routed_before = [], 0.0, 0.0
    for name in chain(routed, routed[2][pin]["net"]):
        old, new = tree[0][name], routed[0][name]
        load = load_pin(old)
        steps.append(("net", old["input_net"], old["input_arrival"] - tree_before,
                      new["input_arrival"] - routed_before, old["input_slew"], new["input_slew"], load))
        steps.append(("cell", name, old["output_arrival"] - old["input_arrival"],
                      new["output_arrival"] - new["input_arrival"], old["output_slew"], new["output_slew"]))
        tree_before, routed_before = old["output_arrival"], new["output_arrival"]
    steps.append(("net", routed[2][pin]["net"], tree[2][pin]["arrival"] - tree_before,
                  routed[2][pin]["arrival"] - routed_before, tree[2][pin]["slew"], routed[2][pin]["slew"],
                  pin.replace("/", ":").replace("\\", "")))
    return steps


def print_path(tree, routed, rows, pin):
    print(f"  {'stage':28s} {'tree':>6s} {'routed':>6s} {'growth':>6s}  {'slew':>6s} {'routed':>6s}"
          f"  {'rule':11s} {'routed layers (um)':26s} {'est':>5s} {'len':>5s} {'vias':>4s}"
          f" {'R est':>6s} {'R ext':>6s} {'C est':>5s} {'C ext':>5s}  cause")
    for kind, name, old, new, old_slew, new_slew, *load in stages(tree, routed, pin):
        if kind == "net" and name in rows:
            print(net_line(rows[name], old, new, old_slew, new_slew, load[0]))
        elif kind == "cell":
            print(f"  {name[:28]:28s} {old:6.1f} {new:6.1f} {new - old:+6.1f}  {old_slew:6.1f} {new_slew:6.1f}"
                  f"  {routed[0][name]['master']}")


def main():
    parser = argparse.ArgumentParser(description="clock latency growth from the tree step to routing")
    parser.add_argument("--tree", required=True, help="dump prefix of the tree step on placement estimates")
    parser.add_argument("--routed", required=True, help="dump prefix of the routed database on extraction")
    parser.add_argument("--extracted", required=True, help="SPEF that the routed dump was timed on")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--branches", type=int, default=5, help="branches shown net by net")
    parser.add_argument("--pin", action="append", default=[], help="register clock pin shown net by net")
    arguments = parser.parse_args()

    tree, routed = read_dump(arguments.tree), read_dump(arguments.routed)
    wanted = set(routed[3])
    rows = net_rows(tree, routed, read_spef(arguments.tree + "_estimate.spef", wanted),
                    read_spef(arguments.extracted, wanted), read_routes(arguments.def_file, wanted))
    pins = [pin for pin in routed[2] if pin in tree[2]]
    if not pins:
        sys.exit("clock_growth: the two dumps share no register")
    before = [tree[2][pin]["arrival"] for pin in pins]
    after = [routed[2][pin]["arrival"] for pin in pins]
    print(f"registers {len(pins)}: mean {statistics.mean(before):.1f} -> {statistics.mean(after):.1f} ps,"
          f" latest {max(before):.1f} -> {max(after):.1f} ps")

    # Growth of every register, charged to the net whose wire or whose load cell changed
    by_rule, by_net = collections.Counter(), collections.Counter()
    for pin in pins:
        net = None
        for kind, name, old, new, *_ in stages(tree, routed, pin):
            if kind == "net":
                net = name
            rule = rows[net]["rule"] if net in rows else "(port)"
            by_rule[(rule, kind)] += new - old
            by_net[net] += new - old
    print("\nmean growth per register by the rule of the net (wire, and the cells it drives)")
    for (rule, kind), total in sorted(by_rule.items()):
        print(f"  {rule:16s} {kind:4s} {total / len(pins):+7.2f} ps")
    print("\nby rule: nets, estimated and routed length (um), median R and C ratio, wire drawn at rule width")
    for rule in sorted({row["rule"] for row in rows.values()}):
        group = [row for row in rows.values() if row["rule"] == rule]
        resistance = [row["res_extracted"] / row["res_estimate"] for row in group
                      if row["res_estimate"] > 0 and not math.isnan(row["res_extracted"])]
        capacitance = [row["cap_extracted"] / row["cap_estimate"] for row in group if row["cap_estimate"] > 0]
        length = sum(row["length"] for row in group)
        drawn = sum(row["length"] * row["rule_share"] for row in group)
        spread = collections.Counter()
        for row in group:
            spread.update(row["layers"])
        print(f"  {rule:16s} {len(group):4d} {sum(row['estimate_length'] for row in group):7.0f} {length:7.0f}"
              f"  R x{statistics.median(resistance) if resistance else math.nan:.2f}"
              f"  C x{statistics.median(capacitance) if capacitance else math.nan:.2f}"
              f"  {max(0.0, 100 * drawn / length) if length else 0:.0f}%  "
              + " ".join(f"{layer}:{value:.0f}" for layer, value in sorted(spread.items())))
    print("\nnets that add most, mean ps per register")
    for net, total in by_net.most_common(10):
        if net in rows:
            row = rows[net]
            print(f"  {net[:28]:28s} {total / len(pins):+6.2f}  {row['rule']:11s} {layers(row):26s}"
                  f" est {row['estimate_length']:5.0f} routed {row['length']:5.0f}"
                  f"  R {row['res_estimate']:5.0f} / {row['res_extracted']:5.0f}  {cause(row)}")

    branches = collections.defaultdict(list)
    for pin in pins:
        branches[branch_of(routed, routed[2][pin]["net"])].append(pin)
    table = []
    for branch, members in branches.items():
        latest = max(members, key=lambda pin: routed[2][pin]["arrival"])
        table.append((routed[2][latest]["arrival"] - tree[2][latest]["arrival"], branch, members, latest))
    table.sort(key=lambda entry: -entry[0])
    print("\nbranches by growth at their latest register: registers, tree mean and latest, routed mean and latest")
    for growth, branch, members, latest in table:
        print(f"  {branch[:48]:48s} {len(members):4d}"
              f"  {statistics.mean(tree[2][pin]['arrival'] for pin in members):6.1f}"
              f" {tree[2][latest]['arrival']:6.1f}"
              f"  {statistics.mean(routed[2][pin]['arrival'] for pin in members):6.1f}"
              f" {routed[2][latest]['arrival']:6.1f}  {growth:+5.1f}")
    for pin in [entry[3] for entry in table[:arguments.branches]] + arguments.pin:
        print(f"\npath to {pin}")
        print_path(tree, routed, rows, pin)


if __name__ == "__main__":
    main()
