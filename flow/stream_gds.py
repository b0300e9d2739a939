#!/usr/bin/env python3
"""Merge the routed DEF with the cells' and SRAMs' GDS into the block's GDS."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="DEF layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="cell name prefix that may stay empty")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # LEF paths are given whole, since the technology's own paths count from
    # the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = args.map
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # Cell views from LEF are emptied and filled from the GDS files; the vias
    # that the DEF placed stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    errors = []
    for cell in merged.each_cell():
        if cell.is_empty() and not (args.allow_empty and cell.name.startswith(args.allow_empty)):
            errors.append(f"cell {cell.name} has no layout")
        if cell.name != args.top and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is not placed")
    if errors:
        sys.exit("stream_gds: " + "; ".join(errors[:20]))

    # No time stamps in BGNLIB and BGNSTR, so that equal layouts give equal files
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(args.output, save)
    print(f"stream_gds: {args.output}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
