#!/usr/bin/env python3
"""Tabulate the activity probe's counts by unit, bank, macro and clock gate."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MACRO_FIELDS = ["reads", "writes", "bist_reads", "bist_writes", "repeat_reads", "enabled_cycles"]


class ReportError(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_map(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    entries = defaultdict(dict)
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7:
            raise ReportError(f"{path}:{number}: unparsed line: {line!r}")
        kind, index, name, unit, bits, flops, gates = fields
        entries[kind][int(index)] = {"name": name, "unit": unit, "bits": int(bits), "flops": int(flops),
                                     "gates": [] if gates == "-" else gates.split(",")}
    return entries


def read_log(path, entries):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    text = path.read_text().splitlines()
    if not any(line.strip() == "BENCH PASS" for line in text) or any("BENCH FAIL" in line for line in text):
        raise ReportError(f"{path}: the testbench run did not pass")
    window = None
    counts = defaultdict(dict)
    for number, line in enumerate(text, 1):
        if not line.startswith("ACTIVITY "):
            continue
        words = line.split()
        try:
            if words[1] == "window" and len(words) == 6:
                window = (words[2], float(words[3]), float(words[4]), int(words[5]))
            elif words[1] in ("bank", "gate") and len(words) == 5:
                counts[words[1]][int(words[2])] = (int(words[3]), int(words[4]))
            elif words[1] == "macro" and len(words) == 3 + len(MACRO_FIELDS):
                counts["macro"][int(words[2])] = dict(zip(MACRO_FIELDS, map(int, words[3:])))
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed line: {line!r}") from None
    if window is None:
        raise ReportError(f"{path}: no ACTIVITY window line, the probe did not report")
    if window[0] != "armed":
        raise ReportError(f"{path}: the probe had no window (+activity_from_ns, +activity_to_ns)")
    if window[3] <= 0:
        raise ReportError(f"{path}: the window {window[1]:.0f} to {window[2]:.0f} ns holds no clock cycle")
    for kind in ("bank", "macro", "gate"):
        missing = sorted(set(entries[kind]) - set(counts[kind]))
        if missing:
            raise ReportError(f"{path}: no count for {kind} {entries[kind][missing[0]]['name']}"
                              f" and {len(missing) - 1} more")
    return window, counts


def report(entries, window, counts, top_banks, out):
    _, start, end, cycles = window
    write = out.write
    write(f"window {start:.0f} to {end:.0f} ns, {cycles} core clock cycles\n\n")

    gates = {entry["name"]: index for index, entry in entries["gate"].items()}
    pulses = {entry["name"]: counts["gate"][index][1] for index, entry in entries["gate"].items()}

    # clock pulses reaching a bank: its gate's, or every cycle when ungated
    def bank_pulses(bank):
        return pulses[bank["gates"][0]] if len(bank["gates"]) == 1 else cycles

    units = defaultdict(lambda: defaultdict(float))
    for index, bank in entries["bank"].items():
        changed, bits = counts["bank"][index]
        unit = units[bank["unit"]]
        unit["flops"] += bank["flops"]
        unit["banks"] += 1
        unit["flop_pulses"] += bank["flops"] * bank_pulses(bank)
        unit["flop_loads"] += bank["flops"] * changed
        unit["bit_changes"] += bits
    write("per unit: flip-flops, clock pulses and new values per flip-flop as shares of the window's cycles\n")
    write(f"{'unit':<20}{'flops':>7}{'banks':>7}{'clocked':>9}{'new value':>11}{'bit flips':>11}\n")
    for name in sorted(units, key=lambda unit: -units[unit]["flops"]):
        unit = units[name]
        flops = unit["flops"] or 1
        write(f"{name:<20}{int(unit['flops']):>7}{int(unit['banks']):>7}"
              f"{100 * unit['flop_pulses'] / flops / cycles:>8.1f}%{100 * unit['flop_loads'] / flops / cycles:>10.1f}%"
              f"{100 * unit['bit_changes'] / flops / cycles:>10.1f}%\n")
    total_flops = sum(unit["flops"] for unit in units.values())
    write(f"{'total':<20}{int(total_flops):>7}{sum(int(u['banks']) for u in units.values()):>7}"
          f"{100 * sum(u['flop_pulses'] for u in units.values()) / total_flops / cycles:>8.1f}%"
          f"{100 * sum(u['flop_loads'] for u in units.values()) / total_flops / cycles:>10.1f}%"
          f"{100 * sum(u['bit_changes'] for u in units.values()) / total_flops / cycles:>10.1f}%\n\n")

    write("per bank, largest clocked flip-flop count first: clock pulses, cycles with a new value, bit flips per flip-flop\n")
    write(f"{'bank':<44}{'flops':>6}{'gate':>18}{'clocked':>9}{'new value':>11}{'bit flips':>11}\n")
    ranked = sorted(entries["bank"].items(),
                    key=lambda item: -item[1]["flops"] * (bank_pulses(item[1]) - counts["bank"][item[0]][0]))
    for index, bank in ranked[:top_banks]:
        changed, bits = counts["bank"][index]
        gate = bank["gates"][0].split(".")[0] if len(bank["gates"]) == 1 else ("-" if not bank["gates"] else "several")
        flops = bank["flops"] or 1
        write(f"{bank['name']:<44}{bank['flops']:>6}{gate:>18}{100 * bank_pulses(bank) / cycles:>8.1f}%"
              f"{100 * changed / cycles:>10.1f}%{100 * bits / flops / cycles:>10.1f}%\n")
    write("\n")

    write("per macro: accesses at the functional and BIST ports; a repeat read has the address of the macro's\n"
          "previous access, which was a functional read\n")
    write(f"{'macro':<26}{'reads':>8}{'writes':>8}{'repeats':>9}{'BIST rd':>9}{'BIST wr':>9}{'enabled':>9}\n")
    totals = defaultdict(int)
    for index, macro in sorted(entries["macro"].items(), key=lambda item: natural(item[1]["name"])):
        values = counts["macro"][index]
        for key, value in values.items():
            totals[key] += value
        write(f"{macro['name']:<26}{values['reads']:>8}{values['writes']:>8}{values['repeat_reads']:>9}"
              f"{values['bist_reads']:>9}{values['bist_writes']:>9}{values['enabled_cycles']:>9}\n")
    write(f"{'total':<26}{totals['reads']:>8}{totals['writes']:>8}{totals['repeat_reads']:>9}"
          f"{totals['bist_reads']:>9}{totals['bist_writes']:>9}{totals['enabled_cycles']:>9}\n\n")

    write("per clock gate: cycles with en | test_en high, pulses of its output, flip-flops behind it\n")
    write(f"{'gate':<36}{'enabled':>9}{'share':>8}{'pulses':>9}{'flops':>7}\n")
    for name, index in sorted(gates.items(), key=lambda item: natural(item[0])):
        enabled, gate_pulses = counts["gate"][index]
        write(f"{name:<36}{enabled:>9}{100 * enabled / cycles:>7.1f}%{gate_pulses:>9}"
              f"{entries['gate'][index]['flops']:>7}\n")
    ungated = sum(bank["flops"] for bank in entries["bank"].values() if not bank["gates"])
    write(f"{'(no gate)':<36}{cycles:>9}{100.0:>7.1f}%{cycles:>9}{ungated:>7}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--map", type=Path, required=True, help="table written with the probe")
    parser.add_argument("--log", type=Path, required=True, help="log of the simulation with the probe")
    parser.add_argument("--banks", type=int, default=40, help="banks listed")
    parser.add_argument("--tsv", type=Path, help="also write every count here")
    arguments = parser.parse_args()
    try:
        entries = read_map(arguments.map)
        window, counts = read_log(arguments.log, entries)
    except ReportError as error:
        print(f"activity_report: FAIL: {error}", file=sys.stderr)
        return 1
    report(entries, window, counts, arguments.banks, sys.stdout)
    if arguments.tsv:
        with arguments.tsv.open("w") as table:
            table.write("kind\tname\tunit\tflops\tcounts\n")
            for kind in ("bank", "macro", "gate"):
                for index, entry in sorted(entries[kind].items()):
                    values = counts[kind][index]
                    values = values.values() if isinstance(values, dict) else values
                    table.write(f"{kind}\t{entry['name']}\t{entry['unit']}\t{entry['flops']}\t"
                                + " ".join(map(str, values)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
