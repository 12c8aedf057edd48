#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_gds.py  Top GDS with a block's abstract in its place
# ----------------------------------------------------------------------------
import argparse
import os
import sys

import klayout.db as db


def base_name(cell):
    """A master read twice in the merge gets a suffix such as $1."""
    return cell.name.split("$")[0]


def tree_summary(layout, name):
    """Shapes per layer and placed children of every cell under one cell."""
    top = layout.cell(name)
    summary = {}
    for index in [top.cell_index(), *top.called_cells()]:
        cell = layout.cell(index)
        shapes = {}
        for layer in layout.layer_indexes():
            count = cell.shapes(layer).size()
            if count:
                info = layout.get_info(layer)
                shapes[(info.layer, info.datatype)] = count
        children = sorted((base_name(layout.cell(inst.cell_index)), str(inst.trans), inst.na, inst.nb)
                          for inst in cell.each_inst())
        summary[base_name(cell)] = (shapes, children)
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="merged GDS of the top")
    parser.add_argument("--block", required=True, help="cell name of the hardened block")
    parser.add_argument("--abstract", required=True, help="LEF abstract of the block")
    parser.add_argument("--block-gds", required=True, help="the block's own GDS, compared with its copy in the top")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.gds, args.abstract, args.block_gds, args.tech, args.tech_lef):
        if not os.path.isfile(path):
            sys.exit(f"handoff_gds: missing {path}")

    # ------------------------------------------------------------------------
    # Abstract as a layout, on the platform's GDS layers
    # ------------------------------------------------------------------------
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(args.tech_lef)]
    config.read_lef_with_def = False
    options.lefdef_config = config
    abstract = db.Layout()
    abstract.read(args.abstract, options)
    source = abstract.cell(args.block)
    if source is None or source.is_empty():
        sys.exit(f"handoff_gds: {args.abstract} gives no layout of {args.block}")

    # ------------------------------------------------------------------------
    # Top, with the block's layout cleared and the abstract copied in
    # ------------------------------------------------------------------------
    top = db.Layout()
    top.read(args.gds)
    if abstract.dbu != top.dbu:
        sys.exit(f"handoff_gds: database units differ, abstract {abstract.dbu}, GDS {top.dbu}")
    roots = [cell for cell in top.each_cell() if cell.is_top()]
    if len(roots) != 1:
        sys.exit(f"handoff_gds: {args.gds} has {len(roots)} top cells")
    root = roots[0]
    target = top.cell(args.block)
    if target is None:
        sys.exit(f"handoff_gds: no cell {args.block} in {args.gds}")
    placed = sum(1 for instance in root.each_inst() if instance.cell_index == target.cell_index())
    if placed == 0:
        sys.exit(f"handoff_gds: {args.block} is not placed in {root.name}")

    # The block inside the merged GDS must be the block's own GDS, cell for
    # cell, with the same shapes per layer and the same placements
    block = db.Layout()
    block.read(args.block_gds)
    if block.cell(args.block) is None:
        sys.exit(f"handoff_gds: no cell {args.block} in {args.block_gds}")
    inside = tree_summary(top, args.block)
    own = tree_summary(block, args.block)
    differ = sorted(name for name in set(inside) | set(own) if inside.get(name) != own.get(name))
    if differ:
        sys.exit(f"handoff_gds: {len(differ)} cells of {args.block} differ between {args.gds} and {args.block_gds}, "
                 f"e.g. {', '.join(differ[:5])}")
    renamed = sum(1 for cell in top.each_cell() if cell.name != base_name(cell))
    print(f"handoff_gds: {args.block} in the top equals {args.block_gds} in {len(own)} cells; "
          f"{renamed} masters of the top carry a suffix as second copies")

    # Width and height of the block's layout and of its abstract must agree,
    # or the abstract would stand off its place
    before = target.bbox()
    target.clear()
    target.copy_tree(source)
    after = target.bbox()
    if before.width() != after.width() or before.height() != after.height():
        sys.exit(f"handoff_gds: {args.block} measures {before} as laid out and {after} as its abstract")

    # Cells used only inside the block are left without a parent
    removed = 0
    for cell in list(top.each_cell()):
        if cell.is_top() and cell.cell_index() != root.cell_index():
            cell.prune_cell()
            removed += 1

    top.write(args.out)
    print(f"handoff_gds: wrote {args.out}, {placed} instances of {args.block} as their abstract "
          f"{after.width() * top.dbu:.3f} x {after.height() * top.dbu:.3f} um, {removed} cells no longer used")


if __name__ == "__main__":
    main()
