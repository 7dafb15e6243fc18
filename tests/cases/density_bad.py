"""Write a small GDS whose densities break scripts/check_density.py on three layers.

Metal2 is under its minimum, TopMetal1 over its maximum and GatPoly is not
drawn at all. Every other layer sits inside its window, Metal3 with part of it
as fill and Metal4 with a slit taken out.
"""

import sys

import klayout.db as db

SIDE = 100.0

# layer: bands of the die's height, as (datatype, from, to) in percent
BANDS = {
    (1, 0): [(0, 0, 40)],
    (8, 0): [(0, 0, 40)],
    (10, 0): [(0, 0, 20)],
    (30, 0): [(0, 0, 20), (22, 50, 70)],
    (50, 0): [(0, 0, 50), (24, 10, 20)],
    (67, 0): [(0, 0, 40)],
    (126, 0): [(0, 0, 80)],
}


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density_bad")
    for (layer, _), bands in BANDS.items():
        for datatype, low, high in bands:
            box = db.DBox(0, SIDE * low / 100, SIDE, SIDE * high / 100)
            top.shapes(layout.layer(layer, datatype)).insert(box)
    # the outline fixes the die at SIDE x SIDE
    top.shapes(layout.layer(189, 0)).insert(db.DBox(0, 0, SIDE, SIDE))
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
