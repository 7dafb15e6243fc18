#!/usr/bin/env python3
"""Break a sign-off power run down by group and by unit."""

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock", "registers", "combinational", "macros"]
REPORT_KEYS = {
    "clock": "clock_power_mw",
    "registers": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macros": "macro_power_mw",
}
CLOCK_TREE = "(clock tree)"
TOP_LEVEL = "(top level)"
TOLERANCE_MW = 0.001


class BreakdownError(Exception):
    pass


def read_clock_groups(path):
    if not path.is_file():
        raise BreakdownError(f"{path}: missing")
    groups = {}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP" and words[1] in ("clock", "sequential"):
            if groups.get(words[2], words[1]) != words[1]:
                raise BreakdownError(f"{path}:{number}: {words[2]} in both groups")
            groups[words[2]] = words[1]
        elif len(words) == 4 and words[0] == "CLOCK":
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise BreakdownError(f"{path}:{number}: unparsed line: {line!r}")
    if not finished:
        raise BreakdownError(f"{path}: no SCRIPT FINISHED line, the group query did not end")
    return groups


def read_instances(path):
    if not path.is_file():
        raise BreakdownError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise BreakdownError(f"{path}:1: header is not {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise BreakdownError(f"{path}:{number}: unparsed line: {line!r}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise BreakdownError(f"{path}:{number}: unparsed line: {line!r}") from None
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise BreakdownError(f"{path}:{number}: total {total} is not internal + switching + leakage")
        rows.append((fields[0], fields[1], internal * 1e3, switching * 1e3, leakage * 1e3))
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def unit_of(instance, group):
    if "." in instance:
        return instance.split(".", 1)[0]
    return CLOCK_TREE if group == "clock" else TOP_LEVEL


def group_of(instance, cell, clock_groups, macros):
    kind = clock_groups.get(instance)
    if kind == "clock":
        return "clock"
    if cell in macros:
        return "macros"
    if kind == "sequential":
        return "registers"
    return "combinational"


def breakdown(folder, macros):
    clock_groups = read_clock_groups(folder / "power" / "clocks.log")
    rows = read_instances(folder / "power" / "instances.tsv")
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise BreakdownError(f"{report_path}: missing")
    figures = json.loads(report_path.read_text()).get("figures", {})
    for key in ["power_mw", "leakage_power_mw", *REPORT_KEYS.values()]:
        if not isinstance(figures.get(key), (int, float)):
            raise BreakdownError(f"{report_path}: no figure {key}")

    names = {row[0] for row in rows}
    unknown = [name for name in clock_groups if name not in names]
    if unknown:
        raise BreakdownError(f"clocks.log names {len(unknown)} instances that instances.tsv lacks, e.g. {unknown[0]}")

    dynamic = defaultdict(float)
    leakage = defaultdict(float)
    count = defaultdict(int)
    units = defaultdict(lambda: defaultdict(float))
    unit_registers = defaultdict(int)
    for instance, cell, internal, switching, leak in rows:
        group = group_of(instance, cell, clock_groups, macros)
        unit = unit_of(instance, group)
        dynamic[group] += internal + switching
        leakage[group] += leak
        count[group] += 1
        units[unit][group] += internal + switching
        units[unit]["leakage"] += leak
        unit_registers[unit] += group == "registers"

    # each report figure holds its group's leakage
    total = sum(dynamic.values()) + sum(leakage.values())
    failures = []
    for group, key in REPORT_KEYS.items():
        if abs(dynamic[group] + leakage[group] - figures[key]) > TOLERANCE_MW:
            failures.append(f"{group} {dynamic[group] + leakage[group]:.4f} mW against {key} {figures[key]:.4f}")
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        failures.append(f"groups add up to {total:.4f} mW against power_mw {figures['power_mw']:.4f}")
    if abs(sum(leakage.values()) - figures["leakage_power_mw"]) > TOLERANCE_MW:
        failures.append(f"leakage {sum(leakage.values()):.4f} mW against leakage_power_mw {figures['leakage_power_mw']:.4f}")
    unit_total = sum(sum(values.values()) for values in units.values())
    if abs(unit_total - total) > TOLERANCE_MW:
        failures.append(f"units add up to {unit_total:.4f} mW against {total:.4f}")
    if failures:
        raise BreakdownError("groups do not add up: " + "; ".join(failures))
    return dynamic, leakage, count, units, unit_registers, figures, total


def print_tables(folder, dynamic, leakage, count, units, unit_registers, figures, total, top):
    print(f"power of {folder}: {total:.3f} mW (power_mw {figures['power_mw']:.3f})")
    if "workload_ns" in figures:
        print(f"window {figures['workload_ns']:.0f} ns")
    print()
    print(f"{'group':<16}{'instances':>10}{'dynamic mW':>12}{'leakage mW':>12}{'figure':>26}{'mW':>9}")
    for group in GROUPS:
        key = REPORT_KEYS[group]
        print(f"{group:<16}{count[group]:>10}{dynamic[group]:>12.3f}{leakage[group]:>12.4f}{key:>26}"
              f"{figures[key]:>9.3f}")
    print(f"{'leakage':<16}{sum(count.values()):>10}{'':>12}{sum(leakage.values()):>12.4f}"
          f"{'leakage_power_mw':>26}{figures['leakage_power_mw']:>9.3f}")
    print(f"{'total':<16}{sum(count.values()):>10}{sum(dynamic.values()):>12.3f}{sum(leakage.values()):>12.4f}"
          f"{'power_mw':>26}{figures['power_mw']:>9.3f}")
    print()

    ranked = sorted(units, key=lambda unit: -sum(units[unit].values()))
    shown = ranked[:top]
    rest = ranked[top:]
    print(f"{'unit':<22}{'registers':>10}{'clock':>9}{'regs':>9}{'comb':>9}{'macros':>9}{'leak':>8}{'total':>9}{'share':>8}")

    def line(name, values, registers):
        unit_sum = sum(values.values())
        print(f"{name:<22}{registers:>10}{values['clock']:>9.3f}{values['registers']:>9.3f}"
              f"{values['combinational']:>9.3f}{values['macros']:>9.3f}{values['leakage']:>8.4f}"
              f"{unit_sum:>9.3f}{100 * unit_sum / total:>7.1f}%")

    for unit in shown:
        line(unit, units[unit], unit_registers[unit])
    if rest:
        merged = defaultdict(float)
        for unit in rest:
            for key, value in units[unit].items():
                merged[key] += value
        line(f"{len(rest)} other units", merged, sum(unit_registers[unit] for unit in rest))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="sign-off output folder, e.g. build/signoff/pcc")
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="design.json naming the macros")
    parser.add_argument("--top", type=int, default=15, help="units listed before the rest")
    parser.add_argument("--tsv", type=Path, help="also write the unit table here")
    arguments = parser.parse_args()
    try:
        if not arguments.design.is_file():
            raise BreakdownError(f"{arguments.design}: missing")
        macros = set(json.loads(arguments.design.read_text()).get("macros") or [])
        result = breakdown(arguments.folder, macros)
    except BreakdownError as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        return 1
    print_tables(arguments.folder, *result, arguments.top)
    if arguments.tsv:
        units, unit_registers = result[3], result[4]
        with arguments.tsv.open("w") as table:
            table.write("unit\tregisters\tclock_mw\tregisters_mw\tcombinational_mw\tmacros_mw\tleakage_mw\ttotal_mw\n")
            for unit in sorted(units, key=lambda unit: -sum(units[unit].values())):
                values = units[unit]
                table.write("\t".join([unit, str(unit_registers[unit])] + [
                    f"{values[key]:.5f}" for key in ["clock", "registers", "combinational", "macros", "leakage"]]
                    + [f"{sum(values.values()):.5f}"]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
