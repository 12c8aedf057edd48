#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_pins.py  Top pin places by interface and edge
# ----------------------------------------------------------------------------
import argparse
import json
import re

from slice_pins import TRACKS, WIDTHS, PIN_LENGTH, base_name, bit_index, netlist_ports, slots, spread

# Each interface takes a stretch of its edge, as a share of the edge's length
# from its west or south end. Each stream sits beside its own row.
SPANS = [
    (r"clk$",                          "west",  (0.000, 0.010)),
    (r"(ingress0_|egress0_)",          "west",  (0.030, 0.470)),
    (r"ingress_credit",                "west",  (0.470, 0.500)),
    (r"(ingress1_|egress1_)",          "west",  (0.530, 0.970)),
    (r"(value0_|value1_)",             "north", None),
    (r"lookup_",                       "north", None),
    (r"punt_",                         "south", (0.020, 0.450)),
    (r"(pclk|presetn|apb_)",           "south", (0.460, 0.600)),
    (r"(rst_n|scan_en|test_mode|scan_in|scan_out)", "south", (0.610, 0.990)),
]
# Lookup ports sit above their slice's column, slices s and s + 4 together;
# the value ports take the western half of column 0
LOOKUP_WIDTHS = {"lookup_req_key": 128, "lookup_req_bytes": 5, "lookup_rsp_flags": 32, "lookup_rsp_length": 20}
LAYERS = {"west": ["M4", "M6"], "east": ["M4", "M6"], "north": ["M5", "M7"], "south": ["M5", "M7"]}
TRACKS.setdefault("M7", (0.016, 0.064))
WIDTHS.setdefault("M7", 0.032)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    with open(args.outline) as text:
        outline = json.load(text)
    x_low, y_low, x_high, y_high = outline["die"]
    groups = {index: [] for index in range(len(SPANS))}
    for pin, _ in netlist_ports(args.netlist, args.top):
        for index, (pattern, _, _) in enumerate(SPANS):
            if re.match(pattern, pin):
                groups[index].append(pin)
                break
        else:
            raise SystemExit(f"top_pins: no edge for port {pin}")

    width, _ = outline["slice"]
    channel = outline["channel"]
    stretches = []
    for index, (pattern, edge, span) in enumerate(SPANS):
        pins = sorted(groups[index], key=lambda pin: (base_name(pin), bit_index(pin)))
        length = (y_high - y_low) if edge in ("west", "east") else (x_high - x_low)
        if span:
            stretches.append((edge, pins, length * span[0] + 1.0, length * span[1] - 1.0))
        elif pattern.startswith("(value"):
            stretches.append((edge, pins, channel, channel + width / 2 - 1.0))
        else:
            for column in range(4):
                mine = [pin for pin in pins
                        if bit_index(pin) // LOOKUP_WIDTHS.get(base_name(pin), 1) % 4 == column]
                low = column * (width + channel) + (channel + width / 2 if column == 0 else channel)
                stretches.append((edge, mine, low, (column + 1) * (width + channel) - 1.0))

    places = {}
    for edge, pins, low, high in stretches:
        if not pins:
            continue
        for pin, (layer, position) in zip(pins, spread(slots(low, high, 0.192 if edge in ("west", "east") else 0.128, LAYERS[edge]), len(pins))):
            if edge == "west":
                places[pin] = (edge, layer, x_low, position)
            elif edge == "east":
                places[pin] = (edge, layer, x_high, position)
            elif edge == "north":
                places[pin] = (edge, layer, position, y_high)
            else:
                places[pin] = (edge, layer, position, y_low)

    with open(args.tcl, "w") as out:
        out.write("# Pin places written by flow/scripts/top_pins.py\n")
        for pin, (edge, layer, x, y) in places.items():
            size = f"{PIN_LENGTH} {WIDTHS[layer]}" if edge in ("west", "east") else f"{WIDTHS[layer]} {PIN_LENGTH}"
            out.write(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{x} {y}}} "
                      f"-pin_size {{{size}}} -force_to_die_boundary\n")
    with open(args.json, "w") as out:
        json.dump({pin: {"edge": edge, "layer": layer} for pin, (edge, layer, _, _) in places.items()}, out, indent=1)
    counts = {}
    for edge, _, _, _ in places.values():
        counts[edge] = counts.get(edge, 0) + 1
    print(f"pins: {counts}")


if __name__ == "__main__":
    main()
