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
COLUMN_GRID = 0.144
ROW_GRID = 0.192
MIRRORED_ROW_GRID = 0.048
COLUMNS = 4
ROWS = 2
# North channel stretch (um) east of the west channel that holds value
# channel 1's pins and registers
VALUE_1_NORTH = 14.0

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


def slice_pin_places(lef, macro):
    # centre and layer of the first shape of every signal pin
    places = {}
    inside = pin = layer = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["PIN"]:
                pin, layer = words[1], None
            elif inside and pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif inside and pin and words[:1] == ["RECT"] and pin not in places:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                places[pin] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
            elif inside and words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
            elif inside and words[:2] == ["END", macro]:
                break
    return places


def partner(pin):
    # slice and slice pin that a top port bit feeds or is fed by
    name, bit = base_name(pin), bit_index(pin)
    match = re.fullmatch(r"(ingress|egress)(\d)_t(\w+)", name)
    if match:
        lane = "ing" if match.group(1) == "ingress" else "eg"
        row, field = int(match.group(2)), match.group(3)
        fields = {"data": f"data[{bit}]", "keep": f"bytes[{max(bit, 0) * 7 // 64}]", "valid": "valid",
                  "ready": "valid", "last": "last", "user": "open" if lane == "ing" else f"seq[{bit}]",
                  "dest": f"hops[{min(bit, 1)}]",
                  "id": f"conn[{bit}]" if lane == "ing" or bit < 6 else f"hops[{min(bit - 6, 1)}]"}
        target = fields[field]
        if lane == "eg" and field == "user" and bit == 16:
            target = "error"
        return row * COLUMNS, f"{lane}_w_{target}"
    if name == "ingress_credit":
        return bit - bit % COLUMNS, "ing_w_valid"
    match = re.fullmatch(r"value0_r(\w+)", name)
    if match:
        fields = {"data": f"data[{bit}]", "valid": "valid", "ready": "valid", "last": "last",
                  "resp": "error", "id": f"hops[{min(bit, 1)}]"}
        return 0, f"val_n_{fields[match.group(1)]}"
    widths = {"lookup_req_key": 128, "lookup_req_bytes": 5, "lookup_rsp_flags": 32, "lookup_rsp_length": 20}
    if name in widths:
        return bit // widths[name], f"{name}[{bit % widths[name]}]"
    if name.startswith("lookup_"):
        return bit, name
    return None


