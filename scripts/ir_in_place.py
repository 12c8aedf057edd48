#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_in_place.py  Static drop of each slice instance in place
# ----------------------------------------------------------------------------
"""The top's drop at each slice instance's power pins plus the slice's own drop.

The top's sign-off run models each slice as a macro that draws its current at
its M6 power pins, and the slice's own run feeds the slice at those pins at the
full supply. Drops of the two levels add, so the worst drop inside an instance
is taken as the top's worst drop at its pins plus the slice's own worst drop.
"""
import argparse
import csv
import json
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def supply_volts(report):
    figures = json.loads(Path(report).read_text())["figures"]
    for key in ("ir_drop_mv", "ir_drop_pct"):
        if key not in figures:
            raise SystemExit(f"ir_in_place: {report} has no figure {key}")
    if figures["ir_drop_pct"] <= 0:
        raise SystemExit(f"ir_in_place: {report} gives no drop")
    return figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0


def rail_drops(path, rail, supply):
    """Worst drop in volts for every instance in one voltage table."""
    drops = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        for field in ("Instance", "Voltage"):
            if field not in (reader.fieldnames or []):
                raise SystemExit(f"ir_in_place: {path} has no column {field}")
        for row in reader:
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            name = row["Instance"]
            drops[name] = max(drops.get(name, 0.0), drop)
    if not drops:
        raise SystemExit(f"ir_in_place: {path} holds no pin")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top sign-off output folder")
    parser.add_argument("--slice", required=True, help="slice sign-off output folder")
    parser.add_argument("--instance-prefix", default="u_slice_")
    parser.add_argument("--instances", type=int, default=8)
    parser.add_argument("--limit-pct", type=float, default=2.4,
                        help="per rail at the virus power (3% at 1.25 times it)")
    args = parser.parse_args()

    top_supply = supply_volts(Path(args.top) / "report.json")
    slice_supply = supply_volts(Path(args.slice) / "report.json")
    if abs(top_supply - slice_supply) > 1e-3:
        raise SystemExit(f"ir_in_place: supplies differ, top {top_supply:.3f} V, slice {slice_supply:.3f} V")

    print(f"Static drop per slice instance in place, supply {top_supply:.3f} V, limit {args.limit_pct:.2f}% per rail")
    print()
    print(f"{'instance':<12} {'rail':<5} {'top at pins mV':>15} {'slice mV':>9} {'sum mV':>8} {'sum %':>7} {'x1.25 %':>8}  check")
    misses = 0
    worst = {}
    for rail in RAILS:
        top = rail_drops(Path(args.top) / "ir" / f"{rail}.voltage.csv", rail, top_supply)
        inside = rail_drops(Path(args.slice) / "ir" / f"{rail}.voltage.csv", rail, slice_supply)
        slice_drop = max(inside.values())
        top_worst = max(top.values())
        worst[rail] = top_worst
        for index in range(args.instances):
            name = f"{args.instance_prefix}{index}"
            if name not in top:
                print(f"MISS {name}: no {rail} pin in the top's voltage table")
                misses += 1
                continue
            total = top[name] + slice_drop
            percent = 100.0 * total / top_supply
            check = "met" if percent <= args.limit_pct else "MISS"
            misses += check == "MISS"
            print(f"{name:<12} {rail:<5} {1e3 * top[name]:>15.2f} {1e3 * slice_drop:>9.2f} "
                  f"{1e3 * total:>8.2f} {percent:>7.3f} {1.25 * percent:>8.3f}  {check}")
    print()
    for rail in RAILS:
        print(f"top worst {rail} {1e3 * worst[rail]:.2f} mV ({100.0 * worst[rail] / top_supply:.3f}%)")
    if misses:
        print(f"MISS {misses} instance rails over {args.limit_pct:.2f}%")
        return 1
    print("all instances within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
