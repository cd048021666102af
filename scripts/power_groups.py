#!/usr/bin/env python3
# ============================================================================
# power_groups.py : sign-off power of one level by group
# ============================================================================

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Half of the last printed digit
TOLERANCE_MW = 0.0005

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns")

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^fakeram")
BLOCK = re.compile(r"^pme_")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^(clk(buf|inv)_|clock_(trunk|centre)|(clock|gate)_delay\d+$)")
HOLD = re.compile(r"^hold\d+$")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sign-off output
# ----------------------------------------------------------------------------
def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    figures = report.get("figures") or {}
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    return report


def read_instances(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        raise InputError(f"{path}: header is not {' '.join(COLUMNS)}")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        if len(words) != len(COLUMNS):
            raise InputError(f"{path}:{number}: {len(words)} columns, not {len(COLUMNS)}")
        try:
            values = [float(word) for word in words[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed power {' '.join(words[2:])}")
        if not all(math.isfinite(value) for value in values):
            raise InputError(f"{path}:{number}: power is not a number")
        if words[0] in instances:
            raise InputError(f"{path}:{number}: {words[0]} given twice")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise InputError(f"{path}:{number}: {words[0]} total is not the sum of its parts")
        instances[words[0]] = {"master": words[1], "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    if not instances:
        raise InputError(f"{path}: no instance")
    return instances


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggle rate (per second) and duty of every annotated pin."""
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line {line[:80]}")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed activity {line[:80]}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
        else:
            raise InputError(f"{path}: no annotation commands after the activity")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_unannotated(path):
    try:
        return {line.strip().replace("\\", "").replace("/", ".") for line in open(path) if line.strip()}
    except OSError as error:
        raise InputError(f"{path}: {error}")


# ----------------------------------------------------------------------------
# SRAM clock energy
# ----------------------------------------------------------------------------
# Energy in Liberty is the load unit times the square of the voltage unit.
CAPACITANCE = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
VOLTAGE = {"mv": 1e-3, "v": 1.0}


def block_of(text, start):
    """Text between the brace after start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise InputError("unbalanced braces")


def table_values(group, kind, path):
    match = re.search(kind + r"\s*\([^)]*\)\s*\{", group)
    if not match:
        raise InputError(f"{path}: clk has no {kind}")
    body = block_of(group, match.start())
    values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', body)
    if not values or re.search(r'values\s*\([^)]*"\s*,\s*\\?\s*"', body):
        raise InputError(f"{path}: {kind} of clk is not one row of values")
    numbers = {float(word) for word in values.group(1).replace(",", " ").split()}
    if len(numbers) != 1:
        raise InputError(f"{path}: {kind} of clk depends on slew ({sorted(numbers)})")
    return numbers.pop()


def clock_energy(path):
    """Cell name and energy in J of one rise and one fall of its clk pin."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volt = re.search(r'voltage_unit\s*:\s*"([\d.]+)\s*(\w+)"', text)
    if not cell or not load or not volt:
        raise InputError(f"{path}: no cell, capacitive_load_unit or voltage_unit")
    if load.group(2).lower() not in CAPACITANCE or volt.group(2).lower() not in VOLTAGE:
        raise InputError(f"{path}: unknown units {load.group(2)}, {volt.group(2)}")
    unit = (float(load.group(1)) * CAPACITANCE[load.group(2).lower()]
            * (float(volt.group(1)) * VOLTAGE[volt.group(2).lower()]) ** 2)

    pin = re.search(r"\bpin\s*\(\s*\"?clk\"?\s*\)", text)
    if not pin:
        raise InputError(f"{path}: no pin clk")
    body = block_of(text, pin.start())
    groups = [match.start() for match in re.finditer(r"internal_power\s*\(\s*\)", body)]
    if len(groups) != 1:
        raise InputError(f"{path}: clk has {len(groups)} internal_power groups, not one")
    group = block_of(body, groups[0])
    if re.search(r"\bwhen\s*:", group):
        raise InputError(f"{path}: clk internal power has a condition")
    return cell.group(1), (table_values(group, "rise_power", path) * unit,
                           table_values(group, "fall_power", path) * unit)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    """Masters by instance, and the pins of every clock net."""
    masters = {}
    clock_nets = []
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise InputError(f"{path}: unterminated statement in {section}")
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                parts = text.split()
                if len(parts) < 3 or parts[0] != "-":
                    raise InputError(f"{path}: unparsed component {text.strip()[:80]}")
                masters[parts[1].replace("\\", "")] = parts[2]
            elif re.search(r"\+\s*USE\s+CLOCK\b", text):
                head = text.split("+", 1)[0]
                clock_nets.append([(owner.replace("\\", ""), pin)
                                   for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)])
    if not masters:
        raise InputError(f"{path}: no COMPONENTS")
    return masters, clock_nets


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
def read_config(path, root):
    """Stated macro power and the macros' own reports, over the includes."""
    stated = {}
    reports = {}
    seen = set()
    pending = [Path(path)]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        try:
            data = tomllib.loads(current.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError(f"{current}: {error}")
        includes = data.get("include", [])
        for name in [includes] if isinstance(includes, str) else includes:
            pending.append(root / name)
        for name, value in data.get("power", {}).get("macro_mw", {}).items():
            if not isinstance(value, (int, float)):
                raise InputError(f"{current}: power.macro_mw.{name} is not a number")
            stated[name] = float(value)
        for macro in data.get("macro", []):
            if "report" in macro:
                reports[macro["name"]] = root / macro["report"]
    return stated, reports


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
ROWS = (
    ("sram clock",     "SRAM clock pins, Liberty"),
    ("sram access",    "SRAM accesses, Liberty"),
    ("sram stated",    "SRAM power stated in the limits"),
    ("clock buffers",  "Clock buffers and inverters"),
    ("clock gates",    "Clock gates"),
    ("sram gates",     "SRAM clock gates"),
    ("registers",      "Registers"),
    ("logic",          "Combinational and repair cells"),
    ("hold",           "Hold buffers"),
    ("physical",       "Fill, decap and taps"),
    ("blocks",         None),
    ("leakage",        "Leakage, all instances"),
)


def clock_structure(masters, clock_nets):
    """Cells that drive clock nets, and the clock gates that reach an SRAM."""
    drivers = set()
    loads = {}
    for pins in clock_nets:
        sinks = []
        source = None
        for owner, pin in pins:
            master = masters.get(owner)
            if master is None:
                if owner == "PIN":
                    continue
                raise InputError(f"clock net pin {owner}/{pin} is no component")
            if STANDARD_CELL.search(master) and pin in ("Y", "GCLK"):
                source = owner
            else:
                sinks.append((owner, pin))
        if source is not None:
            drivers.add(source)
            loads.setdefault(source, []).extend(sinks)

    def reaches_sram(owner, depth=0):
        if depth > 16:
            return False
        for sink, pin in loads.get(owner, []):
            if MACRO.match(masters[sink]) and pin == "clk":
                return True
            if sink in loads and not CLOCK_GATE.match(masters[sink]) and reaches_sram(sink, depth + 1):
                return True
        return False

    # The SRAM wrappers name their gate u_clock_gate beside u_macro, which
    # also finds a gate whose output net is not marked as a clock
    sram_gates = {owner for owner in drivers if CLOCK_GATE.match(masters[owner]) and reaches_sram(owner)}
    for name, master in masters.items():
        wrapper = re.match(r"^(.*)\.u_clock_gate\.u_icg$", name)
        if wrapper and CLOCK_GATE.match(master) and MACRO.match(masters.get(wrapper.group(1) + ".u_macro", "")):
            sram_gates.add(name)
    return drivers, sram_gates


# Sign-off's own split, for comparison
SPLIT = {"clock buffers": "clock", "clock gates": "clock", "sram gates": "clock", "registers": "sequential",
         "macro": "macro", "block": "macro"}
SPLIT_FIGURES = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
                 "combinational": "combinational_power_mw", "macro": "macro_power_mw"}


def classify(name, master, drivers, sram_gates):
    if PHYSICAL.match(master):
        return "physical"
    if MACRO.match(master):
        return "macro"
    if BLOCK.match(master):
        return "block"
    if not STANDARD_CELL.search(master):
        return None
    if CLOCK_GATE.match(master):
        return "sram gates" if name in sram_gates else "clock gates"
    if HOLD.match(name):
        return "hold"
    if name in drivers or CLOCK_NAME.match(name):
        return "clock buffers"
    if REGISTER.match(master):
        return "registers"
    return "logic"


def block_report(name, reports, root):
    path = reports.get(name, root / "build" / "signoff" / name / "report.json")
    if path.is_dir():
        path = path / "report.json"
    report = read_report(path)
    if report.get("top") != name:
        raise InputError(f"{path}: a run of {report.get('top')}, not {name}")
    return path, report


# Sign-off notes the power that it takes from a partition's own run. When it
# finds no own run that judged the same GDS, it counts the partition with
# its Liberty alone, which has no power, and still passes. Such a total is
# refused here.
OWN_RUN = re.compile(r"^each (\S+) counts with the ([\d.]+) mW of its own run$")


def own_run_notes(report):
    power = report.get("checks", {}).get("power")
    if not power:
        raise InputError("report.json has no power check")
    counted = {}
    for note in power.get("notes", []):
        match = OWN_RUN.match(note)
        if match:
            counted[match.group(1)] = float(match.group(2))
    return counted


def block_power(master, stated, reports, root, counted):
    if master in stated:
        return {"own": stated[master], "source": "the limits", "count": 0, "liberty": 0.0, "folder": None}
    if master not in counted:
        raise InputError(f"sign-off found no own run of {master}, so power_mw leaves it out")
    path, own = block_report(master, reports, root)
    value = own["figures"]["power_mw"]
    if abs(value - counted[master]) > 0.005:
        raise InputError(f"{path} gives {master} {value:.3f} mW, sign-off counted {counted[master]} mW")
    return {"own": value, "source": f"{path} ({own.get('verdict')})", "count": 0, "liberty": 0.0,
            "folder": path.resolve().parent}


def sram_table(folder, instances):
    """Clock pin power and ce_in share of every SRAM of one level's run."""
    srams = sorted(name for name, entry in instances.items() if MACRO.match(entry["master"]))
    if not srams:
        return []
    energies = {}
    for path in sorted((folder / "power").glob("macro*.lib")):
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", path.read_text())
        if cell and MACRO.match(cell.group(1)):
            energies.update([clock_energy(path)])
    activity = read_activity(folder / "activity" / "activity.tcl")
    unannotated = read_unannotated(folder / "power" / "unannotated.txt")
    table = []
    for name in srams:
        master = instances[name]["master"]
        if master not in energies:
            raise InputError(f"{folder}/power: no Liberty with a clk energy for {master}")
        for pin in ("clk", "ce_in"):
            if f"{name}.{pin}" not in activity or f"{name}.{pin}" in unannotated:
                raise InputError(f"{folder}: no activity on {name}/{pin}")
        rate, _ = activity[f"{name}.clk"]
        _, enabled = activity[f"{name}.ce_in"]
        rise, fall = energies[master]
        clock_w = rate / 2 * (rise + fall)
        if clock_w > instances[name]["internal"] * (1 + 1e-6):
            raise InputError(f"{name}: clk pin power {clock_w:.6g} W exceeds the macro's internal power")
        table.append({"name": name, "master": master, "rate": rate, "enabled": enabled,
                      "clock_w": clock_w, "saved_w": clock_w * (1 - enabled)})
    return table


def groups_of(folder, config, root):
    report = read_report(folder / "report.json")
    figures = report["figures"]
    instances = read_instances(folder / "power" / "instances.tsv")
    masters, clock_nets = read_def(folder / "layout" / "final.def")

    # Instances against the DEF
    for name, entry in instances.items():
        if name not in masters:
            raise InputError(f"{name} of instances.tsv is not in the DEF")
        if masters[name] != entry["master"]:
            raise InputError(f"{name} is {entry['master']} in instances.tsv and {masters[name]} in the DEF")
    missing = sorted(set(masters) - set(instances))
    if missing:
        raise InputError(f"{len(missing)} DEF components have no power, e.g. {missing[0]}")

    # Columns against the figures
    for column, figure in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                           ("leakage", "leakage_power_mw")):
        total = 1e3 * sum(entry[column] for entry in instances.values())
        if abs(total - figures[figure]) > TOLERANCE_MW:
            raise InputError(f"{column} adds up to {total:.4f} mW, sign-off gives {figure} {figures[figure]:.4f}")

    drivers, sram_gates = clock_structure(masters, clock_nets)
    counted = own_run_notes(report)
    stated, reports = read_config(config, root)
    srams = {row["name"]: row for row in sram_table(folder, instances)}

    power = {key: 0.0 for key, _ in ROWS}
    cells = {key: 0 for key, _ in ROWS}
    split = {key: 0.0 for key in SPLIT_FIGURES}
    blocks = {}
    for name, entry in instances.items():
        master = entry["master"]
        label = classify(name, master, drivers, sram_gates)
        if label is None:
            raise InputError(f"{name}: master {master} is no cell, SRAM or partition")
        dynamic = 1e3 * (entry["internal"] + entry["switching"])
        power["leakage"] += 1e3 * entry["leakage"]
        cells["leakage"] += 1
        split[SPLIT.get(label, "combinational")] += 1e3 * entry["total"]
        if label == "macro":
            clock_mw = 1e3 * srams[name]["clock_w"]
            power["sram clock"] += clock_mw
            power["sram access"] += dynamic - clock_mw
            cells["sram clock"] += 1
            cells["sram access"] += 1
            if master in stated:
                power["sram stated"] += stated[master]
                cells["sram stated"] += 1
        elif label == "block":
            if master not in blocks:
                blocks[master] = block_power(master, stated, reports, root, counted)
            blocks[master]["count"] += 1
            blocks[master]["liberty"] += dynamic
        else:
            power[label] += dynamic
            cells[label] += 1

    if power["sram access"] < -TOLERANCE_MW:
        raise InputError(f"SRAM clock pins exceed the macros' Liberty power by {-power['sram access']:.4f} mW")
    split["macro"] += power["sram stated"] + sum(block["count"] * block["own"] for block in blocks.values())
    return report, power, cells, blocks, list(srams.values()), split


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def level_config(name, root, given):
    if given:
        return Path(given)
    return root / "signoff" / f"{name}.toml"


def print_srams(srams, cycles):
    width = max(len(row["name"]) for row in srams)
    print(f"{'Instance':<{width}}  {'Master':<16}  {'ce_in high':>10}  {'Cycles':>7}  {'Clock mW':>9}  {'Idle mW':>8}")
    for row in srams:
        print(f"{row['name']:<{width}}  {row['master']:<16}  {100 * row['enabled']:>9.2f}%  "
              f"{row['enabled'] * cycles:>7,.0f}  {1e3 * row['clock_w']:>9.4f}  {1e3 * row['saved_w']:>8.4f}")
    clock = sum(row["clock_w"] for row in srams)
    saved = sum(row["saved_w"] for row in srams)
    print(f"{'All':<{width}}  {'':<16}  {100 * (1 - saved / clock):>9.2f}%  {'':>7}  "
          f"{1e3 * clock:>9.4f}  {1e3 * saved:>8.4f}")
    return clock, saved


def main():
    parser = argparse.ArgumentParser(description="Power of one level's sign-off run, by group.")
    parser.add_argument("out", help="the level's sign-off folder (report.json, power/, activity/, layout/)")
    parser.add_argument("--root", default=str(ROOT), help="project root that sign-off ran from")
    parser.add_argument("--config", help="the level's configuration (default: signoff/NAME.toml)")
    arguments = parser.parse_args()

    folder = Path(arguments.out)
    root = Path(arguments.root)
    try:
        name = read_report(folder / "report.json")["name"]
        config = level_config(name, root, arguments.config)
        report, power, cells, blocks, srams, split = groups_of(folder, config, root)
        partitions = {}
        for master, block in sorted(blocks.items()):
            if block["folder"] is not None:
                own = read_instances(block["folder"] / "power" / "instances.tsv")
                partitions[master] = (block, read_report(block["folder"] / "report.json"),
                                      sram_table(block["folder"], own))
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    # Groups
    figures = report["figures"]
    rows = []
    for key, text in ROWS:
        if key == "blocks":
            for master, block in sorted(blocks.items()):
                rows.append((f"Partition {master}, own run", block["count"], block["count"] * block["own"]))
                rows.append((f"Partition {master}, Liberty", block["count"], block["liberty"]))
            continue
        if key.startswith("sram") and not cells[key]:
            continue
        rows.append((text, cells[key], power[key]))
    total = sum(row[2] for row in rows)

    print(f"{report['name']}: sign-off power of {folder}, configuration {config}")
    print(f"workload {figures['workload_ns']:.1f} ns, verdict {report.get('verdict')}")
    print()
    width = max(len(row[0]) for row in rows)
    print(f"{'Group':<{width}}  {'Cells':>8}  {'Power mW':>10}  {'Share':>6}")
    print("-" * (width + 30))
    for text, count, value in rows:
        print(f"{text:<{width}}  {count:>8,}  {value:>10.3f}  {100 * value / figures['power_mw']:>5.1f}%")
    print("-" * (width + 30))
    print(f"{'Sum of groups':<{width}}  {'':>8}  {total:>10.3f}")
    print(f"{'Sign-off power_mw':<{width}}  {'':>8}  {figures['power_mw']:>10.3f}")
    print()
    print("Sign-off's split " + ", ".join(f"{key} {figures[figure]:.3f}" for key, figure in SPLIT_FIGURES.items())
          + " mW")
    print("same from groups " + ", ".join(f"{key} {split[key]:.3f}" for key in SPLIT_FIGURES) + " mW")
    for master, block in sorted(blocks.items()):
        print(f"{master}: {block['own']:.3f} mW each from {block['source']}")

    # SRAM clock pins
    if srams:
        period_ns = 2e9 / srams[0]["rate"]
        cycles = figures["workload_ns"] / period_ns
        print()
        print(f"SRAM clock pins, {cycles:,.0f} cycles of {period_ns:.3f} ns")
        print_srams(srams, cycles)
    if partitions:
        print()
        print(f"{'Partition':<10}  {'Count':>5}  {'SRAM clock mW':>13}  {'Idle mW':>8}  {'ce_in high':>10}")
        all_clock = all_saved = 0.0
        for master, (block, own, table) in partitions.items():
            clock = sum(row["clock_w"] for row in table) * 1e3 * block["count"]
            saved = sum(row["saved_w"] for row in table) * 1e3 * block["count"]
            all_clock += clock
            all_saved += saved
            share = 100 * (1 - saved / clock) if clock else 0.0
            print(f"{master:<10}  {block['count']:>5}  {clock:>13.3f}  {saved:>8.3f}  {share:>9.2f}%")
        print(f"{'All':<10}  {'':>5}  {all_clock:>13.3f}  {all_saved:>8.3f}")

    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        print(f"power_groups: groups add up to {total:.4f} mW, sign-off gives {figures['power_mw']:.4f} mW",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
