#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_outline.py  Top outline from the slice abstract and channels
# ----------------------------------------------------------------------------
import argparse
import json

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054


def macro_size(lef, name):
    inside = False
    with open(lef) as text:
        for line in text:
            words = line.split()
            if words[:2] == ["MACRO", name]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    raise SystemExit(f"top_outline: no SIZE of {name} in {lef}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--channel", type=float, required=True, help="channel width, um")
    parser.add_argument("--margin", type=float, default=1.08, help="die edge to core, um")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    width, height = macro_size(args.slice_lef, "kvp_slice")
    die_width = args.columns * width + (args.columns + 1) * args.channel
    die_height = args.rows * height + (args.rows + 1) * args.channel
    die = [0.0, 0.0, round(die_width, 4), round(die_height, 4)]

    # rows stay whole: the core ends on the site and row grid inside the margin
    core_width = int((die_width - 2 * args.margin) / SITE_WIDTH) * SITE_WIDTH
    core_height = int((die_height - 2 * args.margin) / ROW_HEIGHT) * ROW_HEIGHT
    core = [args.margin, args.margin, round(args.margin + core_width, 4), round(args.margin + core_height, 4)]

    # slice origins, row 0 to the south, columns from the west
    slices = []
    for row in range(args.rows):
        for column in range(args.columns):
            x = args.channel + column * (width + args.channel)
            y = args.channel + row * (height + args.channel)
            slices.append({"index": row * args.columns + column, "x": round(x, 4), "y": round(y, 4),
                           "orient": "R0" if row == 0 else "MX"})

    outline = {"die": die, "core": core, "slice": [width, height], "channel": args.channel, "slices": slices}
    with open(args.json, "w") as out:
        json.dump(outline, out, indent=2)
    with open(args.tcl, "w") as out:
        out.write("# Outline written by flow/scripts/top_outline.py\n")
        out.write(f"set die_area  {{{' '.join(str(value) for value in die)}}}\n")
        out.write(f"set core_area {{{' '.join(str(value) for value in core)}}}\n")
        out.write("set slice_places {\n")
        for place in slices:
            out.write(f"  {place['index']} {place['x']} {place['y']} {place['orient']}\n")
        out.write("}\n")
    print(f"top: die {die_width:.2f} x {die_height:.2f} um, slice {width} x {height} um")


if __name__ == "__main__":
    main()
