#!/usr/bin/env python3
"""Name every difference between two releases' abstracts and timing models.

Exit 0 with the differences listed, 1 if a view is missing, 2 if a line of a
view can't be read.
"""

import argparse
import re
import sys
from pathlib import Path


class ViewError(Exception):
    pass


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": [], "antenna": []}
        elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "OBS":
            in_obs = True
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key == "DIRECTION" and pin is not None:
            pins[pin]["direction"] = words[1]
        elif key.startswith("ANTENNA") and pin is not None:
            pins[pin]["antenna"].append(" ".join(words).rstrip(" ;"))
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError as error:
                raise ViewError(f"{path}:{number}: {line.strip()}") from error
            if pin is not None:
                pins[pin]["shapes"].append((layer, box))
            elif in_obs:
                obstructions.setdefault(layer, []).append(box)
    if size is None or not pins:
        raise ViewError(f"{path}: no SIZE or no PIN")
    return size, pins, obstructions


def liberty_groups(text, path):
    """The pins of the model's cell, each with its timing arcs."""
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', re.sub(r"/\*.*?\*/", "", text, flags=re.S))
    stack = []
    pins = {}
    index = 0
    group = None
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            args = [value.strip('"') for value in tokens[index + 2:close] if value not in (",", "\\")]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                stack.append((token, args))
                names = [name for name, _ in stack]
                if token == "pin" and "cell" in names:
                    group = {"direction": None, "capacitance": None, "arcs": []}
                    pins[args[0]] = group
                elif token == "timing" and group is not None:
                    group["arcs"].append({"related": None, "type": "combinational", "sense": None, "tables": {}})
                elif token in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                               "rise_constraint", "fall_constraint") and group is not None and group["arcs"]:
                    group["arcs"][-1]["tables"][token] = []
                index = close + 2
                continue
            if token == "values" and stack and group is not None and group["arcs"]:
                table = stack[-1][0]
                numbers = []
                for value in args:
                    try:
                        numbers.extend(float(item) for item in value.split(","))
                    except ValueError as error:
                        raise ViewError(f"{path}: values {value}") from error
                if table in group["arcs"][-1]["tables"]:
                    group["arcs"][-1]["tables"][table] = numbers
            index = close + 2 if after == ";" else close + 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            value = tokens[index + 2].strip('"') if index + 2 < len(tokens) else ""
            names = [name for name, _ in stack]
            if group is not None and names and names[-1] == "pin":
                if token == "direction":
                    group["direction"] = value
                elif token == "capacitance":
                    group["capacitance"] = float(value)
            elif group is not None and names and names[-1] == "timing":
                arc = group["arcs"][-1]
                if token == "related_pin":
                    arc["related"] = value
                elif token == "timing_type":
                    arc["type"] = value
                elif token == "timing_sense":
                    arc["sense"] = value
            index += 3
            continue
        index += 1
    if stack:
        raise ViewError(f"{path}: unbalanced braces at the end")
    if not pins:
        raise ViewError(f"{path}: no pin of a cell")
    return pins


def arc_key(arc):
    return (arc["related"] or "-", arc["type"], arc["sense"] or "-")


def compare_lef(before, after, out):
    size_a, pins_a, obs_a = before
    size_b, pins_b, obs_b = after
    count = 0
    if size_a != size_b:
        out.append(f"abstract: size {size_a[0]} x {size_a[1]} against {size_b[0]} x {size_b[1]}")
        count += 1
    for name in sorted(set(pins_a) ^ set(pins_b)):
        out.append(f"abstract: pin {name} only in {'release' if name in pins_b else 'reference'}")
        count += 1
    for name in sorted(set(pins_a) & set(pins_b)):
        a, b = pins_a[name], pins_b[name]
        if a["direction"] != b["direction"]:
            out.append(f"abstract: pin {name} direction {a['direction']} against {b['direction']}")
            count += 1
        if sorted(a["shapes"]) != sorted(b["shapes"]):
            out.append(f"abstract: pin {name} shapes {sorted(a['shapes'])} against {sorted(b['shapes'])}")
            count += 1
        if a["antenna"] != b["antenna"]:
            out.append(f"abstract: pin {name} antenna figures differ ({len(a['antenna'])} and {len(b['antenna'])} lines)")
            count += 1
    for layer in sorted(set(obs_a) | set(obs_b)):
        if sorted(obs_a.get(layer, [])) != sorted(obs_b.get(layer, [])):
            out.append(f"abstract: obstructions on {layer}: {len(obs_a.get(layer, []))} against {len(obs_b.get(layer, []))} rectangles")
            count += 1
    return count


