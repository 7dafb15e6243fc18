"""Add density fill to a block's GDS, tile by tile, in the top cell.

Metal5 and TopMetal1 take the kit's own fill generator. Activ and Metal1 to
Metal4 take this script's fill, which reaches a higher density there: Metal2 to
Metal4 fill goes wherever it keeps its distance from drawn metal, except inside
the macros, Activ fill only where no cell stands (macro halos and the core
margin), and Metal1 fill only there and over filler cells. Each tile first gets
the kit's fill boxes on a grid; a tile that stays under the aim also gets
smaller boxes in the room that the grid leaves. Every fill shape is a whole
box, so it meets the kit's fill width and spacing by construction.
"""

import argparse
import multiprocessing
import os
import subprocess
import tempfile

import klayout.db as db

# name: drawn layer, fill datatype, fill width and height, space between fills,
# space to drawn shapes, where fill may go, and the density that a tile aims at
LAYERS = {
    "Activ": ((1, 0), 22, 3.4, 3.4, 1.6, 1.1, "outside_cells", 0.40),
    "Metal1": ((8, 0), 22, 2.0, 5.0, 1.2, 0.45, "outside_logic", 0.42),
    "Metal2": ((10, 0), 22, 5.0, 2.0, 1.2, 0.45, "outside_macros", 0.50),
    "Metal3": ((30, 0), 22, 2.0, 5.0, 1.2, 0.45, "outside_macros", 0.50),
    "Metal4": ((50, 0), 22, 5.0, 2.0, 1.2, 0.45, "outside_macros", 0.50),
}
# filled by the kit's generator, with the layers that its rules read
KIT_LAYERS = {"Metal5": (67, 0), "TopMetal1": (126, 0)}
KIT_READS = [(67, 0), (67, 23), (67, 24), (126, 0), (126, 23), (126, 24), (26, 0), (160, 0)]
# the kit also fills these; a nofill shape over the die keeps them empty
KIT_BLOCKED = [(8, 0), (10, 0), (30, 0), (50, 0), (134, 0)]
# boxes of the second pass, largest first, and their space to all other fill;
# each size is tried twice, the second time in the room that the first left
SMALL_BOXES = {
    "Activ": ((3.4, 3.4), (3.4, 2.0), (2.0, 3.4), (2.0, 2.0), (1.2, 1.2)),
    "Metal": ((5.0, 2.0), (2.0, 5.0), (1.0, 5.0), (5.0, 1.0), (2.0, 2.0), (1.0, 3.0), (3.0, 1.0), (1.0, 1.0)),
}
SMALL_SPACE = 0.5
SMALL_TRIES = 2
LARGEST_FILL = 5.0
MINIMUM = {"Activ": 0.35, "Metal1": 0.35, "Metal2": 0.35, "Metal3": 0.35, "Metal4": 0.35, "Metal5": 0.35,
           "TopMetal1": 0.25}
MAXIMUM = {"Activ": 0.55, "Metal1": 0.60, "Metal2": 0.60, "Metal3": 0.60, "Metal4": 0.60, "Metal5": 0.60,
           "TopMetal1": 0.70}
EDGE_KEEP = 2.0

state = {}


def load(path):
    layout = db.Layout()
    layout.read(path)
    state["layout"] = layout
    state["top"] = layout.top_cell()


