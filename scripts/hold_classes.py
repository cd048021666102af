#!/usr/bin/env python3
# ============================================================================
# hold_classes.py : hold buffers by the endpoint their chain reaches
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
PARTITIONS = ("pme_slice", "pme_front")

HOLD = re.compile(r"^hold\d+$")
SRAM = re.compile(r"^fakeram")
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")

CLASSES = (
    ("sram",      "SRAM input"),
    ("gate",      "clock-gate enable"),
    ("scan",      "scan input (SI)"),
    ("lockup",    "lock-up latch input (D)"),
    ("data",      "register data input"),
    ("partition", "partition input pin"),
    ("port",      "output port"),
    ("other",     "other"),
)
# A chain that reaches endpoints of several classes counts in the first
PRIORITY = [key for key, _ in CLASSES]


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------------
def read_lef(path, masters):
    macro = None
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                masters[macro] = {"class": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and len(words) > 1:
                masters[macro]["class"] = words[1].rstrip(";")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                if len(words) < 2:
                    raise ParseError(f"{path}:{number}: direction without a value")
                masters[macro]["pins"][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                    pin = None


def lef_files(level, extra):
    files = sorted((PLATFORM_DIR / "lef").glob("*.lef")) + [Path(path) for path in extra]
    # The top's partition views come from release 1.3's build unless given
    given = {Path(path).name for path in extra}
    if level == "pme_top":
        files += [ROOT / "build" / name / f"{name}.lef" for name in PARTITIONS if f"{name}.lef" not in given]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise ParseError(f"missing LEF {' '.join(missing)}")
    if not files:
        raise ParseError(f"no LEF under {PLATFORM_DIR / 'lef'}")
    return files


# ----------------------------------------------------------------------------
# DEF components, pins and net connections
# ----------------------------------------------------------------------------
def statements(handle, section, path):
    """Statements of one DEF section, joined across lines, up to its END."""
    parts = []
    for line in handle:
        words = line.split()
        if not parts and words[:2] == ["END", section]:
            return
        if not words:
            continue
        parts.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []
    raise ParseError(f"{path}: section {section} has no END")


def connections(text, path):
    """The (owner, pin) pairs of a net, ahead of its first property."""
    words = text.split()
    if len(words) < 2 or words[0] != "-":
        raise ParseError(f"{path}: unparsed net: {text[:80]}")
    pairs = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise ParseError(f"{path}: unparsed connection in net {words[1]}: {' '.join(words[index:index + 4])}")
        owner, pin = words[index + 1], words[index + 2]
        if owner == "*":
            raise ParseError(f"{path}: net {words[1]} joins every instance's {pin}")
        pairs.append((owner, pin))
        index += 4
    return words[1], pairs


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    declared = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] not in ("COMPONENTS", "PINS", "NETS"):
                continue
            section = words[0]
            if len(words) < 2 or not words[1].isdigit():
                raise ParseError(f"{path}: unparsed section header: {line.strip()}")
            declared[section] = int(words[1])
            count = 0
            for text in statements(handle, section, path):
                count += 1
                fields = text.split()
                if section == "COMPONENTS":
                    if len(fields) < 3 or fields[0] != "-":
                        raise ParseError(f"{path}: unparsed component: {text[:80]}")
                    components[fields[1]] = fields[2]
                elif section == "PINS":
                    if len(fields) < 2 or fields[0] != "-":
                        raise ParseError(f"{path}: unparsed pin: {text[:80]}")
                    match = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
                    if not match:
                        raise ParseError(f"{path}: pin {fields[1]} has no direction")
                    ports[fields[1]] = match.group(1)
                else:
                    name, pairs = connections(text, path)
                    nets[name] = pairs
            if count != declared[section]:
                raise ParseError(f"{path}: {section} declares {declared[section]}, {count} read")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            raise ParseError(f"{path}: no {section} section")
    return components, ports, nets


# ----------------------------------------------------------------------------
# Chains and classes
# ----------------------------------------------------------------------------
def endpoint_class(master_name, master, pin):
    if SRAM.match(master_name):
        return "sram", "SRAM"
    if master["class"] == "BLOCK":
        return "partition", master_name
    if CLOCK_GATE.match(master_name) and pin in ("ENA", "SE"):
        return "gate", f"ICG {pin}"
    if SCAN_FLOP.match(master_name) and pin == "SI":
        return "scan", "SI"
    if LOCKUP.match(master_name) and pin == "D":
        return "lockup", "D"
    if REGISTER.match(master_name) and pin == "D":
        return "data", "D"
    if REGISTER.match(master_name):
        return "other", f"register {pin}"
    if CLOCK_GATE.match(master_name):
        return "other", f"ICG {pin}"
    return "other", "logic input"


def classify(level, def_path, lef_extra):
    masters = {}
    for path in lef_files(level, lef_extra):
        read_lef(path, masters)
    components, ports, nets = read_def(def_path)

    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        raise ParseError(f"{def_path}: masters without a LEF: {' '.join(unknown[:10])}")

    def direction(owner, pin):
        if owner == "PIN":
            if pin not in ports:
                raise ParseError(f"{def_path}: net joins undeclared port {pin}")
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(ports[pin], ports[pin])
        master = masters[components[owner]] if owner in components else None
        if master is None:
            raise ParseError(f"{def_path}: net joins unknown instance {owner}")
        if pin not in master["pins"]:
            raise ParseError(f"{def_path}: {components[owner]} has no pin {pin} ({owner})")
        return master["pins"][pin]

    # Output net of every hold buffer, and the loads of every net
    drives = {}
    loads = {}
    for name, pairs in nets.items():
        for owner, pin in pairs:
            kind = direction(owner, pin)
            if kind == "OUTPUT" and owner != "PIN" and HOLD.match(owner):
                drives[owner] = name
            elif kind == "INPUT":
                loads.setdefault(name, []).append((owner, pin))
            elif kind not in ("OUTPUT", "INPUT"):
                raise ParseError(f"{def_path}: pin {owner}/{pin} on net {name} is {kind}")

    holds = sorted(name for name in components if HOLD.match(name))
    endpoints = {}

    def reach(hold, trail):
        if hold in endpoints:
            return endpoints[hold]
        if hold in trail:
            raise ParseError(f"{def_path}: hold chain loops through {hold}")
        if hold not in drives:
            raise ParseError(f"{def_path}: hold buffer {hold} drives no net")
        found = set()
        for owner, pin in loads.get(drives[hold], []):
            if owner == "PIN":
                found.add(("port", pin))
            elif HOLD.match(owner):
                found |= reach(owner, trail | {hold})
            else:
                master_name = components[owner]
                found.add(endpoint_class(master_name, masters[master_name], pin))
        if not found:
            raise ParseError(f"{def_path}: hold buffer {hold} reaches no load")
        endpoints[hold] = found
        return found

    counts = Counter()
    details = Counter()
    mixed = 0
    for hold in holds:
        found = reach(hold, frozenset())
        classes = {key for key, _ in found}
        chosen = min(classes, key=PRIORITY.index)
        mixed += len(classes) > 1
        counts[chosen] += 1
        if chosen == "other":
            details.update(detail for key, detail in found if key == "other")
    return len(holds), counts, details, mixed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Count a level's hold buffers by the endpoint of each chain.")
    parser.add_argument("level", help="level name, such as pme_slice")
    parser.add_argument("--def", dest="def_path", help="DEF to read (default build/LEVEL/final.def)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF for masters")
    arguments = parser.parse_args()

    def_path = Path(arguments.def_path or ROOT / "build" / arguments.level / "final.def")
    if not def_path.is_file():
        print(f"hold_classes: no DEF {def_path}", file=sys.stderr)
        return 1
    try:
        total, counts, details, mixed = classify(arguments.level, def_path, arguments.lef)
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"hold_classes: {error}", file=sys.stderr)
        return 1
    if total == 0:
        print(f"hold_classes: no hold buffers in {def_path}", file=sys.stderr)
        return 1

    print(f"{arguments.level} hold buffers from {def_path}")
    width = max(len(text) for _, text in CLASSES)
    for key, text in CLASSES:
        print(f"  {text:<{width}}  {counts[key]:>6}")
    print(f"  {'total':<{width}}  {total:>6}")
    if mixed:
        print(f"  {mixed} chains reach several classes, counted in the first listed")
    for detail, count in sorted(details.items()):
        print(f"  other: {detail} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
