#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_gds.py  Top GDS from the final DEF and the cell and slice GDS
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--cell-gds", nargs="+", required=True)
    parser.add_argument("--slice-gds", required=True)
    parser.add_argument("--top", default="ballast_kvp")
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may stay empty, as patterns")
    args = parser.parse_args()

    for path in [args.def_file, args.tech, args.slice_gds, *args.lefs, *args.cell_gds]:
        if not os.path.isfile(path):
            sys.exit(f"top_gds: missing {path}")

    # ------------------------------------------------------------------------
    # Layouts of the cells and the slice
    # ------------------------------------------------------------------------
    # Every LEF macro of the DEF is taken from these, never from its LEF
    # geometry, so an abstract cannot slip into the GDS.
    sources = []
    for path in [*args.cell_gds, args.slice_gds]:
        layout = db.Layout()
        layout.read(path)
        sources.append(layout)

    # ------------------------------------------------------------------------
    # DEF
    # ------------------------------------------------------------------------
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = sources
    options.lefdef_config = config
    top = db.Layout()
    top.read(args.def_file, options)

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------
    # A macro that no GDS holds comes out as an empty cell. The kit's SRAM
    # models have no GDS, so the slice's GDS holds them empty.
    empty = []
    allowed = []
    top_cell = top.cell(args.top)
    if top_cell is None:
        sys.exit(f"top_gds: no cell {args.top} in {args.def_file}")
    for index in top_cell.called_cells():
        cell = top.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                allowed.append(cell.name)
            else:
                empty.append(cell.name)
    if empty:
        sys.exit(f"top_gds: {len(empty)} cells have no layout, e.g. {', '.join(sorted(empty)[:8])}")
    for cell in list(top.each_cell()):
        if cell.name != args.top and cell.is_top():
            cell.prune_cell()

    top.write(args.out)
    print(f"top_gds: wrote {args.out} with {top_cell.child_instances()} instances "
          f"and {len(list(top_cell.each_child_cell()))} child cells, empty by leave: {', '.join(sorted(allowed)) or 'none'}")


if __name__ == "__main__":
    main()