def fill_tile(box):
    layout = state["layout"]
    top = state["top"]
    unit = layout.dbu
    tile = db.Box(*box)
    die = top.bbox().enlarged(-int(EDGE_KEEP / unit), -int(EDGE_KEEP / unit))
    cells = db.Region()
    logic = db.Region()
    macros = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if not instance.bbox().overlaps(tile.enlarged(int(20 / unit), int(20 / unit))):
            continue
        if cell.name.startswith("RM_IHPSG13"):
            macros.insert(instance.bbox())
        if not cell.name.startswith("sg13g2_fill_"):
            logic.insert(instance.bbox())
        cells.insert(instance.bbox())
    result = {}
    for name, (drawn, datatype, width, height, space, keep, where, aim) in LAYERS.items():
        index = layout.find_layer(*drawn)
        reach = tile.enlarged(int((keep + 1) / unit), int((keep + 1) / unit))
        shapes = db.Region(top.begin_shapes_rec_touching(index, reach)) if index is not None else db.Region()
        existing = (shapes & db.Region(tile)).merged().area()
        # half the fill space inside each tile edge, so that fill of two tiles never meets
        inner = tile.enlarged(-int(round(space / 2 / unit)), -int(round(space / 2 / unit)))
        free = (db.Region(inner) & db.Region(die)) - shapes.sized(int(keep / unit))
        if where == "outside_cells":
            free -= cells.sized(int(keep / unit))
        elif where == "outside_logic":
            free -= logic.sized(int(keep / unit))
        elif where == "outside_macros":
            free -= macros.sized(int(keep / unit))
        kept, room = fill_boxes(free, [(width, height)], space, db.Point(0, 0), 1, unit)
        filled = kept.area()
        if (existing + filled) / db.Region(tile).area() < aim:
            boxes, _ = fill_boxes(room, SMALL_BOXES["Activ" if name == "Activ" else "Metal"], SMALL_SPACE,
                                  None, SMALL_TRIES, unit)
            kept = spaced(kept + boxes, unit)
            filled = kept.area()
        shapes = [[(point.x, point.y) for point in polygon.each_point_hull()] for polygon in kept.each()]
        result[name] = (existing, filled, shapes)
    return box, result


def fill_boxes(room, sizes, space, origin, tries, unit):
    """Boxes that fit whole in the room at their own pitch, on a grid from the origin
    or, with none, from each polygon of the room.

    Returns the boxes and the room that stays at least the small fill space from them.
    """
    scratch = db.Layout()
    scratch.dbu = unit
    holder = scratch.create_cell("holder")
    layer = scratch.layer(0, 0)
    gap = int(round(space / unit))
    margin = int(round(SMALL_SPACE / unit))
    for width, height in sizes:
        size = db.Box(0, 0, int(round(width / unit)), int(round(height / unit)))
        fill = scratch.create_cell(f"fill_{size.width()}_{size.height()}")
        fill.shapes(layer).insert(size)
        step_x = size.width() + gap
        step_y = size.height() + gap
        for _ in range(tries):
            if room.is_empty():
                break
            left = db.Region()
            unfilled = db.Region()
            holder.fill_region(room, fill.cell_index(), size, db.Vector(step_x, 0), db.Vector(0, step_y),
                               origin, left, db.Vector(margin, margin), unfilled)
            room = left + unfilled
    boxes = db.Region()
    boxes.insert(holder.begin_shapes_rec(layer))
    return boxes, room


def spaced(boxes, unit):
    """The boxes less any that come closer than the small fill space to another, merge with it,
    or leave the 5 nm grid.

    A free origin per polygon fills much more of narrow room, but two boxes of one call can
    then come too close, so both are dropped.
    """
    merged = boxes.merged()
    close = merged.space_check(int(round(SMALL_SPACE / unit))).polygons(1)
    largest = int(round(LARGEST_FILL / unit))
    joined = merged.non_rectangles() + merged.with_bbox_max(largest + 1, None, False)
    grid = int(round(0.005 / unit))
    return db.Region([polygon for polygon in boxes.not_interacting(close + joined).each()
                      if all(point.x % grid == 0 and point.y % grid == 0 for point in polygon.each_point_hull())])


