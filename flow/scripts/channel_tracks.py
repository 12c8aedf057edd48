#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# channel_tracks.py  Routing tracks used in each top channel
# ----------------------------------------------------------------------------
import argparse
import json

# Preferred direction and pitch of the ASAP7 routing layers, um
LAYERS = {"M2": ("h", 0.036), "M3": ("v", 0.036), "M4": ("h", 0.048), "M5": ("v", 0.048),
          "M6": ("h", 0.064), "M7": ("v", 0.064)}


def read_guides(path, dbu):
    guides = []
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
            if net is None:
                net = words[0]
                continue
            if len(words) == 5 and words[4] in LAYERS:
                x0, y0, x1, y1 = (int(word) / dbu for word in words[:4])
                guides.append((net, words[4], x0, y0, x1, y1))
    return guides


def channels(outline):
    x0, y0, x1, y1 = outline["die"]
    width, height = outline["slice"]
    gap = outline["channel"]
    found = []
    for column in range(5):
        left = column * (width + gap)
        name = "west" if column == 0 else "east" if column == 4 else f"between columns {column - 1} and {column}"
        found.append((f"{name} (vertical)", "v", (left, y0, left + gap, y1)))
    for row in range(3):
        bottom = row * (height + gap)
        name = ["south", "middle", "north"][row]
        found.append((f"{name} (horizontal)", "h", (x0, bottom, x1, bottom + gap)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.outline) as text:
        outline = json.load(text)
    guides = read_guides(args.guides, args.dbu)
    if not guides:
        raise SystemExit("channel_tracks: no guides read")

    lines = [f"{'channel':40s} {'layer':5s} {'tracks':>7s} {'used':>7s} {'share':>7s}"]
    for name, direction, (cx0, cy0, cx1, cy1) in channels(outline):
        across = (cx1 - cx0) if direction == "v" else (cy1 - cy0)
        for layer, (layer_direction, pitch) in LAYERS.items():
            if layer_direction != direction:
                continue
            tracks = int(across / pitch)
            # nets running along the channel, counted at its busiest cut
            spans = {}
            for net, guide_layer, x0, y0, x1, y1 in guides:
                if guide_layer != layer or x1 <= cx0 or x0 >= cx1 or y1 <= cy0 or y0 >= cy1:
                    continue
                low, high = (y0, y1) if direction == "v" else (x0, x1)
                spans.setdefault(net, []).append((max(low, cy0 if direction == "v" else cx0),
                                                  min(high, cy1 if direction == "v" else cx1)))
            events = []
            for net, pieces in spans.items():
                for low, high in pieces:
                    events.append((low, 1))
                    events.append((high, -1))
            events.sort(key=lambda event: (event[0], event[1]))
            used = busiest = 0
            for _, step in events:
                used += step
                busiest = max(busiest, used)
            lines.append(f"{name:40s} {layer:5s} {tracks:7d} {busiest:7d} {100.0 * busiest / max(tracks, 1):6.1f}%")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
