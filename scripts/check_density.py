"""Global density of the block's layers in a GDS, against the kit's windows."""

import argparse
import os
import sys

import klayout.db as db

# global density windows in percent, from "SG13G2 Layout Rules" (Rev. 0.4):
# section 5.6 (AFil.g, AFil.g1), 5.9 (GFil.g), 5.16 (M1.j, M1.k),
# 5.17 (Mn.j, Mn.k) and 5.22 (TM1.c, TM1.d)
WINDOWS = {
    "Activ": (35.0, 55.0),
    "GatPoly": (15.0, None),
    "Metal1": (35.0, 60.0),
    "Metal2": (35.0, 60.0),
    "Metal3": (35.0, 60.0),
    "Metal4": (35.0, 60.0),
    "Metal5": (35.0, 60.0),
    "TopMetal1": (25.0, 70.0),
}

# counted as the kit's density rules count them: drawn, fill (and mask) less slits
COUNTED = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], []),
    "GatPoly": ([(5, 0), (5, 22)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
}
BOUNDARY = (189, 0)


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.area += value


def layer_area(layout, top, name, threads):
    drawn, removed = COUNTED[name]
    processor = db.TilingProcessor()
    processor.tile_size(500.0, 500.0)
    processor.threads = threads
    processor.dbu = layout.dbu
    terms = []
    for number, (layer, datatype) in enumerate(drawn + removed):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        processor.input(f"layer{number}", layout, top.cell_index(), index)
        terms.append((f"layer{number}", (layer, datatype) in removed))
    total = Total()
    processor.output("total", total)
    added = [term for term, slit in terms if not slit]
    if not added:
        return 0.0
    expression = "(" + " + ".join(added) + ")"
    for term, slit in terms:
        if slit:
            expression += f" - {term}"
    # a layout that fits one tile is processed without tiles, and then _tile is nil
    processor.queue(f"_output(total, _tile ? ({expression}).area(_tile.bbox) : ({expression}).area)")
    processor.execute(f"density of {name}")
    return total.area * layout.dbu * layout.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        print(f"check density: cannot read {args.gds}")
        return 2
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"check density: cannot read {args.gds}: {error}")
        return 2
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"check density: {args.gds} has {len(tops)} top cells, expected one")
        return 2
    top = tops[0]

    # the die is the placement boundary where one is drawn, else the layout's extent
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is not None and not db.Region(top.begin_shapes_rec(boundary)).is_empty():
        die = db.Region(top.begin_shapes_rec(boundary)).merged()
        source = "prBoundary"
    else:
        die = db.Region(top.bbox())
        source = "extent"
    die_area = die.area() * layout.dbu * layout.dbu
    if die_area <= 0:
        print(f"check density: {args.gds} has an empty die")
        return 2
    box = die.bbox().to_dtype(layout.dbu)
    print(f"check density: {top.name}, die {box.width():.2f} x {box.height():.2f} um from its {source}")

    failures = 0
    for name, (minimum, maximum) in WINDOWS.items():
        try:
            density = 100.0 * layer_area(layout, top, name, args.threads) / die_area
        except RuntimeError as error:
            print(f"check density: cannot measure {name}: {error}")
            return 2
        low = minimum is not None and density < minimum
        high = maximum is not None and density > maximum
        window = f"{minimum:.0f} to {maximum:.0f}%" if maximum is not None else f"at least {minimum:.0f}%"
        verdict = "BELOW" if low else "ABOVE" if high else "ok"
        failures += low or high
        print(f"density {name:10s} {density:6.2f}%  ({window})  {verdict}")

    print(f"check density: {failures} of {len(WINDOWS)} layers outside their window")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
