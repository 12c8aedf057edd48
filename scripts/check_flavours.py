#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_flavours.py  SLVT share of the cells of one level
# ----------------------------------------------------------------------------
import argparse
import re
import sys

from layout_files import UnreadInput, read_def, read_netlist_instances

FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")

# Taps, fill and decap cells hold no logic and are not counted
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_flavours(masters, blocks):
    counts = {"L": 0, "SL": 0, "R": 0}
    skipped = {"physical": 0, "blocks": 0}
    for master in masters:
        if master in blocks:
            skipped["blocks"] += 1
            continue
        if PHYSICAL.match(master):
            skipped["physical"] += 1
            continue
        match = FLAVOUR.search(master)
        if not match:
            raise UnreadInput(f"master {master} is neither a kit cell nor a named block")
        counts[match.group(1)] += 1
    return counts, skipped


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path")
    source.add_argument("--netlist")
    parser.add_argument("--module", help="module of the level in the netlist")
    parser.add_argument("--blocks", nargs="*", default=[], help="masters of macros and hardened blocks")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, as a fraction")
    args = parser.parse_args()
    if args.netlist and not args.module:
        parser.error("--netlist needs --module")

    try:
        if args.def_path:
            design = read_def(args.def_path)
            masters = [master for master, _ in design["components"].values()]
            source_name = args.def_path
        else:
            modules = read_netlist_instances(args.netlist)
            if args.module not in modules:
                raise UnreadInput(f"module {args.module} is not in {args.netlist}")
            masters = [master for master, _ in modules[args.module]]
            unknown = sorted({master for master in masters if master in modules})
            if unknown:
                raise UnreadInput(f"module {args.module} holds modules of the netlist ({unknown[0]}): flatten it")
            source_name = f"{args.netlist}, module {args.module}"
        counts, skipped = count_flavours(masters, set(args.blocks))
    except (UnreadInput, OSError) as error:
        print(f"FAIL cannot check: {error}")
        return 2

    cells = sum(counts.values())
    print(f"input {source_name}")
    print(f"{'flavour':<8} {'cells':>8} {'share %':>8}")
    for flavour, count in counts.items():
        print(f"{flavour + 'VT':<8} {count:>8} {100.0 * count / max(cells, 1):>8.2f}")
    print(f"{'all':<8} {cells:>8}   ({skipped['physical']} taps and fill, {skipped['blocks']} blocks not counted)")
    misses = []
    if cells == 0:
        misses.append("no cells counted")
    elif counts["SL"] / cells > args.limit:
        misses.append(f"SLVT share {100.0 * counts['SL'] / cells:.2f}%, limit {100 * args.limit:g}%")
    for miss in misses:
        print(f"MISS {miss}")
    print("SLVT share check: " + ("PASS" if not misses else "FAIL"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
