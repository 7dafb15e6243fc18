#!/usr/bin/env python3
"""Compare two flat netlists of the block unit by unit, or by the names that the layout flow uses."""

import argparse
import collections
import fnmatch
import re
import sys

from count_cells import unit_of

NAME = r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?"
CONSTANT = r"\d*'[bhd][0-9a-fA-FxXzZ]+"
NET = re.compile(rf"\s*({NAME}|{CONSTANT})\s*")
CELL_HEAD = re.compile(rf"^\s*([A-Za-z_][\w$]*)\s+({NAME})\s*\($")
PIN = re.compile(r"^\s*\.([A-Za-z_]\w*)\((.*)\)\s*,?\s*$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")
PORT = re.compile(r"^\s*(?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*(\S+)\s*;$")
MACRO_PREFIX = "RM_IHPSG13"
CLOCK_GATE_PREFIX = "sg13g2_slgcp"
LISTED = 20


def fail(message):
    print(f"compare_units: {message}", file=sys.stderr)
    sys.exit(2)


def sequential_cells(liberty):
    cells = set()
    name = None
    with open(liberty) as text:
        for line in text:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                name = found.group(1)
            elif name and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                cells.add(name)
    if not cells:
        fail(f"no flip-flops in {liberty}")
    return cells


def split_nets(text, where):
    text = text.strip()
    if not text:
        return ()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    nets = []
    for part in text.split(","):
        found = NET.fullmatch(part + " ")
        if not found:
            fail(f"{where}: connection not understood: {part.strip()}")
        nets.append(found.group(1).strip().lstrip("\\"))
    return tuple(nets)


def read_netlist(path):
    """Cells as {instance: (cell, ((pin, nets), ..))} and the ports, from the one module of a flat netlist."""
    cells = {}
    ports = set()
    modules = 0
    in_header = False
    statement = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            where = f"{path}:{number}"
            stripped = line.strip()
            if statement is not None:
                if stripped == ");":
                    cell, instance, pins = statement
                    if instance in cells:
                        fail(f"{where}: instance {instance} given twice")
                    cells[instance] = (cell, tuple(sorted(pins)))
                    statement = None
                    continue
                found = PIN.match(line)
                if not found:
                    fail(f"{where}: pin not understood: {stripped}")
                statement[2].append((found.group(1), split_nets(found.group(2), where)))
                continue
            if in_header:
                in_header = not stripped.endswith(");")
                continue
            if not stripped or stripped.startswith("/*") and stripped.endswith("*/"):
                continue
            if stripped.startswith("module "):
                modules += 1
                in_header = not stripped.endswith(");")
                continue
            found = PORT.match(line)
            if found:
                ports.add(found.group(1).lstrip("\\"))
                continue
            if stripped == "endmodule" or DECLARATION.match(line):
                continue
            found = CELL_HEAD.match(line)
            if found:
                statement = (found.group(1), found.group(2).strip().lstrip("\\"), [])
                continue
            fail(f"{where}: line not understood: {stripped}")
    if statement is not None:
        fail(f"{path}: ends inside instance {statement[1]}")
    if modules != 1:
        fail(f"{path}: {modules} modules, a flat netlist has one")
    if not cells or not ports:
        fail(f"{path}: no cells or no ports")
    return cells, ports


def by_unit(cells):
    units = collections.defaultdict(dict)
    for instance, entry in cells.items():
        units[unit_of(instance)][instance] = entry
    return units


def net_pins(cells):
    pins = collections.defaultdict(list)
    for instance, (_, connections) in cells.items():
        for pin, nets in connections:
            for bit, net in enumerate(nets):
                pins[net].append((instance, pin, bit))
    return pins


def renamed(unit_cells, pins, ports):
    """The unit's cells with each net named by the unit's own pins on it, and the port or other pins beyond."""
    def key(net):
        if "'" in net:
            return net
        inside = sorted(pin for pin in pins[net] if pin[0] in unit_cells)
        port = net if net.split("[")[0] in ports else None
        return (tuple(inside), port, len(inside) < len(pins[net]))

    return {instance: (cell, tuple((pin, tuple(key(net) for net in nets)) for pin, nets in connections))
            for instance, (cell, connections) in unit_cells.items()}


def compare_units(before, after, changed):
    (before, ports_before), (after, ports_after) = before, after
    units_before, units_after = by_unit(before), by_unit(after)
    pins_before, pins_after = net_pins(before), net_pins(after)
    rows = []
    for unit in sorted(set(units_before) | set(units_after)):
        old, new = units_before.get(unit, {}), units_after.get(unit, {})
        types = collections.Counter(c for c, _ in old.values()) == collections.Counter(c for c, _ in new.values())
        exact = old == new
        wiring = exact or renamed(old, pins_before, ports_before) == renamed(new, pins_after, ports_after)
        rows.append((unit, len(old), len(new), types, wiring, exact))

    print(f"{'unit':36s} {'cells before':>12s} {'after':>8s} {'cell types':>11s} {'wiring':>7s} {'names':>6s}")
    for unit, old, new, types, wiring, exact in rows:
        print(f"{unit:36s} {old:12d} {new:8d} {'same' if types else 'differ':>11s} "
              f"{'same' if wiring else 'differ':>7s} {'same' if exact else 'differ':>6s}")
    total = len(rows)
    print(f"compare_units: {sum(r[3] for r in rows)} of {total} units with the same cell types and counts, "
          f"{sum(r[4] for r in rows)} with the same netlist up to net names, {sum(r[5] for r in rows)} the same "
          f"with every name")

    unexpected = [r[0] for r in rows if not r[4] and not any(fnmatch.fnmatchcase(r[0], p) for p in changed)]
    if unexpected:
        print(f"compare_units: {len(unexpected)} units changed that were to stay: {' '.join(unexpected)}")
        return 1
    return 0


def compare_names(before, after, sequential):
    def kinds(cells):
        found = {"registers": set(), "register tags": set(), "macros": set(), "clock gates": set()}
        for instance, (cell, _) in cells.items():
            if cell.startswith(MACRO_PREFIX):
                found["macros"].add(instance)
            elif cell.startswith(CLOCK_GATE_PREFIX):
                found["clock gates"].add(instance)
            elif cell in sequential:
                found["register tags"].add(instance)
                found["registers"].add(re.sub(r"\$_[A-Z0-9_]+$", "", instance))
        return found

    # registers are compared by name without the tag of their kind of cell, which is listed apart
    old, new = kinds(before[0]), kinds(after[0])
    status = 0
    for kind in old:
        only_before = sorted(old[kind] - new[kind])
        only_after = sorted(new[kind] - old[kind])
        print(f"compare_units: {kind}: {len(old[kind])} before, {len(new[kind])} after, "
              f"{len(only_before)} only before, {len(only_after)} only after")
        for name in only_before[:LISTED]:
            print(f"    only before: {name}")
        for name in only_after[:LISTED]:
            print(f"    only after: {name}")
        if (only_before or only_after) and kind != "register tags":
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="Liberty of the standard cells")
    parser.add_argument("--names", action="store_true",
                        help="compare the names of registers, macros and clock gates instead of the units")
    parser.add_argument("--changed", action="append", default=[], help="a unit that may differ, as a pattern")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    try:
        before, after = read_netlist(args.before), read_netlist(args.after)
    except OSError as error:
        fail(str(error))
    if args.names:
        sys.exit(compare_names(before, after, sequential_cells(args.lib)))
    sys.exit(compare_units(before, after, args.changed))


if __name__ == "__main__":
    main()
