#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_utilization.py  Slice utilization and the top's channel widths
# ----------------------------------------------------------------------------
import argparse
import re
import sys

from layout_files import UnreadInput, instance_box, read_def, read_lef_macros, row_box

ROW_HEIGHT = 0.27

# Fill and decap cells are not counted
FILL = re.compile(r"(FILLER|DECAP)")


# ----------------------------------------------------------------------------
# Slice utilization
# ----------------------------------------------------------------------------
def slice_utilization(design, macros, args, misses):
    core = row_box(design, ROW_HEIGHT)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    groups = {"cells": [0, 0.0], "taps": [0, 0.0], "macros": [0, 0.0], "fill": [0, 0.0]}
    unplaced = []
    for name, (master, location) in design["components"].items():
        if master not in macros:
            raise UnreadInput(f"no LEF macro for {master} ({name})")
        if location is None:
            unplaced.append(name)
        width, height = macros[master]["size"]
        if FILL.search(master):
            group = "fill"
        elif master.startswith("TAPCELL"):
            group = "taps"
        elif macros[master]["class"].startswith("BLOCK"):
            group = "macros"
        else:
            group = "cells"
        groups[group][0] += 1
        groups[group][1] += width * height

    used = groups["cells"][1] + groups["taps"][1] + groups["macros"][1]
    utilization = used / core_area
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2 (box of the rows)")
    print(f"{'group':<8} {'count':>8} {'area um2':>12}")
    for group, (count, area) in groups.items():
        print(f"{group:<8} {count:>8} {area:>12.1f}")
    band = f"target {100 * args.target:g}% +-{100 * args.tolerance:g} points"
    print(f"utilization {100 * utilization:.2f}% (cells, taps and macros over the core, fill not counted), {band}")
    if unplaced:
        misses.append(f"{len(unplaced)} components unplaced, first {unplaced[0]}")
    if abs(utilization - args.target) > args.tolerance:
        misses.append(f"slice utilization {100 * utilization:.2f}%, {band}")


# ----------------------------------------------------------------------------
# Channels of the top
# ----------------------------------------------------------------------------
def top_channels(design, macros, args, misses):
    dbu = design["dbu"]
    die = tuple(value / dbu for value in design["die"])
    if args.block not in macros:
        raise UnreadInput(f"no LEF macro for {args.block}")
    boxes = {}
    for name, (master, location) in design["components"].items():
        if master != args.block:
            continue
        if location is None:
            misses.append(f"{name} is not placed")
            continue
        boxes[name] = instance_box(location, macros[args.block]["size"], dbu)
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(boxes)} instances of {args.block}")
    if len(boxes) != args.count:
        misses.append(f"{len(boxes)} instances of {args.block}, expected {args.count}")
    if not boxes:
        return

    # Rows and columns of the arrangement
    rows = sorted({round(box[1], 3) for box in boxes.values()})
    columns = sorted({round(box[0], 3) for box in boxes.values()})
    print(f"arrangement {len(rows)} rows of {len(columns)} columns")
    if (len(rows), len(columns)) != (args.rows, args.count // args.rows):
        misses.append(f"instances stand in {len(rows)} rows and {len(columns)} columns, "
                      f"expected {args.rows} rows of {args.count // args.rows}")

    # Each side of each instance faces the nearest instance or the die edge
    widest = 0.0
    print(f"{'instance':<14} {'x':>9} {'y':>9} {'west':>8} {'east':>8} {'south':>8} {'north':>8}")
    for name in sorted(boxes, key=lambda item: (boxes[item][1], boxes[item][0])):
        box = boxes[name]
        others = [other for key, other in boxes.items() if key != name]
        for other in others:
            if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                misses.append(f"{name} overlaps another instance")
        gaps = {
            "west": min([box[0] - other[2] for other in others if overlap(box, other, 1) and other[2] <= box[0]]
                        + [box[0] - die[0]]),
            "east": min([other[0] - box[2] for other in others if overlap(box, other, 1) and other[0] >= box[2]]
                        + [die[2] - box[2]]),
            "south": min([box[1] - other[3] for other in others if overlap(box, other, 0) and other[3] <= box[1]]
                         + [box[1] - die[1]]),
            "north": min([other[1] - box[3] for other in others if overlap(box, other, 0) and other[1] >= box[3]]
                         + [die[3] - box[3]]),
        }
        print(f"{name:<14} {box[0]:>9.3f} {box[1]:>9.3f} " + " ".join(f"{gaps[side]:>8.3f}" for side in gaps))
        for side, gap in gaps.items():
            widest = max(widest, gap)
            if gap > args.channel + 1e-6:
                misses.append(f"channel {side} of {name} is {gap:.3f} um, limit {args.channel:g} um")
            if gap < -1e-6:
                misses.append(f"{name} reaches {-gap:.3f} um past the die edge or its neighbour on the {side}")
    print(f"widest channel {widest:.3f} um, limit {args.channel:g} um")


def overlap(box, other, axis):
    # the two boxes share a stretch along the other axis
    if axis == 1:
        return box[1] < other[3] and other[1] < box[3]
    return box[0] < other[2] and other[0] < box[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, help="slice utilization as a fraction")
    parser.add_argument("--tolerance", type=float, help="allowed distance from the target, as a fraction")
    parser.add_argument("--block", help="master of the slice instances at the top")
    parser.add_argument("--count", type=int, help="number of slice instances")
    parser.add_argument("--rows", type=int, help="rows of slice instances")
    parser.add_argument("--channel", type=float, help="widest channel in um")
    args = parser.parse_args()
    needed = ["target", "tolerance"] if args.level == "slice" else ["block", "count", "rows", "channel"]
    missing = [name for name in needed if getattr(args, name) is None]
    if missing:
        parser.error(f"{args.level} needs --{' --'.join(missing)}")

    misses = []
    try:
        macros = read_lef_macros(args.lef)
        design = read_def(args.def_path)
        print(f"input {args.def_path}")
        if args.level == "slice":
            slice_utilization(design, macros, args, misses)
        else:
            top_channels(design, macros, args, misses)
    except (UnreadInput, OSError, ValueError) as error:
        print(f"FAIL cannot check: {error}")
        return 2
    for miss in misses:
        print(f"MISS {miss}")
    print(f"{args.level} utilization check: " + ("PASS" if not misses else f"FAIL ({len(misses)} misses)"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
