#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_pins.py  Top outline and port pin places by side
# ----------------------------------------------------------------------------
import argparse
import json
import math
import re

# Placement grid of the ASAP7 platform
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CHANNEL_MAX = 12.0
COLUMNS = 4
ROWS = 2

# Track grids (offset, pitch) in um across the edge, and pin widths
TRACKS = {"M3": (0.009, 0.036), "M4": (0.012, 0.048), "M5": (0.012, 0.048),
          "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
WIDTHS = {"M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
PIN_LENGTH = 0.24
SIDE_LAYERS = ["M4", "M6"]
END_LAYERS = ["M5", "M7"]


def netlist_ports(netlist, top):
    ports = []
    declaration = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    inside = False
    with open(netlist) as text:
        for line in text:
            if re.match(rf"module {top}\s*\(", line):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = declaration.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    if high is None:
                        ports.append(name)
                    else:
                        step = 1 if int(high) >= int(low) else -1
                        ports.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
    return ports


def slice_size(lef, macro):
    inside = False
    with open(lef) as text:
        for line in text:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    raise SystemExit(f"top_pins: no SIZE of {macro} in {lef}")


def bit_index(pin):
    return int(pin.split("[")[1][:-1]) if "[" in pin else -1


def base_name(pin):
    return pin.split("[")[0]


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def on_track(layer, position):
    offset, pitch = TRACKS[layer]
    return round(offset + round((position - offset) / pitch) * pitch, 4)


def spread(pins, low, high, layers):
    # evenly over [low, high], one track on each layer at every step
    groups = -(-len(pins) // len(layers))
    step = (high - low) / groups
    if step < max(TRACKS[layer][1] for layer in layers):
        raise SystemExit(f"top_pins: {len(pins)} pins do not fit between {low} and {high}")
    places = []
    for index, pin in enumerate(pins):
        layer = layers[index % len(layers)]
        places.append((pin, layer, on_track(layer, low + step * (index // len(layers) + 0.5))))
    return places


def pick(ports, patterns):
    chosen = [pin for pin in ports if any(re.fullmatch(pattern, base_name(pin)) for pattern in patterns)]
    return sorted(chosen, key=lambda pin: (patterns.index(next(p for p in patterns if re.fullmatch(p, base_name(pin)))),
                                           base_name(pin), bit_index(pin)))


def lookup_slice(pin):
    # per-slice bits of the lookup buses
    widths = {"lookup_req_key": 128, "lookup_req_bytes": 5, "lookup_rsp_flags": 32, "lookup_rsp_length": 20}
    return bit_index(pin) // widths.get(base_name(pin), 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------
    # Slices and channels stay on the site and row grid, so that no channel
    # grows past 12 um
    width, height = slice_size(args.slice_lef, "kvp_slice")
    if abs(width / SITE_WIDTH - round(width / SITE_WIDTH)) > 1e-6 or \
       abs(height / ROW_HEIGHT - round(height / ROW_HEIGHT)) > 1e-6:
        raise SystemExit(f"top_pins: slice {width} x {height} is off the site and row grid")
    channel_x = snap_down(CHANNEL_MAX, SITE_WIDTH)
    channel_y = snap_down(CHANNEL_MAX, ROW_HEIGHT)
    die_x = round((COLUMNS + 1) * channel_x + COLUMNS * width, 4)
    die_y = round((ROWS + 1) * channel_y + ROWS * height, 4)
    column_x = [round(channel_x + column * (width + channel_x), 4) for column in range(COLUMNS)]
    row_y = [round(channel_y + row * (height + channel_y), 4) for row in range(ROWS)]

    ports = netlist_ports(args.netlist, args.top)
    placed = []

    # ------------------------------------------------------------------------
    # West, each stream beside its row
    # ------------------------------------------------------------------------
    # Ingress sits toward the middle channel and egress toward the outer edge,
    # as on the slices' own west edges
    for row in range(ROWS):
        inner = [f"ingress{row}_t.*"]
        outer = [f"egress{row}_t.*"]
        ingress = pick(ports, inner)
        credits = [f"ingress_credit[{bit}]" for bit in range(row * COLUMNS, (row + 1) * COLUMNS)]
        egress = pick(ports, outer)
        side = egress + credits + ingress
        if row == 1:
            side.reverse()
        low, high = row_y[row] + 1.0, row_y[row] + height - 1.0
        placed += [("west", pin, layer, 0.0, y) for pin, layer, y in spread(side, low, high, SIDE_LAYERS)]

    # ------------------------------------------------------------------------
    # North, value channels above column 0 and lookup above each column
    # ------------------------------------------------------------------------
    # Channel 1 turns down the west channel into slice 4, so it takes the
    # western end, and channel 0 crosses slice 4 to slice 0's inner edge
    for column in range(COLUMNS):
        low = 1.0 if column == 0 else column_x[column] - channel_x / 2
        high = die_x - 1.0 if column == COLUMNS - 1 else column_x[column] + width + channel_x / 2
        edge = []
        if column == 0:
            edge += pick(ports, ["value1_r.*"]) + pick(ports, ["value0_r.*"])
        for slice_index in (column + COLUMNS, column):
            lookup = [pin for pin in pick(ports, ["lookup_req_valid", "lookup_req_ready", "lookup_req_last",
                                                  "lookup_req_bytes", "lookup_req_key", "lookup_rsp_valid",
                                                  "lookup_rsp_hit", "lookup_rsp_length", "lookup_rsp_flags"])
                      if lookup_slice(pin) == slice_index]
            edge += lookup
        placed += [("north", pin, layer, x, die_y) for pin, layer, x in spread(edge, low, high, END_LAYERS)]

    # ------------------------------------------------------------------------
    # South, clock at the corner, punt above column 0, then APB and scan
    # ------------------------------------------------------------------------
    clock_x = on_track("M5", channel_x / 2)
    placed.append(("south", "clk", "M5", clock_x, 0.0))
    punt = pick(ports, ["punt_t.*"])
    placed += [("south", pin, layer, x, 0.0)
               for pin, layer, x in spread(punt, channel_x, column_x[0] + width + channel_x / 2, END_LAYERS)]
    control = pick(ports, ["pclk", "presetn", "apb_p.*", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"])
    placed += [("south", pin, layer, x, 0.0)
               for pin, layer, x in spread(control, column_x[1] - channel_x / 2, column_x[2] + width,
                                           END_LAYERS)]

    names = [pin for _, pin, _, _, _ in placed]
    missing = sorted(set(ports) - set(names))
    doubled = sorted({pin for pin in names if names.count(pin) > 1})
    if missing or doubled:
        raise SystemExit(f"top_pins: no place for {missing[:8]}, twice for {doubled[:8]}")

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------
    with open(args.tcl, "w") as out:
        out.write("# Outline and pin places written by flow/scripts/top_pins.py\n")
        out.write(f"set die_area     {{0 0 {die_x} {die_y}}}\n")
        out.write(f"set slice_width  {width}\n")
        out.write(f"set slice_height {height}\n")
        out.write(f"set column_x     {{{' '.join(str(x) for x in column_x)}}}\n")
        out.write(f"set row_y        {{{' '.join(str(y) for y in row_y)}}}\n")
        out.write(f"set channel_x    {channel_x}\n")
        out.write(f"set channel_y    {channel_y}\n")
        out.write("proc place_port_pins {} {\n")
        for edge, pin, layer, x, y in placed:
            size = f"{PIN_LENGTH} {WIDTHS[layer]}" if edge == "west" else f"{WIDTHS[layer]} {PIN_LENGTH}"
            out.write(f"  place_pin -pin_name {{{pin}}} -layer {layer} -location {{{x} {y}}} "
                      f"-pin_size {{{size}}} -force_to_die_boundary\n")
        out.write("}\n")
    with open(args.json, "w") as out:
        json.dump({"die": [0.0, 0.0, die_x, die_y], "slice": [width, height], "column_x": column_x,
                   "row_y": row_y, "channel": [channel_x, channel_y],
                   "pins": {pin: {"edge": edge, "layer": layer} for edge, pin, layer, _, _ in placed}}, out, indent=1)
    counts = {edge: sum(1 for item in placed if item[0] == edge) for edge in ("west", "north", "south")}
    print(f"die {die_x} x {die_y} um, channels {channel_x} and {channel_y} um, pins {counts}")


if __name__ == "__main__":
    main()
