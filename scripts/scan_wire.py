#!/usr/bin/env python3
# ============================================================================
# scan_wire.py : scan chain wire length of a placed DEF
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|INV|HB)")
LOCKUP = re.compile(r"^DLL")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
SPARE = re.compile(r"^spare_")


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF components, pins and net connections
# ----------------------------------------------------------------------------
def statements(handle, section, path):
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


def location(text, path, name):
    match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise ParseError(f"{path}: {name} is not placed")
    return int(match.group(1)), int(match.group(2))


def connections(text, path):
    words = text.split()
    if len(words) < 2 or words[0] != "-":
        raise ParseError(f"{path}: unparsed net: {text[:80]}")
    pairs = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise ParseError(f"{path}: unparsed connection in net {words[1]}: {' '.join(words[index:index + 4])}")
        pairs.append((words[index + 1], words[index + 2]))
        index += 4
    return words[1], pairs


def read_def(path):
    units = None
    components = {}
    ports = {}
    nets = {}
    declared = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                units = int(words[3])
                continue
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
                if section == "NETS":
                    name, pairs = connections(text, path)
                    nets[name] = pairs
                    continue
                if len(fields) < 3 or fields[0] != "-":
                    raise ParseError(f"{path}: unparsed {section.lower()} entry: {text[:80]}")
                if section == "COMPONENTS":
                    components[fields[1]] = (fields[2], location(text, path, fields[1]))
                elif "+ PLACED" in text or "+ FIXED" in text or "+ COVER" in text:
                    ports[fields[1]] = location(text, path, fields[1])
                else:
                    ports[fields[1]] = None
            if count != declared[section]:
                raise ParseError(f"{path}: {section} declares {declared[section]}, {count} read")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            raise ParseError(f"{path}: no {section} section")
    if not units:
        raise ParseError(f"{path}: no distance units")
    return units, components, ports, nets


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# A link runs from a chain member's output through buffers, inverters and
# lock-up latches to the next scan input, partition scan pin or scan_out
# port. Other loads of the same nets are functional and are passed over.
class Design:
    def __init__(self, path):
        self.path = path
        self.units, self.components, self.ports, nets = read_def(path)
        self.loads = {}
        self.outputs = {}
        for name, pairs in nets.items():
            for owner, pin in pairs:
                self.outputs[(owner, pin)] = name
                self.loads.setdefault(name, []).append((owner, pin))

    def master(self, owner):
        if owner not in self.components:
            raise ParseError(f"{self.path}: net joins unknown instance {owner}")
        return self.components[owner][0]

    def point(self, owner, pin):
        if owner == "PIN":
            if self.ports.get(pin) is None:
                raise ParseError(f"{self.path}: port {pin} is not placed")
            return self.ports[pin]
        return self.components[owner][1]

    def stops(self, net):
        found = []
        pending = [(net, ())]
        seen = set()
        while pending:
            net, path = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.loads.get(net, []):
                if owner == "PIN":
                    if SCAN_OUT.match(pin):
                        found.append((("PIN", pin), path))
                    continue
                master = self.master(owner)
                if SPARE.match(owner):
                    continue
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(((owner, pin), path))
                elif SCAN_IN.match(pin):
                    found.append(((owner, pin), path))
                elif REPEATER.match(master) and pin == "A" and (owner, "Y") in self.outputs:
                    pending.append((self.outputs[(owner, "Y")], path + (owner,)))
                elif LOCKUP.match(master) and pin == "D" and (owner, "Q") in self.outputs:
                    pending.append((self.outputs[(owner, "Q")], path + (owner,)))
        return found

    def chain(self, index):
        port = f"scan_in[{index}]"
        net = self.outputs.get(("PIN", port))
        if net is None:
            raise ParseError(f"{self.path}: {port} has no net")
        members = [("PIN", port)]
        links = []
        visited = set()
        while True:
            stops = self.stops(net)
            if len(stops) != 1:
                raise ParseError(f"{self.path}: chain {index} reaches {len(stops)} ends after {len(members) - 1} members")
            (owner, pin), path = stops[0]
            links.append((members[-1], path, (owner, pin)))
            if owner == "PIN":
                break
            if owner in visited:
                raise ParseError(f"{self.path}: chain {index} loops at {owner}")
            visited.add(owner)
            members.append((owner, pin))
            if SCAN_FLOP.match(self.master(owner)):
                net = self.outputs.get((owner, "QN"))
            else:
                net = self.outputs.get((owner, pin.replace("scan_in", "scan_out")))
            if net is None:
                raise ParseError(f"{self.path}: chain {index} stops at {owner} with no output net")
        if pin != f"scan_out[{index}]":
            raise ParseError(f"{self.path}: chain {index} ends at {pin}")
        return members[1:], links


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Link wire is the Manhattan distance between the placed origins of
# consecutive chain members, scan ports included. The second figure runs
# through the buffers and inverters of each link. Chains that pass through a
# partition are traced but not measured, since the partition's pins need its
# abstract.
def measure(design):
    indices = sorted(int(SCAN_IN.match(name).group(1)) for name in design.ports if SCAN_IN.match(name))
    if not indices:
        raise ParseError(f"{design.path}: no scan_in ports")
    chains = []
    on_chain = set()
    for index in indices:
        members, links = design.chain(index)
        flops = [owner for owner, _ in members if SCAN_FLOP.match(design.master(owner))]
        blocks = len(members) - len(flops)
        on_chain.update(flops)
        link = path = None
        if blocks == 0:
            link = path = 0
            for start, repeaters, end in links:
                first = design.point(*start)
                second = design.point(*end)
                link += manhattan(first, second)
                for owner in repeaters:
                    point = design.components[owner][1]
                    path += manhattan(first, point)
                    first = point
                path += manhattan(first, second)
        chains.append((index, len(flops), blocks, link, path))
    flops = [name for name, (master, _) in design.components.items() if SCAN_FLOP.match(master)]
    off_chain = [name for name in flops if name not in on_chain and not SPARE.match(name)]
    if not any(chain[3] is not None and chain[1] > 0 for chain in chains):
        raise ParseError(f"{design.path}: no chain of this level's own flops")
    return chains, off_chain


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Measure the scan chain wire of a placed or routed DEF.")
    parser.add_argument("defs", nargs="+", help="DEF files, such as build/pme_slice/final.def")
    parser.add_argument("--chains", action="store_true", help="print every chain")
    parser.add_argument("--limit", type=float, action="append", default=[], metavar="MM",
                        help="largest link wire of each DEF in turn, in mm")
    arguments = parser.parse_args()
    if arguments.limit and len(arguments.limit) != len(arguments.defs):
        parser.error("give one --limit for each DEF")

    failed = 0
    for position, name in enumerate(arguments.defs):
        path = Path(name)
        try:
            design = Design(path)
            chains, off_chain = measure(design)
        except (ParseError, OSError, UnicodeDecodeError, ValueError) as error:
            print(f"scan_wire: {error}", file=sys.stderr)
            failed = 1
            continue

        scale = 1000.0 * design.units
        own = [chain for chain in chains if chain[3] is not None]
        link = sum(chain[3] for chain in own) / scale
        path_wire = sum(chain[4] for chain in own) / scale
        flops = sum(chain[1] for chain in own)
        print(f"{path}: {len(chains)} chains, {len(own)} of own flops ({flops} flops), "
              f"{len(chains) - len(own)} through partitions")
        print(f"  link wire       {link:9.3f} mm")
        print(f"  with repeaters  {path_wire:9.3f} mm")
        if arguments.limit:
            limit = arguments.limit[position]
            verdict = "PASS" if link <= limit else "FAIL"
            print(f"{verdict} {path}: link wire {link:.3f} mm, limit {limit:.3f} mm")
            failed |= link > limit
        if arguments.chains:
            for index, count, blocks, chain_link, chain_path in chains:
                if chain_link is None:
                    print(f"  chain {index:>2}  {count:>5} flops, {blocks} partitions")
                else:
                    print(f"  chain {index:>2}  {count:>5} flops  {chain_link / scale:8.3f} mm  {chain_path / scale:8.3f} mm")
        if off_chain:
            print(f"scan_wire: {path}: {len(off_chain)} scan flops on no chain, such as {off_chain[0]}", file=sys.stderr)
            failed = 1
    return failed


if __name__ == "__main__":
    sys.exit(main())
