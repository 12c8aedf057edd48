#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slice_pins.py  Slice pin places by edge, from the netlist's ports
# ----------------------------------------------------------------------------
import argparse
import json
import re

# Track grids of the ASAP7 platform: (offset, pitch) in um across the edge
TRACKS = {"M3": (0.009, 0.036), "M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
WIDTHS = {"M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032}
PIN_LENGTH = 0.24

# Edge pairs: west and east hold the lanes in mirrored order, north the lookup
# and control ports with the clock at mid-width, south scan and test
#
# Lanes are ordered from the inner end. Row 1's punt lane runs down the west
# channel to the south-west corner and value channel 1 enters slice 4 from the
# north-west corner, so the punt lane sits at the inner end and the value lane
# at the outer end; in the other order both crossed the egress band beside
# row 1 and overflowed the west channel.
LANE_GROUPS = ["pu", "ing", "eg", "val"]
LANE_FIELDS = ["valid", "ready", "last", "error", "open", "hops", "bytes", "conn", "seq", "data"]
NORTH_ORDER = ["val_n_", "rst_n", "lookup_req_", "clk", "lookup_rsp_", "fence_clear_", "ingress_credit"]
SOUTH_ORDER = ["scan_en", "test_mode", "scan_in", "scan_out"]


def netlist_ports(netlist, top):
    ports = []
    declaration = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    inside = False
    with open(netlist) as text:
        for line in text:
            if line.startswith(f"module {top}(") or line.startswith(f"module {top} ("):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = declaration.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    if high is None:
                        ports.append((name, direction))
                    else:
                        step = 1 if int(high) >= int(low) else -1
                        for bit in range(int(low), int(high) + step, step):
                            ports.append((f"{name}[{bit}]", direction))
    return ports


def base_name(pin):
    return pin.split("[")[0]


def bit_index(pin):
    return int(pin.split("[")[1][:-1]) if "[" in pin else 0


def lane_key(pin):
    lane, _, field = base_name(pin).split("_", 2)
    return (LANE_GROUPS.index(lane), LANE_FIELDS.index(field), bit_index(pin))


def order_key(order, pin):
    for rank, prefix in enumerate(order):
        if base_name(pin) == prefix or base_name(pin).startswith(prefix) and prefix.endswith("_"):
            return (rank, base_name(pin), bit_index(pin))
    raise SystemExit(f"slice_pins: no edge for port {pin}")


def slots(low, high, step, layers):
    # groups of neighbouring tracks, one on each layer, every step um
    groups = []
    position = low
    while position <= high:
        group = []
        for layer in layers:
            offset, pitch = TRACKS[layer]
            group.append((layer, round(offset + round((position - offset) / pitch) * pitch, 4)))
        groups.append(group)
        position += step
    return groups


def spread(groups, count):
    # evenly over the groups, filling each group's layers in turn
    width = len(groups[0])
    needed = -(-count // width)
    if needed > len(groups):
        raise SystemExit(f"slice_pins: {count} pins on {len(groups) * width} places")
    return [groups[(index // width) * len(groups) // needed][index % width] for index in range(count)]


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
    core = outline["core"]
    ports = netlist_ports(args.netlist, args.top)

    west, east, north, south = [], [], [], []
    for pin, _ in ports:
        name = base_name(pin)
        if re.match(r"(ing|val|eg|pu)_w_", name):
            west.append(pin)
        elif re.match(r"(ing|val|eg|pu)_e_", name):
            east.append(pin)
        elif name in SOUTH_ORDER:
            south.append(pin)
        else:
            north.append(pin)

    # west and east, same heights, ingress at the north end
    west.sort(key=lane_key)
    east_by_twin = {pin.replace("_e_", "_w_", 1): pin for pin in east}
    if sorted(east_by_twin) != sorted(west):
        raise SystemExit("slice_pins: west and east lane ports differ")
    side_places = slots(core[1] + 1.0, core[3] - 1.0, 0.192, ["M4", "M6"])
    side_places.reverse()
    chosen = spread(side_places, len(west))
    places = {}
    for pin, (layer, y) in zip(west, chosen):
        places[pin] = ("west", layer, x_low, y)
        places[east_by_twin[pin]] = ("east", layer, x_high, y)

    # north, clock at mid-width
    north.sort(key=lambda pin: order_key(NORTH_ORDER, pin))
    north.remove("clk")
    middle = (x_low + x_high) / 2
    north_places = slots(core[0] + 1.0, core[2] - 1.0, 0.144, ["M5", "M3"])
    clock_x = TRACKS["M5"][0] + round((middle - TRACKS["M5"][0]) / TRACKS["M5"][1]) * TRACKS["M5"][1]
    north_places = [group for group in north_places if min(abs(x - clock_x) for _, x in group) > 0.5]
    places["clk"] = ("north", "M5", round(clock_x, 4), y_high)
    for pin, (layer, x) in zip(north, spread(north_places, len(north))):
        places[pin] = ("north", layer, x, y_high)

    # south, centred
    south.sort(key=lambda pin: order_key(SOUTH_ORDER, pin))
    south_places = slots(middle - 0.144 * len(south) / 2, middle + 0.144 * (len(south) / 2 + 1), 0.144, ["M5"])
    for pin, (layer, x) in zip(south, spread(south_places, len(south))):
        places[pin] = ("south", layer, x, y_low)

    with open(args.tcl, "w") as out:
        out.write("# Pin places written by flow/scripts/slice_pins.py\n")
        for pin, (edge, layer, x, y) in places.items():
            if edge in ("west", "east"):
                size = f"{PIN_LENGTH} {WIDTHS[layer]}"
            else:
                size = f"{WIDTHS[layer]} {PIN_LENGTH}"
            out.write(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{x} {y}}} "
                      f"-pin_size {{{size}}} -force_to_die_boundary\n")
    with open(args.json, "w") as out:
        json.dump({pin: {"edge": edge, "layer": layer} for pin, (edge, layer, _, _) in places.items()}, out, indent=1)
    print(f"pins: west {len(west)}, east {len(east)}, north {len(north) + 1}, south {len(south)}")


if __name__ == "__main__":
    main()
