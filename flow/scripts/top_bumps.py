#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_bumps.py  Bump array as IR-drop source points on M9
# ----------------------------------------------------------------------------
import argparse
import re
import sys

PITCH = 50.0
PAD = 16.0
POINT_STEP = 4.0
BEGIN = "# Bump sources, written by flow/scripts/top_bumps.py from the grid's DEF (make top-bumps)"
END = "# End of bump sources"


def read_def(path):
    units, die, straps = None, None, {}
    net = None
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] == "SPECIALNETS":
                inside = True
            elif inside and words[:2] == ["END", "SPECIALNETS"]:
                break
            elif inside and words[0] == "-":
                net = words[1]
            elif inside and net and "M9" in words and "STRIPE" in words:
                match = re.search(r"M9 (\d+) .*STRIPE \( (-?\d+) (-?\d+) \) \( (-?\*|-?\d+) (-?\*|-?\d+) \)", line)
                if not match:
                    sys.exit(f"top_bumps: unread M9 stripe: {line.strip()}")
                width, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                straps.setdefault(net, []).append(tuple(int(value) for value in (width, x0, y0, x1, y1)))
    if units is None or die is None:
        sys.exit(f"top_bumps: no units or die area in {path}")
    return units, die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--check", action="store_true",
                        help="change nothing; fail unless the configuration holds these sources")
    args = parser.parse_args()

    units, die, straps = read_def(args.def_file)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"top_bumps: no M9 straps of {net} in {args.def_file}")
        if any(x0 != x1 for _, x0, _, x1, _ in straps[net]):
            sys.exit(f"top_bumps: the M9 straps of {net} are not vertical")
    die_x = (die[2] - die[0]) / units
    die_y = (die[3] - die[1]) / units

    # ------------------------------------------------------------------------
    # Bump array
    # ------------------------------------------------------------------------
    # Centred on the die, with VDD and VSS alternating in both directions.
    # Each bump feeds the M9 straps of its net under its pad, at points
    # every 4 um along each strap.
    columns = int(round(die_x / PITCH))
    rows = int(round(die_y / PITCH))
    first_x = (die_x - (columns - 1) * PITCH) / 2
    first_y = (die_y - (rows - 1) * PITCH) / 2
    points = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    offsets = [-PAD / 2 + POINT_STEP / 2 + POINT_STEP * step for step in range(int(PAD // POINT_STEP))]
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = first_x + column * PITCH
            y = first_y + row * PITCH
            found = 0
            for width, x0, y0, _, y1 in straps[net]:
                strap_x = x0 / units
                if abs(strap_x - x) > (PAD - width / units) / 2:
                    continue
                for offset in offsets:
                    if min(y0, y1) / units <= y + offset <= max(y0, y1) / units:
                        points[net].append((strap_x, round(y + offset, 3)))
                        found += 1
            if found == 0:
                sys.exit(f"top_bumps: the {net} bump at ({x:.2f}, {y:.2f}) meets no strap of its net")
            bumps[net] += 1

    # ------------------------------------------------------------------------
    # Sign-off configuration
    # ------------------------------------------------------------------------
    lines = [BEGIN,
             f"# {columns} x {rows} bumps at {PITCH:g} um, first at ({first_x:.3f}, {first_y:.3f}), "
             f"{bumps['VDD']} VDD and {bumps['VSS']} VSS"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        lines += [f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in points[net]]
        lines.append("]")
    lines.append(END)

    with open(args.toml) as text:
        config = text.read()
    if BEGIN in config:
        head, rest = config.split(BEGIN, 1)
        if END not in rest:
            sys.exit(f"top_bumps: {args.toml} has the start of the bump sources but not their end")
        tail = rest.split(END, 1)[1]
        config = head + "\n".join(lines) + tail
    else:
        if "\n[power]\n" not in config:
            sys.exit(f"top_bumps: no [power] table in {args.toml}")
        config = config.replace("\n[power]\n", "\n[power]\n" + "\n".join(lines) + "\n", 1)
    if args.check:
        with open(args.toml) as text:
            if text.read() != config:
                sys.exit(f"top_bumps: the bump sources in {args.toml} are not those of {args.def_file}; "
                         f"run make top-bumps and commit the configuration")
        print(f"top_bumps: {args.toml} holds the {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps of the grid")
        return
    with open(args.toml, "w") as text:
        text.write(config)
    print(f"top_bumps: {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps, "
          f"{len(points['VDD'])} and {len(points['VSS'])} source points")


if __name__ == "__main__":
    main()
