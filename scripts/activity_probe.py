#!/usr/bin/env python3
"""Write a probe module that counts register, macro and clock gate activity beside the testbench."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

INDEX = re.compile(r"^(.*?)((?:\[\d+\])*)$")
BEHIND = re.compile(r"^behind the clock gate (\S+)$")
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;]")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


class ProbeError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def unit_of(path):
    return path.split(".", 1)[0] if "." in path else "(top level)"


def read_record(path):
    if not path.is_file():
        raise ProbeError(f"{path}: missing")
    banks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise ProbeError(f"{path}:{number}: unparsed line: {line!r}")
        source, fate, _, _, _, detail = fields
        if fate not in ("kept", "removed"):
            raise ProbeError(f"{path}:{number}: unknown fate {fate!r}")
        base, _ = INDEX.match(source.replace("/", ".")).groups()
        bank = banks.setdefault(base, {"bits": 0, "flops": 0, "gates": set()})
        bank["bits"] += 1
        if fate == "kept":
            bank["flops"] += 1
            gate = BEHIND.match(detail)
            if gate:
                bank["gates"].add(gate.group(1).replace("/", "."))
            elif detail != "-":
                raise ProbeError(f"{path}:{number}: unparsed detail {detail!r}")
    if not banks:
        raise ProbeError(f"{path}: no registers")
    return banks


def read_netlist(path, top, cells):
    """Full instance paths of the given cells, through any module hierarchy."""
    if not path.is_file():
        raise ProbeError(f"{path}: missing")
    modules = defaultdict(list)
    current = None
    for line in path.read_text().splitlines():
        found = MODULE.match(line)
        if found:
            current = plain(found.group(1))
            continue
        found = INSTANCE.match(line)
        if found and current and found.group(1) not in KEYWORDS:
            modules[current].append((plain(found.group(1)), plain(found.group(2))))
    if top not in modules:
        raise ProbeError(f"{path}: no module {top}")
    found = defaultdict(list)

    def walk(module, prefix):
        for cell, name in modules[module]:
            if cell in cells:
                found[cell].append(prefix + name)
            elif cell in modules:
                walk(cell, prefix + name + ".")

    walk(top, "")
    return found


def write_probe(output, scope, clock, banks, macros, gates, gate_pins):
    lines = ["// written by scripts/activity_probe.py", "module pcc_activity_probe;", ""]
    lines += [
        "  real from_ns;",
        "  real to_ns;",
        "  bit armed;",
        "  real edge_ns;",
        "  bit counted;",
        "  bit next_counted;",
        "  longint window_cycles;",
        "",
        "  initial begin",
        "    armed = $value$plusargs(\"activity_from_ns=%f\", from_ns) && $value$plusargs(\"activity_to_ns=%f\", to_ns);",
        "    edge_ns = -1.0;",
        "    window_cycles = 0;",
        "  end",
        "",
        f"  always @(posedge {scope}.{clock}) edge_ns = $realtime;",
        "",
    ]

    # declarations
    for index, (name, bank) in enumerate(banks):
        lines.append(f"  logic [{bank['bits'] - 1}:0] bank_now_{index}, bank_old_{index};")
        lines.append(f"  longint bank_cycles_{index} = 0, bank_bits_{index} = 0;")
    for index, _ in enumerate(macros):
        lines.append(f"  longint macro_count_{index} [6] = '{{default: 0}};")
        lines.append(f"  logic [9:0] macro_last_{index};")
        lines.append(f"  bit macro_held_{index} = 0;")
    for index, _ in enumerate(gates):
        lines.append(f"  longint gate_enabled_{index} = 0, gate_pulses_{index} = 0;")
        lines.append(f"  bit gate_counted_{index};")
    lines.append("")

    # gate pulses, counted at the gated edge
    for index, gate in enumerate(gates):
        lines.append(f"  always @(posedge {scope}.{gate}.{gate_pins['out']}) "
                     f"if (armed && $realtime > from_ns && $realtime <= to_ns) gate_pulses_{index}++;")
    lines.append("")

    # sample at the falling edge, when the rising edge's loads have settled
    lines += [
        f"  always @(negedge {scope}.{clock}) begin",
        "    counted = armed && edge_ns > from_ns && edge_ns <= to_ns;",
        "    next_counted = armed && 2.0 * $realtime - edge_ns > from_ns && 2.0 * $realtime - edge_ns <= to_ns;",
        "    window_cycles += counted;",
    ]
    for index, (name, bank) in enumerate(banks):
        lines.append(f"    bank_now_{index} = {{>>{{{scope}.{name}}}}};")
        lines.append(f"    if (counted && bank_now_{index} !== bank_old_{index}) begin")
        lines.append(f"      bank_cycles_{index}++;")
        lines.append(f"      bank_bits_{index} += $countones(bank_now_{index} ^ bank_old_{index});")
        lines.append("    end")
        lines.append(f"    bank_old_{index} = bank_now_{index};")
    for index, macro in enumerate(macros):
        pin = f"{scope}.{macro}"
        lines += [
            f"    if (!{pin}.A_BIST_EN && {pin}.A_MEN && {pin}.A_WEN) begin",
            f"      macro_count_{index}[1] += next_counted;",
            f"      macro_held_{index} = 0;",
            f"    end else if (!{pin}.A_BIST_EN && {pin}.A_MEN && {pin}.A_REN) begin",
            f"      macro_count_{index}[0] += next_counted;",
            f"      macro_count_{index}[4] += next_counted && macro_held_{index} && macro_last_{index} === {pin}.A_ADDR;",
            f"      macro_last_{index} = {pin}.A_ADDR;",
            f"      macro_held_{index} = 1;",
            f"    end else if ({pin}.A_BIST_EN && {pin}.A_BIST_MEN && {pin}.A_BIST_WEN) begin",
            f"      macro_count_{index}[3] += next_counted;",
            f"      macro_held_{index} = 0;",
            f"    end else if ({pin}.A_BIST_EN && {pin}.A_BIST_MEN && {pin}.A_BIST_REN) begin",
            f"      macro_count_{index}[2] += next_counted;",
            f"      macro_held_{index} = 0;",
            "    end",
            f"    macro_count_{index}[5] += next_counted && {pin}.A_MEN && !{pin}.A_BIST_EN;",
        ]
    for index, gate in enumerate(gates):
        pin = f"{scope}.{gate}"
        lines.append(f"    gate_enabled_{index} += next_counted && ({pin}.{gate_pins['enable']} || {pin}.{gate_pins['test']});")
    lines += ["  end", ""]

    lines.append("  final begin")
    lines.append("    $display(\"ACTIVITY window %0s %f %f %0d\", armed ? \"armed\" : \"off\", from_ns, to_ns, window_cycles);")
    for index, _ in enumerate(banks):
        lines.append(f"    $display(\"ACTIVITY bank {index} %0d %0d\", bank_cycles_{index}, bank_bits_{index});")
    for index, _ in enumerate(macros):
        counts = ", ".join(f"macro_count_{index}[{k}]" for k in range(6))
        lines.append(f"    $display(\"ACTIVITY macro {index} %0d %0d %0d %0d %0d %0d\", {counts});")
    for index, _ in enumerate(gates):
        lines.append(f"    $display(\"ACTIVITY gate {index} %0d %0d\", gate_enabled_{index}, gate_pulses_{index});")
    lines += ["  end", "", "endmodule", ""]
    output.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--record", type=Path, required=True, help="synthesis register record")
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized netlist")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--gate-cell", required=True, help="clock gate cell of the kit")
    parser.add_argument("--gate-pins", default="GATE,SCE,GCLK", help="enable, test enable and output pins")
    parser.add_argument("--scope", help="the design in the testbench (default: BENCH_TOP.dut)")
    parser.add_argument("--clock", default=None, help="core clock port (default: the first clock)")
    parser.add_argument("--probe", type=Path, required=True, help="probe module to write")
    parser.add_argument("--map", type=Path, required=True, help="bank, macro and gate table to write")
    arguments = parser.parse_args()
    try:
        if not arguments.design.is_file():
            raise ProbeError(f"{arguments.design}: missing")
        design = json.loads(arguments.design.read_text())
        scope = arguments.scope or f"{design['bench']['top']}.dut"
        clock = arguments.clock or design["clocks"][0]["port"]
        macro_cells = set(design.get("macros") or [])
        banks = read_record(arguments.record)
        cells = read_netlist(arguments.netlist, design["top"], macro_cells | {arguments.gate_cell})
        macros = sorted(path for cell in macro_cells for path in cells.get(cell, []))
        gate_cells = sorted(cells.get(arguments.gate_cell, []))
        if not macros:
            raise ProbeError(f"{arguments.netlist}: no macro of {', '.join(sorted(macro_cells))}")
        if not gate_cells:
            raise ProbeError(f"{arguments.netlist}: no clock gate {arguments.gate_cell}")
        named = {gate for bank in banks.values() for gate in bank["gates"]}
        unknown = named - set(gate_cells)
        if unknown:
            raise ProbeError(f"the record names clock gates that the netlist lacks: {', '.join(sorted(unknown))}")
        enable, test, out = arguments.gate_pins.split(",")
    except (ProbeError, KeyError, ValueError) as error:
        print(f"activity_probe: FAIL: {error}", file=sys.stderr)
        return 1

    ordered = sorted(banks.items())
    arguments.probe.parent.mkdir(parents=True, exist_ok=True)
    write_probe(arguments.probe, scope, clock, ordered, macros, gate_cells,
                {"enable": enable, "test": test, "out": out})
    flops_behind = defaultdict(int)
    for name, bank in ordered:
        for gate in bank["gates"]:
            flops_behind[gate] += bank["flops"] if len(bank["gates"]) == 1 else 0
    with arguments.map.open("w") as table:
        table.write("kind\tindex\tname\tunit\tbits\tflops\tgates\n")
        for index, (name, bank) in enumerate(ordered):
            gates = ",".join(sorted(bank["gates"])) or "-"
            table.write(f"bank\t{index}\t{name}\t{unit_of(name)}\t{bank['bits']}\t{bank['flops']}\t{gates}\n")
        for index, macro in enumerate(macros):
            table.write(f"macro\t{index}\t{macro}\t{unit_of(macro)}\t32\t0\t-\n")
        for index, gate in enumerate(gate_cells):
            behind = sum(bank["flops"] for _, bank in ordered if gate in bank["gates"])
            table.write(f"gate\t{index}\t{gate}\t{unit_of(gate)}\t1\t{behind}\t-\n")
    print(f"activity_probe: {len(ordered)} banks, {len(macros)} macros, {len(gate_cells)} clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