def kit_fill(layout, top, folder):
    """Metal5 and TopMetal1 fill from the kit's generator, run on a copy of just the layers it needs."""
    unit = layout.dbu
    die = top.bbox()
    copy = db.Layout()
    copy.dbu = unit
    copy_top = copy.create_cell(top.name)
    for layer, datatype in KIT_READS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            copy_top.shapes(copy.layer(layer, datatype)).insert(db.Region(top.begin_shapes_rec(index)))
    # the generator fills only inside a seal ring; a temporary one keeps the die edge clear
    edge = int(round(EDGE_KEEP / unit))
    copy_top.shapes(copy.layer(39, 0)).insert(db.Region(die) - db.Region(die.enlarged(-edge, -edge)))
    for layer, _ in KIT_BLOCKED:
        copy_top.shapes(copy.layer(layer, 23)).insert(die)
    source = os.path.join(folder, "kit_in.gds")
    filled = os.path.join(folder, "kit_out.gds")
    copy.write(source)

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech", "klayout"))
    script = os.path.join(kit, "libs.tech", "klayout", "tech", "scripts", "filler.py")
    subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", script, "-rd", f"output_file={filled}",
                    "-rd", "no_activ", source], env=environment, check=True)

    result = db.Layout()
    result.read(filled)
    result_top = result.top_cell()
    fill = {}
    for index in result.layer_indexes():
        info = result.get_info(index)
        if info.datatype != 22:
            continue
        if (info.layer, 0) in KIT_BLOCKED:
            raise SystemExit(f"density_fill: the kit's generator drew fill on {info.layer}/22, which was blocked")
        fill[(info.layer, 0)] = db.Region()
        fill[(info.layer, 0)].insert(result_top.begin_shapes_rec(index))
    empty = [name for name, drawn in KIT_LAYERS.items() if fill.get(drawn, db.Region()).is_empty()]
    if empty:
        raise SystemExit(f"density_fill: the kit's generator drew no fill on {', '.join(empty)}")
    return {name: fill[drawn] for name, drawn in KIT_LAYERS.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile", type=float, default=500.0)
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("FILL_JOBS", "4")))
    args = parser.parse_args()

    load(args.gds)
    layout = state["layout"]
    top = state["top"]
    unit = layout.dbu
    die = top.bbox()
    step = int(args.tile / unit)
    tiles = [(x, y, min(x + step, die.right), min(y + step, die.top))
             for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]

    with multiprocessing.Pool(args.jobs, initializer=load, initargs=(args.gds,)) as pool:
        results = pool.map(fill_tile, tiles)

    area = die.area()
    failures = 0
    for name, (drawn, datatype, *rest) in LAYERS.items():
        target = layout.layer(drawn[0], datatype)
        existing = 0
        filled = 0
        for _, result in results:
            tile_existing, tile_filled, shapes = result[name]
            existing += tile_existing
            filled += tile_filled
            for points in shapes:
                top.shapes(target).insert(db.Polygon([db.Point(x, y) for x, y in points]))
        density = (existing + filled) / area
        verdict = "ok" if MINIMUM[name] <= density <= MAXIMUM[name] else "OUT OF RANGE"
        if verdict != "ok":
            failures += 1
        print(f"density_fill: {name:10s} drawn {100 * existing / area:5.1f}%, fill {100 * filled / area:5.1f}%, "
              f"total {100 * density:5.1f}% ({100 * MINIMUM[name]:.0f} to {100 * MAXIMUM[name]:.0f}%) {verdict}")

    with tempfile.TemporaryDirectory(prefix="kit_fill_") as folder:
        kit = kit_fill(layout, top, folder)
    for name, drawn in KIT_LAYERS.items():
        index = layout.find_layer(*drawn)
        existing = db.Region(top.begin_shapes_rec(index)).area() if index is not None else 0
        filled = kit[name].area()
        top.shapes(layout.layer(drawn[0], 22)).insert(kit[name])
        density = (existing + filled) / area
        verdict = "ok" if MINIMUM[name] <= density <= MAXIMUM[name] else "OUT OF RANGE"
        if verdict != "ok":
            failures += 1
        print(f"density_fill: {name:10s} drawn {100 * existing / area:5.1f}%, fill {100 * filled / area:5.1f}%, "
              f"total {100 * density:5.1f}% ({100 * MINIMUM[name]:.0f} to {100 * MAXIMUM[name]:.0f}%) {verdict}, "
              f"the kit's generator")

    layout.write(args.out)
    print(f"density_fill: {args.out}, {len(tiles)} tiles, {failures} layers out of range")


if __name__ == "__main__":
    main()
