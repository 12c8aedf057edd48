#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_in_place.py  Static drop of each slice instance in place
# ----------------------------------------------------------------------------
"""The top's drop at each slice instance's power pins plus the slice's own drop.

The top's sign-off run models each slice as a macro that draws its current at
its M6 power pins, and the slice's own run feeds the slice at those pins at the
full supply. Drops of the two levels add, so the worst drop inside an instance
is taken as the top's worst drop at its pins plus the slice's own worst drop.
Each share is held to its own limit as well as the sum, and the top's own
cells to the top's share. Exit status 1 is a miss, 2 an input that can't be read.
"""
import argparse
import csv
import json
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def fail(message):
    print(f"ir_in_place: {message}", file=sys.stderr)
    sys.exit(2)


def supply_volts(report):
    if not Path(report).is_file():
        fail(f"missing {report}")
    try:
        figures = json.loads(Path(report).read_text())["figures"]
    except (json.JSONDecodeError, KeyError):
        fail(f"{report} is no sign-off report with figures")
    for key in ("ir_drop_mv", "ir_drop_pct"):
        if key not in figures:
            fail(f"{report} has no figure {key}")
    if figures["ir_drop_pct"] <= 0:
        fail(f"{report} gives no drop")
    return figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0


def rail_drops(path, rail, supply):
    """Worst drop in volts and its place for every instance in one voltage table."""
    if not Path(path).is_file():
        fail(f"missing {path}")
    drops = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        for field in ("Instance", "X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                fail(f"{path} has no column {field}")
        for number, row in enumerate(reader, start=2):
            try:
                volts = float(row["Voltage"])
                place = (float(row["X location"]), float(row["Y location"]))
            except (TypeError, ValueError):
                fail(f"{path}:{number}: unparsed line")
            drop = supply - volts if rail == "VDD" else volts
            name = row["Instance"]
            if name not in drops or drop > drops[name][0]:
                drops[name] = (drop, place)
    if not drops:
        fail(f"{path} holds no pin")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top sign-off output folder")
    parser.add_argument("--slice", required=True, help="slice sign-off output folder")
    parser.add_argument("--instance-prefix", default="u_slice_")
    parser.add_argument("--instances", type=int, default=8)
    parser.add_argument("--limit-pct", type=float, default=2.4,
                        help="both levels per rail at the virus power (3% at 1.25 times it)")
    parser.add_argument("--top-pct", type=float, default=1.6, help="the top's share")
    parser.add_argument("--slice-pct", type=float, default=0.8, help="a slice's share")
    parser.add_argument("--table", help="also write the results as a reStructuredText table")
    args = parser.parse_args()

    top_supply = supply_volts(Path(args.top) / "report.json")
    slice_supply = supply_volts(Path(args.slice) / "report.json")
    if abs(top_supply - slice_supply) > 1e-3:
        fail(f"supplies differ, top {top_supply:.3f} V, slice {slice_supply:.3f} V")

    def pct(volts):
        return 100.0 * volts / top_supply

    rows = []
    misses = 0
    for rail in RAILS:
        top = rail_drops(Path(args.top) / "ir" / f"{rail}.voltage.csv", rail, top_supply)
        inside = rail_drops(Path(args.slice) / "ir" / f"{rail}.voltage.csv", rail, slice_supply)
        slice_drop = max(drop for drop, _ in inside.values())
        for index in range(args.instances):
            name = f"{args.instance_prefix}{index}"
            if name not in top:
                fail(f"no {rail} pin of {name} in the top's voltage table")
            top_drop = top[name][0]
            missed = [label for label, value, limit in (("top", top_drop, args.top_pct),
                                                         ("slice", slice_drop, args.slice_pct),
                                                         ("sum", top_drop + slice_drop, args.limit_pct))
                      if pct(value) > limit]
            misses += bool(missed)
            rows.append((name, rail, top_drop, slice_drop, top_drop + slice_drop, missed, ""))

        # The top's own cells, every pin that is not a slice's
        own = {name: value for name, value in top.items() if not name.startswith(args.instance_prefix)}
        if not own:
            fail(f"the top's {rail} table holds no pin of the top's own cells")
        worst = max(own, key=lambda name: own[name][0])
        drop, (x, y) = own[worst]
        missed = ["top"] if pct(drop) > args.top_pct else []
        misses += bool(missed)
        rows.append(("top's own", rail, drop, None, drop, missed, f"{worst} at ({x:.2f}, {y:.2f})"))

    print(f"Static drop per slice instance in place, supply {top_supply:.3f} V, at the virus power")
    print(f"limits per rail: top's share {args.top_pct:.2f}%, slice's share {args.slice_pct:.2f}%, "
          f"sum {args.limit_pct:.2f}%")
    print()
    print(f"{'instance':<12} {'rail':<5} {'top mV':>7} {'top %':>6} {'slice mV':>9} {'slice %':>8} "
          f"{'sum mV':>7} {'sum %':>6} {'x1.25 %':>8}  check")
    for name, rail, top_drop, slice_drop, total, missed, note in rows:
        inside = f"{1e3 * slice_drop:>9.2f} {pct(slice_drop):>8.3f}" if slice_drop is not None else f"{'':>9} {'':>8}"
        check = "met" if not missed else "MISS " + ", ".join(missed)
        print(f"{name:<12} {rail:<5} {1e3 * top_drop:>7.2f} {pct(top_drop):>6.3f} {inside} "
              f"{1e3 * total:>7.2f} {pct(total):>6.3f} {1.25 * pct(total):>8.3f}  {check}"
              + (f"  {note}" if note else ""))
    print()

    if args.table:
        header = ("Instance", "Rail", "Top mV", "Top %", "Slice mV", "Slice %", "Sum mV", "Sum %", "Sum x1.25 %",
                  "Check")
        cells = []
        for name, rail, top_drop, slice_drop, total, missed, _ in rows:
            cells.append((name, rail, f"{1e3 * top_drop:.2f}", f"{pct(top_drop):.2f}",
                          f"{1e3 * slice_drop:.2f}" if slice_drop is not None else "",
                          f"{pct(slice_drop):.2f}" if slice_drop is not None else "",
                          f"{1e3 * total:.2f}", f"{pct(total):.2f}", f"{1.25 * pct(total):.2f}",
                          "met" if not missed else "miss, " + " and ".join(missed)))
        widths = [max(len(row[index]) for row in (header, *cells)) for index in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells]
        Path(args.table).write_text("\n".join(lines + [rule, ""]))

    if misses:
        print(f"MISS {misses} rows over a limit")
        return 1
    print("every instance and the top's own cells within the limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
