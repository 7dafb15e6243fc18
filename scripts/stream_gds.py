"""Stream a routed DEF to GDS, with the kit's layouts of the cells and macros."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(os.environ["LAYOUT_TECH"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(technology.base_path(), config.map_file)
    config.lef_files = [os.environ[name] for name in ("TECH_LEF", "SC_LEF", "MACRO_LEF")]
    config.read_lef_with_def = False

    # cells and macros take their drawn layout, found by the LEF's FOREIGN name
    config.macro_layout_files = os.environ["GDS_CELLS"].split()
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None or top.name != os.environ["TOP"]:
        sys.exit(f"stream_gds: top cell {top.name if top else None}, expected {os.environ['TOP']}")

    # every cell that the top places must have a layout of its own
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA"):
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    layout.write(args.out)
    print(f"stream_gds: {args.out}, top {top.name}, {len(list(top.called_cells()))} cells below it")


if __name__ == "__main__":
    main()