def compare_liberty(name, before, after, threshold, out):
    count = 0
    for pin in sorted(set(before) ^ set(after)):
        out.append(f"{name}: pin {pin} only in {'release' if pin in after else 'reference'}")
        count += 1
    for pin in sorted(set(before) & set(after)):
        a, b = before[pin], after[pin]
        if a["capacitance"] is not None and b["capacitance"] is not None and abs(a["capacitance"] - b["capacitance"]) > 1e-6:
            out.append(f"{name}: pin {pin} capacitance {a['capacitance']:.6f} against {b['capacitance']:.6f}")
            count += 1
        arcs_a = {arc_key(arc): arc for arc in a["arcs"]}
        arcs_b = {arc_key(arc): arc for arc in b["arcs"]}
        for key in sorted(set(arcs_a) ^ set(arcs_b)):
            out.append(f"{name}: pin {pin} arc {' '.join(key)} only in {'release' if key in arcs_b else 'reference'}")
            count += 1
        for key in sorted(set(arcs_a) & set(arcs_b)):
            worst = 0.0
            for table in sorted(set(arcs_a[key]["tables"]) | set(arcs_b[key]["tables"])):
                values_a = arcs_a[key]["tables"].get(table, [])
                values_b = arcs_b[key]["tables"].get(table, [])
                if len(values_a) != len(values_b):
                    worst = float("inf")
                    break
                for value_a, value_b in zip(values_a, values_b):
                    worst = max(worst, abs(value_b - value_a))
            if worst > threshold:
                first_a = arcs_a[key]["tables"].get("cell_rise", [None])[0]
                first_b = arcs_b[key]["tables"].get("cell_rise", [None])[0]
                detail = f", first rise delay {first_a} against {first_b}" if first_a is not None and first_b is not None else ""
                out.append(f"{name}: pin {pin} arc {' '.join(key)} moves by up to {worst:.3f} ns{detail}")
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=Path, help="views folder of the earlier release")
    parser.add_argument("release", type=Path, help="views folder of this release")
    parser.add_argument("--top", default="pcc_top")
    parser.add_argument("--threshold", type=float, default=0.001, help="ns below which an arc counts as equal")
    args = parser.parse_args()

    lines = []
    total = 0
    try:
        lef = [args.reference / f"{args.top}.lef", args.release / f"{args.top}.lef"]
        for path in lef:
            if not path.is_file():
                print(f"compare_views: missing {path}")
                return 1
        differences = compare_lef(read_lef(lef[0]), read_lef(lef[1]), lines)
        print(f"compare_views: abstract, {differences} differences")
        total += differences
        models = sorted(path.name for path in args.release.glob(f"{args.top}_*.lib"))
        if not models:
            print(f"compare_views: no timing model in {args.release}")
            return 1
        for model in models:
            reference = args.reference / model
            if not reference.is_file():
                print(f"compare_views: missing {reference}")
                return 1
            name = model[:-4]
            differences = compare_liberty(name, liberty_groups(reference.read_text(), reference),
                                          liberty_groups((args.release / model).read_text(), args.release / model),
                                          args.threshold, lines)
            print(f"compare_views: {name}, {differences} differences over {args.threshold:.3f} ns")
            total += differences
    except ViewError as error:
        print(f"compare_views: can't read {error}")
        return 2
    for line in lines:
        print(line)
    print(f"compare_views: {total} differences in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
