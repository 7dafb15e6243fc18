#!/usr/bin/env python3
"""Count the logic cells of a flat netlist by top-level instance, buffers and ties aside."""

import argparse
import collections
import re
import sys

SET_ASIDE = re.compile(r"^sg13g2_(buf_\d+|tiehi|tielo)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def cell_areas(liberty):
    areas = {}
    name = None
    with open(liberty) as text:
        for line in text:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and name and name not in areas:
                areas[name] = float(found.group(1))
    return areas


def unit_of(instance):
    path = instance.lstrip("\\").split(".")
    for depth, part in enumerate(path[:-1]):
        if part.startswith("u_"):
            return ".".join(path[: depth + 1])
    return "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="Liberty of the standard cells")
    parser.add_argument("netlist")
    args = parser.parse_args()

    areas = cell_areas(args.lib)
    cells = collections.Counter()
    area = collections.Counter()
    aside = collections.Counter()
    macros = collections.Counter()
    unknown = set()
    with open(args.netlist) as text:
        for line in text:
            found = INSTANCE.match(line)
            if not found or found.group(1) in KEYWORDS:
                continue
            master, instance = found.groups()
            if SET_ASIDE.match(master):
                aside[master] += 1
            elif master in areas:
                unit = unit_of(instance)
                cells[unit] += 1
                area[unit] += areas[master]
            elif master.startswith("RM_IHPSG13"):
                macros[master] += 1
            else:
                unknown.add(master)
    if unknown:
        sys.exit(f"count_cells: cells not in the library: {' '.join(sorted(unknown))}")
    if not cells:
        sys.exit("count_cells: no cells found")

    groups = collections.Counter()
    group_area = collections.Counter()
    for unit, count in cells.items():
        group = re.sub(r"\[\d+\]", "[*]", unit)
        groups[group] += count
        group_area[group] += area[unit]

    print(f"{'unit':40s} {'cells':>8s} {'area um2':>12s}")
    for group, count in sorted(groups.items(), key=lambda item: -item[1]):
        copies = sum(1 for unit in cells if re.sub(r"\[\d+\]", "[*]", unit) == group)
        label = group if copies == 1 else f"{group} ({copies} copies)"
        print(f"{label:40s} {count:8d} {group_area[group]:12.0f}")
    print(f"{'logic cells':40s} {sum(cells.values()):8d} {sum(area.values()):12.0f}")
    for master, count in sorted(aside.items()):
        print(f"{'set aside: ' + master:40s} {count:8d}")
    for master, count in sorted(macros.items()):
        print(f"{'macro: ' + master:40s} {count:8d}")


if __name__ == "__main__":
    main()
