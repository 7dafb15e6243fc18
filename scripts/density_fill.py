"""Add density fill to a block's GDS, tile by tile, in the top cell.

Metal fill goes wherever it keeps its distance from drawn metal, except inside
the macros on the layers that they use. Activ fill goes only where no cell
stands (macro halos and the core margin), and Metal1 fill only there and over
filler cells. Each tile first gets the kit's fill boxes on a grid; a tile that
stays under the aim also gets its remaining room filled in pieces of at most
the largest fill width, cut apart by the fill spacing.
"""

import argparse
import multiprocessing
import os

import klayout.db as db

# name: drawn layer, fill datatype, fill width and height, space between fills,
# space to drawn shapes, where fill may go, and the density that a tile aims at
LAYERS = {
    "Activ": ((1, 0), 22, 3.4, 3.4, 1.6, 1.1, "outside_cells", 0.40),
    "Metal1": ((8, 0), 22, 2.0, 5.0, 1.2, 0.45, "outside_logic", 0.42),
    "Metal2": ((10, 0), 22, 5.0, 2.0, 1.2, 0.45, "outside_macros", 0.50),
    "Metal3": ((30, 0), 22, 2.0, 5.0, 1.2, 0.45, "outside_macros", 0.50),
    "Metal4": ((50, 0), 22, 5.0, 2.0, 1.2, 0.45, "outside_macros", 0.50),
    "Metal5": ((67, 0), 22, 2.0, 5.0, 1.2, 1.0, "anywhere", 0.0),
    "TopMetal1": ((126, 0), 22, 10.0, 5.0, 3.0, 4.9, "anywhere", 0.0),
}
# pieces of the second pass: at least this wide, at most the largest fill
PIECE_WIDTH = 1.0
PIECE_AREA = 1.0
PIECE_LARGEST = 5.0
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
        pitch_x = int(round((width + space) / unit))
        pitch_y = int(round((height + space) / unit))
        fill_w = int(round(width / unit))
        fill_h = int(round(height / unit))
        first_x = (tile.left // pitch_x) * pitch_x
        first_y = (tile.bottom // pitch_y) * pitch_y
        candidates = db.Region()
        for x in range(first_x, tile.right, pitch_x):
            for y in range(first_y, tile.top, pitch_y):
                candidates.insert(db.Box(x, y, x + fill_w, y + fill_h))
        kept = candidates.inside(free)
        shapes = [[(point.x, point.y) for point in polygon.each_point_hull()] for polygon in kept.each()]
        filled = kept.area()
        if (existing + filled) / db.Region(tile).area() < aim:
            pieces = pieces_in(free - kept.sized(int(space / unit)), tile, space, unit)
            shapes += [[(point.x, point.y) for point in polygon.each_point_hull()] for polygon in pieces.each()]
            filled += pieces.area()
        result[name] = (existing, filled, shapes)
    return box, result


def pieces_in(room, tile, space, unit):
    """Parts of the room cut apart at the pitch of the largest fill, none narrower than the least."""
    pitch = int(round((PIECE_LARGEST + space) / unit))
    gap = int(round(space / unit))
    cuts = db.Region()
    for x in range((tile.left // pitch) * pitch, tile.right + pitch, pitch):
        cuts.insert(db.Box(x, tile.bottom, x + gap, tile.top))
    for y in range((tile.bottom // pitch) * pitch, tile.top + pitch, pitch):
        cuts.insert(db.Box(tile.left, y, tile.right, y + gap))
    half = int(round(PIECE_WIDTH / 2 / unit))
    pieces = (room - cuts).merged()
    pieces = (pieces.sized(-half).sized(half) & pieces).merged()
    pieces = pieces.with_area(int(PIECE_AREA / unit / unit), None, False)
    # a piece around a drawn shape has a hole; its hull alone would cover the shape
    return db.Region([polygon for polygon in pieces.each() if polygon.holes() == 0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile", type=float, default=500.0)
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("FILL_JOBS", "8")))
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

    layout.write(args.out)
    print(f"density_fill: {args.out}, {len(tiles)} tiles, {failures} layers out of range")


if __name__ == "__main__":
    main()
