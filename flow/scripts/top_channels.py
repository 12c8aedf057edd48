#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_channels.py  Routing tracks used in each channel of the top
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys

# Track grids (offset, pitch) in um of the signal layers, and their direction
TRACKS = {"M2": (0.009, 0.036), "M3": (0.009, 0.036), "M4": (0.012, 0.048), "M5": (0.012, 0.048),
          "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
ACROSS = {"vertical": ["M3", "M5", "M7"], "horizontal": ["M2", "M4", "M6"]}

# M2 rows hold 7 tracks in each 0.27 um cell row
M2_PER_UM = 7 / 0.27

CUT_STEP = 2.0


def read_guides(path, dbu):
    guides = {}
    with open(path) as text:
        net = None
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                continue
            if words[0] == ")":
                net = None
                continue
            if len(words) == 5 and net is not None:
                x0, y0, x1, y1 = (int(value) / dbu for value in words[:4])
                guides[net].append((x0, y0, x1, y1, words[4]))
            elif len(words) == 1:
                net = words[0]
                guides.setdefault(net, [])
            else:
                raise SystemExit(f"top_channels: unread guide line: {line.strip()}")
    return guides


def capacity(layer, low, high):
    if layer == "M2":
        return int((high - low) * M2_PER_UM)
    offset, pitch = TRACKS[layer]
    first = -(-(low - offset) // pitch)
    last = (high - offset) // pitch
    return int(last - first + 1)


def channels(outline):
    die_x, die_y = outline["die"][2], outline["die"][3]
    width, height = outline["slice"]
    column_x, row_y = outline["column_x"], outline["row_y"]
    found = []

    # vertical channels, cut by horizontal lines beside each row
    edges = [0.0] + [x + width for x in column_x]
    ends = column_x + [die_x]
    names = ["west", "middle 0-1", "middle 1-2", "middle 2-3", "east"]
    for name, low, high in zip(names, edges, ends):
        spans = [(row_y[row], row_y[row] + height) for row in range(len(row_y))]
        found.append((name, "vertical", low, high, spans))

    # horizontal channels, cut by vertical lines beside each column
    edges = [0.0] + [y + height for y in row_y]
    ends = row_y + [die_y]
    names = ["south", "middle", "north"]
    for name, low, high in zip(names, edges, ends):
        spans = [(x, x + width) for x in column_x]
        found.append((name, "horizontal", low, high, spans))
    return found


def along_channel(guides, orientation, low, high, layer):
    # guide pieces on the layer whose middle lies inside the channel
    pieces = []
    for net, boxes in guides.items():
        for x0, y0, x1, y1, box_layer in boxes:
            if box_layer != layer:
                continue
            if orientation == "vertical" and low <= (x0 + x1) / 2 <= high:
                pieces.append((net, y0, y1))
            elif orientation == "horizontal" and low <= (y0 + y1) / 2 <= high:
                pieces.append((net, x0, x1))
    return pieces


def usage(pieces, cut):
    return len({net for net, start, end in pieces if start < cut < end})


def def_units(path):
    with open(path) as text:
        for line in text:
            match = re.match(r"^\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise SystemExit(f"top_channels: no units in {path}")


def overflow(log):
    # the last column of the final congestion table's total line
    total = None
    with open(log) as text:
        for line in text:
            match = re.match(r"^\s*Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", line)
            if match:
                total = int(match.group(1))
    if total is None:
        raise SystemExit(f"top_channels: no overflow total in {log}")
    return total


def congestion(path):
    # violations of the global router's congestion report
    found = []
    with open(path) as text:
        lines = [line.strip() for line in text]
    for index, line in enumerate(lines):
        if not line.startswith("violation type:"):
            continue
        comment = re.match(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", lines[index + 2])
        box = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", lines[index + 3])
        if not comment or not box:
            raise SystemExit(f"top_channels: unread violation in {path}: {lines[index:index + 4]}")
        found.append((int(comment.group(1)), int(comment.group(2)), int(comment.group(3)),
                      tuple(float(value) for value in box.groups()[:4]), lines[index + 1]))
    return found


def on_slice(box, outline):
    # a gcell over a slice or cut by a slice's west or east edge
    x0, y0, x1, y1 = box
    width, height = outline["slice"]
    for x in outline["column_x"]:
        for y in outline["row_y"]:
            if y <= (y0 + y1) / 2 <= y + height and x1 > x and x0 < x + width:
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--congestion", required=True)
    args = parser.parse_args()

    with open(args.outline) as text:
        outline = json.load(text)
    guides = read_guides(args.guides, def_units(args.def_file))
    if not guides:
        raise SystemExit(f"top_channels: no guides in {args.guides}")

    print(f"Tracks used across each channel of the top, from the global route guides of {len(guides)} nets")
    print("Each channel is cut every 2 um beside the slices; a net counts once a layer at the cut.")
    print()
    print(f"{'channel':<12} {'direction':<10} {'width':>6} {'span':>6} {'layers':<9} {'tracks':>7} "
          f"{'used':>6} {'share':>6}  worst cut")
    full = []
    for name, orientation, low, high, spans in channels(outline):
        layers = ACROSS[orientation]
        tracks = sum(capacity(layer, low, high) for layer in layers)
        pieces = {layer: along_channel(guides, orientation, low, high, layer) for layer in layers}
        for index, (start, end) in enumerate(spans):
            worst, worst_cut, worst_split = -1, None, None
            cut = start + CUT_STEP / 2
            while cut < end:
                split = [usage(pieces[layer], cut) for layer in layers]
                if sum(split) > worst:
                    worst, worst_cut, worst_split = sum(split), cut, split
                cut += CUT_STEP
            label = f"{'row' if orientation == 'vertical' else 'column'} {index}"
            detail = " ".join(f"{layer} {count}/{capacity(layer, low, high)}"
                              for layer, count in zip(layers, worst_split))
            axis = "y" if orientation == "vertical" else "x"
            print(f"{name:<12} {orientation:<10} {high - low:6.2f} {label:>6} {'/'.join(layers):<9} {tracks:7d} "
                  f"{worst:6d} {100.0 * worst / tracks:5.1f}%  {axis} = {worst_cut:.1f} ({detail})")
            if worst > tracks:
                full.append(name)

    # Over a slice, and across its edge, M2 to M6 have no track, so the
    # global router's only way onto another M7 track there is a jog of
    # capacity 0, which it takes when the channel's gcells are full. The
    # detailed router must then find a straight M7 track or the channel, so
    # these are listed and left to it; any other overflow stops the flow.
    # The router writes the congestion report only when it overflows
    total = overflow(args.log)
    if total == 0 and not os.path.exists(args.congestion):
        violations = []
    else:
        violations = congestion(args.congestion)
    edge = [item for item in violations if item[0] == 0 and on_slice(item[3], outline)]
    print()
    print(f"global route overflow: {total}")
    for capacity_left, used, over, box, sources in edge:
        print(f"  over a slice, left to the detailed router: {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f} "
              f"capacity {capacity_left} usage {used} ({sources})")
    # After layer assignment the final table can count none of these edges
    # while the report, written from the two-dimensional route, still holds them
    counted = sum(item[2] for item in violations)
    at_edges = sum(item[2] for item in edge)
    if total == 0 and counted and counted == at_edges:
        print(f"  the log's final table counts none of these {counted} edges")
    elif counted != total:
        print(f"FAIL: the congestion report holds {counted} tracks of overflow against {total} in the log")
        sys.exit(1)
    if total > sum(item[2] for item in edge) or full:
        print("FAIL: the global route overflows" + (f" in {', '.join(sorted(set(full)))}" if full else ""))
        sys.exit(1)


if __name__ == "__main__":
    main()