def legalize(items, low, high, allowed):
    # in target order, each pin on the allowed layer that lands it nearest its
    # target, two tracks after the pin before it on that layer
    items = sorted(items, key=lambda item: item[1])
    free = {}
    places = []
    for pin, target, layers in items:
        best = None
        for layer in layers:
            offset, pitch = TRACKS[layer]
            start = max(target, free.get(layer, low))
            position = round(offset + math.ceil((start - offset) / pitch - 1e-9) * pitch, 4)
            if best is None or position < best[1]:
                best = (layer, position)
        layer, position = best
        free[layer] = position + 2 * TRACKS[layer][1]
        places.append([pin, layer, position])

    # pushed back from the far end where the row of pins runs over it
    limit = {}
    for place in reversed(places):
        pin, layer, position = place
        offset, pitch = TRACKS[layer]
        top = limit.get(layer, high)
        if position > top:
            position = round(offset + math.floor((top - offset) / pitch + 1e-9) * pitch, 4)
            place[2] = position
        limit[layer] = position - 2 * pitch
        if position < low:
            raise SystemExit(f"top_pins: {len(items)} pins do not fit between {low} and {high} on {allowed}")
    return [tuple(place) for place in places]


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

    # Each slice's pins land on the top's tracks: its x on the common grid
    # of M3 and M5, and its y on that of M4 and M6, or for a mirrored slice
    # on that of M4 alone. A mirrored slice's M6 pins then lie half a track
    # off, since the slice's M4 and M6 grids cannot both map onto the top's
    # under a flip; the router reaches them from M7.
    column_x = []
    for column in range(COLUMNS):
        start = 0.0 if column == 0 else column_x[-1] + width
        column_x.append(snap_down(start + CHANNEL_MAX, COLUMN_GRID))
    row_y = [snap_down(CHANNEL_MAX, ROW_GRID)]
    # A mirrored slice's pin at y lands at row_y + height - y, so the row's
    # phase on the M4 grid follows the slice's height
    m4_offset, m4_pitch = TRACKS["M4"]
    phase = round((row_y[0] + 2 * m4_offset - height) % m4_pitch, 4)
    row_y.append(round(snap_down(row_y[0] + height + CHANNEL_MAX - phase, MIRRORED_ROW_GRID) + phase, 4))
    channel_x = column_x[0]
    die_x = round(column_x[-1] + width + channel_x, 4)
    die_y = round(row_y[-1] + height + channel_y, 4)

    ports = netlist_ports(args.netlist, args.top)
    placed = []

    # ------------------------------------------------------------------------
    # Targets across from the slice pins
    # ------------------------------------------------------------------------
    # A port bit sits level with, or above, the slice pin that its register
    # feeds, so the channel wires run straight. Row 1 is mirrored about x.
    slice_places = slice_pin_places(args.slice_lef, "kvp_slice")

    def target(pin, axis):
        found = partner(pin)
        if found is None:
            return None
        index, slice_pin = found
        if slice_pin not in slice_places:
            raise SystemExit(f"top_pins: slice pin {slice_pin} of {pin} is not in {args.slice_lef}")
        _, x, y = slice_places[slice_pin]
        row, column = divmod(index, COLUMNS)
        if axis == "x":
            return column_x[column] + x
        return row_y[row] + (y if row == 0 else height - y)

    # ------------------------------------------------------------------------
    # West, each stream beside its row
    # ------------------------------------------------------------------------
    # Halfway between the slice's ingress and egress lane bands the ingress
    # and egress port regions beside each row part
    def band_middle(prefix):
        ys = [y for pin, (_, x, y) in slice_places.items() if pin.startswith(prefix)]
        return (min(ys) + max(ys)) / 2
    ingress_middle, egress_middle = band_middle("ing_w_"), band_middle("eg_w_")
    split = (ingress_middle + egress_middle) / 2
    port_split = [round(row_y[0] + split, 3), round(row_y[1] + height - split, 3)]
    ingress_above = [int(ingress_middle > split), int(ingress_middle < split)]
    for row in range(ROWS):
        side = pick(ports, [f"ingress{row}_t.*", f"egress{row}_t.*"])
        side += [f"ingress_credit[{bit}]" for bit in range(row * COLUMNS, (row + 1) * COLUMNS)]
        items = [(pin, target(pin, "y"), SIDE_LAYERS) for pin in side]
        low, high = row_y[row] + 0.5, row_y[row] + height - 0.5
        placed += [("west", pin, layer, 0.0, y) for pin, layer, y in legalize(items, low, high, SIDE_LAYERS)]

    # ------------------------------------------------------------------------
    # North, value channels above column 0 and lookup above each column
    # ------------------------------------------------------------------------
    # Channel 1 turns down the west channel into slice 4 from the corner. Its
    # pins take M3 and M5 over the width of its registers' corner box, so
    # that no more than every second track of a layer holds a pin and the
    # wires turn into the channel over a short stretch. Channel 0 and the
    # lookup bits go straight down over the slices of row 1 on M7, or on M5
    # to the north channel registers.
    value_1 = pick(ports, ["value1_r.*"])
    value_1_end = channel_x + VALUE_1_NORTH
    value_1_step = (value_1_end - 1.0) / len(value_1)
    items = [(pin, 0.5 + value_1_step * index, ["M3", "M5"]) for index, pin in enumerate(value_1)]
    north = pick(ports, ["value0_r.*", "lookup_.*"])
    items += [(pin, target(pin, "x"), END_LAYERS) for pin in north]
    placed += [("north", pin, layer, x, die_y) for pin, layer, x in legalize(items, 0.5, die_x - 0.5, END_LAYERS)]

    # ------------------------------------------------------------------------
    # South, clock at the corner, punt toward column 1, then APB and scan
    # ------------------------------------------------------------------------
    clock_x = on_track("M5", channel_x / 2)
    placed.append(("south", "clk", "M5", clock_x, 0.0))
    # The punt stream spreads to the middle of column 1, so that the merge's
    # outputs do not crowd the south channel beside the corner
    punt_end = column_x[1] + width / 2
    punt = pick(ports, ["punt_t.*"])
    placed += [("south", pin, layer, x, 0.0)
               for pin, layer, x in spread(punt, channel_x, punt_end, END_LAYERS)]
    control = pick(ports, ["pclk", "presetn", "apb_p.*", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"])
    placed += [("south", pin, layer, x, 0.0)
               for pin, layer, x in spread(control, punt_end + 1.0, column_x[2] + width, END_LAYERS)]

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
        out.write(f"set port_split_y {{{' '.join(str(y) for y in port_split)}}}\n")
        out.write(f"set ingress_above {{{' '.join(str(flag) for flag in ingress_above)}}}\n")
        out.write(f"set value_1_end  {round(value_1_end, 3)}\n")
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
