#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_collect.py  Inputs and contents of the hand-off folder
# ----------------------------------------------------------------------------
"""The list of inputs is rewritten only when an input's size or date changes,
so that make writes the views again only then. A missing input, view or
sign-off output stops the step with its name.
"""
import argparse
import csv
import hashlib
import json
import shutil
import struct
import sys
import zlib
from pathlib import Path

import numpy

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
RAILS = ("VDD", "VSS")
TIMING_REPORTS = ("setup", "hold", "max_slew", "max_capacitance", "max_fanout", "min_pulse_width", "min_period",
                  "max_skew")


def layout_inputs(top_final, slice_final):
    return [
        Path(top_final) / "final.odb", Path(top_final) / "final.gds", Path(top_final) / "final.v",
        Path(slice_final) / "final.odb", Path(slice_final) / "final.gds", Path(slice_final) / "final.v",
        Path(slice_final) / "final_SS.spef", Path(slice_final) / "views" / "kvp_slice.lef",
        *[Path(slice_final) / "views" / f"kvp_slice_{corner}.lib" for corner in CORNERS],
    ]


def timing_inputs(run):
    files = [Path(run) / "parasitics" / f"{corner}.spef" for corner in CORNERS]
    for mode in MODES:
        for corner in CORNERS:
            files += [Path(run) / "timing" / mode / corner / f"{name}.rpt" for name in TIMING_REPORTS]
    return files


def power_inputs(run):
    return [Path(run) / "report.json", Path(run) / "activity" / "activity.tcl", Path(run) / "activity" / "run.log",
            Path(run) / "power" / "instances.tsv",
            *[Path(run) / "ir" / f"{rail}.voltage.csv" for rail in RAILS]]


def all_inputs(args):
    return (layout_inputs(args.top_final, args.slice_final) + timing_inputs(args.top_signoff)
            + power_inputs(args.top_signoff) + timing_inputs(args.slice_signoff)
            + power_inputs(args.slice_power_signoff))


def missing(paths):
    return [path for path in paths if not path.is_file()]


def check_inputs(args):
    paths = all_inputs(args)
    lost = missing(paths)
    if lost:
        for path in lost:
            print(f"handoff: missing input {path}", file=sys.stderr)
        sys.exit(f"handoff: {len(lost)} of {len(paths)} inputs missing")
    lines = []
    for path in paths:
        status = path.stat()
        lines.append(f"{path}\t{status.st_size}\t{status.st_mtime_ns}\n")
    text = "".join(lines)
    out = Path(args.out)
    if out.is_file() and out.read_text() == text:
        print(f"handoff: {len(paths)} inputs present, unchanged")
        return
    out.write_text(text)
    print(f"handoff: {len(paths)} inputs present, list written")


# ----------------------------------------------------------------------------
# IR maps
# ----------------------------------------------------------------------------
def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
                           + chunk(b"IEND", b""))


def colour(fraction):
    """Blue through green and yellow to red, for a drop from 0 to the scale's top."""
    stops = numpy.array([[0, 0, 128], [0, 96, 255], [0, 200, 120], [255, 230, 0], [255, 120, 0], [200, 0, 0]],
                        dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(stops) - 1)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[high] * part).astype(numpy.uint8)


def ir_map(table, rail, supply, limit_pct, out, pixel_um=1.0):
    """Worst drop per square of pixel_um, as a picture with north up.

    The scale runs from no drop (dark blue) to the level's share of the limit
    (dark red), and pins over it are drawn dark red too. Squares with no pin
    stay black.
    """
    xs, ys, drops = [], [], []
    with open(table, newline="") as stream:
        reader = csv.DictReader(stream)
        for field in ("X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"handoff: {table} has no column {field}")
        for row in reader:
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(supply - volts if rail == "VDD" else volts)
    if not drops:
        sys.exit(f"handoff: {table} holds no pin")
    xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)
    columns = int(numpy.ceil(xs.max() / pixel_um)) + 1
    rows = int(numpy.ceil(ys.max() / pixel_um)) + 1
    worst = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(worst, ((ys / pixel_um).astype(int), (xs / pixel_um).astype(int)), drops)
    scale = limit_pct / 100.0 * supply
    rgb = colour(worst / scale)
    rgb[worst < 0] = 0
    write_png(out, rgb[::-1].copy())
    return drops.max(), len(drops)


# ----------------------------------------------------------------------------
# Collect
# ----------------------------------------------------------------------------
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def supply_volts(report):
    figures = json.loads(Path(report).read_text())["figures"]
    if figures.get("ir_drop_pct", 0) <= 0 or "ir_drop_mv" not in figures:
        sys.exit(f"handoff: {report} gives no IR drop figures")
    return figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0


