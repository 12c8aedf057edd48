# ----------------------------------------------------------------------------
# merge_gds.py  Stream a routed DEF to GDS with the cells' layouts
# ----------------------------------------------------------------------------
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="masters that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Reader settings
    # The technology names its LEF relative to the DEF's folder, which loses
    # every via of a DEF written elsewhere with a warning only. The LEFs are
    # given here by absolute path instead.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Checks
    # Every placed master must come with its drawn layout, and every via
    # layer that routing uses must hold shapes
    cell_names = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        cell_names.update(cell.name for cell in library.each_cell())
    missing = set()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name.startswith("VIA"):
            continue
        if name not in cell_names and not any(name.startswith(prefix) for prefix in args.allow_empty):
            missing.add(name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} masters, e.g. {sorted(missing)[:5]}")

    recursive = db.RecursiveShapeIterator
    for via, number in {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55}.items():
        layer = layout.find_layer(number, 0)
        if layer is None or recursive(layout, top, layer).at_end():
            sys.exit(f"merge_gds: via layer {via} ({number}/0) holds no shapes")

    layout.write(args.out)
    print(f"merge_gds: {args.out}, top cell {top.name}, {len(list(top.each_child_cell()))} masters")


if __name__ == "__main__":
    main()
