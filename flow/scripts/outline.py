#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# outline.py  Die and core outline from the synthesized area
# ----------------------------------------------------------------------------
import argparse
import json
import math
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# Scan flops that replace the synthesized ones after the floorplan
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def instance_masters(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    counts = {}
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap(value, step):
    return round(round(value / step) * step, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="height over width")
    parser.add_argument("--margin", type=float, default=1.08, help="die edge to core, um")
    parser.add_argument("--tap-distance", type=float, default=25.0)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    counts = instance_masters(args.netlist)
    missing = sorted(master for master in counts if master not in sizes)
    if missing:
        raise SystemExit(f"outline: no LEF size for {', '.join(missing)}")

    # cell and macro areas
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    for master, count in counts.items():
        width, height = sizes[master]
        if height > 10 * ROW_HEIGHT:
            macro_area += width * height * count
            continue
        base, _, flavour = master.partition("_ASAP7_75t_")
        twin = SCAN_TWINS.get(base)
        if twin:
            width, height = sizes[f"{twin}_ASAP7_75t_{flavour}"]
            flops += count
        cell_area += width * height * count

    # core at the target utilization, taps included
    tap_width, tap_height = sizes["TAPCELL_ASAP7_75t_L"]
    core_area = (cell_area + macro_area) / args.utilization
    for _ in range(3):
        width = math.sqrt(core_area / args.aspect)
        rows = width * args.aspect / ROW_HEIGHT
        tap_area = rows * (2 + width / args.tap_distance) * tap_width * tap_height
        core_area = (cell_area + macro_area + tap_area) / args.utilization
    core_width = snap(math.sqrt(core_area / args.aspect), SITE_WIDTH)
    core_height = snap(core_width * args.aspect, ROW_HEIGHT)
    margin = snap(args.margin, ROW_HEIGHT)
    die = [0.0, 0.0, round(core_width + 2 * margin, 4), round(core_height + 2 * margin, 4)]
    core = [margin, margin, round(margin + core_width, 4), round(margin + core_height, 4)]

    outline = {
        "die": die,
        "core": core,
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "tap_area_um2": round(tap_area, 1),
        "scan_flops": flops,
        "cells": sum(count for master, count in counts.items() if sizes[master][1] <= 10 * ROW_HEIGHT),
        "utilization": round((cell_area + macro_area + tap_area) / (core_width * core_height), 4),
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
