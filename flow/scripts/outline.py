#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# outline.py  Fixed die and core outline of the slice
# ----------------------------------------------------------------------------
import argparse
import json

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def snap(value, step):
    return round(round(value / step) * step, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="core width, um")
    parser.add_argument("--height", type=float, required=True, help="core height, um")
    parser.add_argument("--margin", type=float, default=1.08, help="die edge to core, um")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    # The outline is frozen: a size off the site and row grid is an error
    core_width = snap(args.width, SITE_WIDTH)
    core_height = snap(args.height, ROW_HEIGHT)
    if abs(core_width - args.width) > 1e-4 or abs(core_height - args.height) > 1e-4:
        raise SystemExit(f"outline: {args.width} x {args.height} um is off the grid of sites and rows "
                         f"(nearest {core_width} x {core_height})")
    margin = snap(args.margin, ROW_HEIGHT)
    die = [0.0, 0.0, round(core_width + 2 * margin, 4), round(core_height + 2 * margin, 4)]
    core = [margin, margin, round(margin + core_width, 4), round(margin + core_height, 4)]

    outline = {
        "die": die,
        "core": core,
        "core_area_um2": round(core_width * core_height, 1),
        "aspect": round(core_height / core_width, 4),
    }
    with open(args.json, "w") as out:
        json.dump(outline, out, indent=2)
    with open(args.tcl, "w") as out:
        out.write("# Outline written by flow/scripts/outline.py\n")
        out.write(f"set die_area  {{{' '.join(str(value) for value in die)}}}\n")
        out.write(f"set core_area {{{' '.join(str(value) for value in core)}}}\n")
    print(json.dumps(outline))


if __name__ == "__main__":
    main()