def collect(args):
    out = Path(args.out)
    views = Path(args.views)
    top, block, signoff = args.top_run, args.slice_run, "sign-off run"

    # (target, source, run, how)
    plan = [
        ("top/ballast_kvp.gds", Path(args.top_final) / "final.gds", top, "the flow's GDS merge, slices' layout in place"),
        ("top/ballast_kvp_abstract.gds", views / "ballast_kvp_abstract.gds", top,
         "the merged GDS with each slice's layout replaced by its abstract"),
        ("top/ballast_kvp.lef", views / "ballast_kvp.lef", top, "abstract written from the final database"),
        ("top/ballast_kvp.v", Path(args.top_final) / "final.v", top, "the flow's final netlist"),
        ("slice/kvp_slice.gds", Path(args.slice_final) / "final.gds", block, "the flow's GDS merge"),
        ("slice/kvp_slice.lef", Path(args.slice_final) / "views" / "kvp_slice.lef", block,
         "the flow's abstract of the final database"),
        ("slice/kvp_slice.v", Path(args.slice_final) / "final.v", block, "the flow's final netlist"),
    ]
    for corner in CORNERS:
        plan += [
            (f"top/ballast_kvp_{corner}.lib", views / f"ballast_kvp_{corner}.lib", top,
             f"timing view, a session of corner {corner} alone on the sign-off extraction"),
            (f"slice/kvp_slice_{corner}.lib", Path(args.slice_final) / "views" / f"kvp_slice_{corner}.lib", block,
             f"the flow's timing view, a session of corner {corner} alone"),
            (f"top/ballast_kvp_{corner}.spef", Path(args.top_signoff) / "parasitics" / f"{corner}.spef", top,
             f"{signoff}'s extraction"),
            (f"slice/kvp_slice_{corner}.spef", Path(args.slice_signoff) / "parasitics" / f"{corner}.spef", block,
             f"{signoff}'s extraction"),
        ]
    for mode in MODES:
        plan += [
            (f"top/ballast_kvp_{mode}.sdc", views / f"ballast_kvp_{mode}.sdc", top,
             f"constraints of mode {mode} as read on the final database"),
            (f"slice/kvp_slice_{mode}.sdc", views / f"kvp_slice_{mode}.sdc", block,
             f"constraints of mode {mode} as read on the final database"),
        ]
        for corner in CORNERS:
            for level, run, name in (("ballast_kvp", args.top_signoff, top), ("kvp_slice", args.slice_signoff, block)):
                for report in TIMING_REPORTS:
                    plan.append((f"timing/{level}/{mode}/{corner}/{report}.rpt",
                                 Path(run) / "timing" / mode / corner / f"{report}.rpt", name,
                                 f"{signoff}'s timing report"))
    for level, run, name in (("ballast_kvp", args.top_signoff, top), ("kvp_slice", args.slice_power_signoff, block)):
        plan += [
            (f"power/{level}_virus_activity.tcl", Path(run) / "activity" / "activity.tcl", name,
             f"{signoff}'s activity of test=virus over its window"),
            (f"power/{level}_virus_run.log", Path(run) / "activity" / "run.log", name,
             f"{signoff}'s log of the test=virus run"),
            (f"power/{level}_instances.tsv", Path(run) / "power" / "instances.tsv", name,
             f"{signoff}'s power per instance"),
        ]
        for rail in RAILS:
            plan.append((f"ir/{level}_{rail}.voltage.csv", Path(run) / "ir" / f"{rail}.voltage.csv", name,
                         f"{signoff}'s static voltage per pin"))

    lost = [source for _, source, _, _ in plan if not source.is_file()]
    for source in lost:
        print(f"handoff: missing {source}", file=sys.stderr)
    if lost:
        sys.exit(f"handoff: {len(lost)} of {len(plan)} views and outputs missing")

    for target, source, _, _ in plan:
        destination = out / target
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, destination)

    # IR maps against each level's share of the limit
    shares = {"ballast_kvp": (args.top_signoff, args.top_pct, top), "kvp_slice": (args.slice_power_signoff,
                                                                                  args.slice_pct, block)}
    for level, (run, share, name) in shares.items():
        supply = supply_volts(Path(run) / "report.json")
        for rail in RAILS:
            picture = f"ir/{level}_{rail}.png"
            worst, pins = ir_map(out / f"ir/{level}_{rail}.voltage.csv", rail, supply, share, out / picture)
            print(f"handoff: {picture} from {pins} pins, worst {1e3 * worst:.2f} mV "
                  f"({100 * worst / supply:.3f}%), scale to {share}%")
            plan.append((picture, Path(run) / "ir" / f"{rail}.voltage.csv", name,
                         f"worst drop per square micron, 0 to {share}% of {supply:.2f} V"))
    for table, script in (("power/virus.rst", "scripts/virus_power.py"), ("ir/drop_in_place.rst",
                                                                          "scripts/ir_in_place.py")):
        if not (out / table).is_file():
            sys.exit(f"handoff: missing {out / table}")
        plan.append((table, Path(script), f"{top}; {block}", "written from the sign-off reports"))

    rows = []
    for target, source, run, how in plan:
        path = out / target
        rows.append((target, f"{path.stat().st_size:,}", sha256(path)[:16], run, how, str(source)))
    widths = [max(len(row[index]) for row in rows + [("File", "Bytes", "SHA-256", "Run", "Made by", "Source")])
              for index in range(6)]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Hand-off views", "==============", "",
             "Written by scripts/handoff_collect.py. Each file is listed with its size, the start of its SHA-256,",
             "the run it comes from, how it was made and the file it was copied or drawn from.", "", rule,
             "  ".join(title.ljust(width) for title, width in
                       zip(("File", "Bytes", "SHA-256", "Run", "Made by", "Source"), widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    (out / "views.rst").write_text("\n".join(lines))
    print(f"handoff: {len(rows)} files in {out}, listed in {out / 'views.rst'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("inputs", "collect"))
    parser.add_argument("--top-final", required=True)
    parser.add_argument("--slice-final", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--slice-signoff", required=True)
    parser.add_argument("--slice-power-signoff", required=True)
    parser.add_argument("--views")
    parser.add_argument("--top-run", default="")
    parser.add_argument("--slice-run", default="")
    parser.add_argument("--top-pct", type=float, default=1.6)
    parser.add_argument("--slice-pct", type=float, default=0.8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "inputs":
        check_inputs(args)
    else:
        if not args.views:
            sys.exit("handoff: collect needs --views")
        collect(args)


if __name__ == "__main__":
    main()
