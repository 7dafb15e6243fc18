"""Shapes and instances drawn in the top cell of two GDS files of the block,
compared layer by layer. Sign-off's frozen check reads the cells and their
places from the DEF; this reads what the GDS adds to it, the wires, vias and
fill of the top cell.

Prints each layer whose shapes differ, with the shapes only in the first file
and only in the second, and fails if any of them lies below Metal1, since a
metal-only change may touch the metal and via masks alone. A via instance
counts as a shape on each layer of its via cell; an instance of any other cell
that differs counts on a layer of its own, CELLS, which also fails.
"""

import argparse
import collections
import os
import re
import sys

import klayout.db as db

# metal and via layers of the kit, by GDS layer number; every datatype counts
METAL_LAYERS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
                66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


CELLS = (-1, 0)


def layer_names():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    text = open(path).read()
    names = {}
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
        layer, datatype = (int(part) for part in source.split("/"))
        names[(layer, datatype)] = name
    return names


def top_shapes(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"compare_gds: {path} has {len(tops)} top cells")
    top = tops[0]
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = collections.Counter()
        for shape in top.shapes(index).each():
            if shape.is_text():
                count[("text", shape.text.string, str(shape.text.trans))] += 1
            elif shape.polygon is not None:
                count[str(shape.polygon)] += 1
        if count:
            shapes[(info.layer, info.datatype)] = count

    # via cells hold metal and via layers alone; their instances count on those
    layers_of = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        layers_of[cell.name] = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
                                       for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()})
    for instance in top.each_inst():
        name = instance.cell.name
        key = (name, str(instance.cell_inst.trans), instance.cell_inst.na, instance.cell_inst.nb)
        layers = layers_of[name]
        if layers and all(layer in METAL_LAYERS for layer, _ in layers):
            for layer in layers:
                shapes.setdefault(layer, collections.Counter())[key] += 1
        else:
            shapes.setdefault(CELLS, collections.Counter())[key] += 1
    return top.name, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    names = layer_names()
    before_top, before = top_shapes(args.before)
    after_top, after = top_shapes(args.after)
    if before_top != after_top:
        sys.exit(f"compare_gds: top cells differ, {before_top} and {after_top}")

    changed = []
    for key in sorted(set(before) | set(after)):
        old = before.get(key, collections.Counter())
        new = after.get(key, collections.Counter())
        removed = sum((old - new).values())
        added = sum((new - old).values())
        if removed or added:
            changed.append((key, removed, added))

    base_changes = 0
    print(f"compare_gds: {len(set(before) | set(after))} layers drawn in {before_top}")
    for (layer, datatype), removed, added in changed:
        name = "CELLS" if (layer, datatype) == CELLS else names.get((layer, datatype), f"{layer}/{datatype}")
        kind = "metal" if layer in METAL_LAYERS else "BASE"
        if kind == "BASE":
            base_changes += 1
        print(f"compare_gds: {name:22s} {layer:3d}/{datatype:<3d} {kind:5s} {removed:7d} removed {added:7d} added")
    masks = sorted({METAL_LAYERS.get(layer, names.get((layer, datatype), "CELLS").split(".")[0])
                    for (layer, datatype), _, _ in changed})
    print(f"compare_gds: masks changed: {', '.join(masks) if masks else 'none'}")
    if base_changes:
        print(f"compare_gds: FAIL, {base_changes} layers below Metal1 differ")
        sys.exit(1)
    print("compare_gds: pass, no layer below Metal1 differs")


if __name__ == "__main__":
    main()
