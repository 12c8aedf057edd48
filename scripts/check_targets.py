#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_targets.py  Placed slice against its floorplan and scan targets
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import os
import re
import sys

ROW_HEIGHT = 0.27
UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.02
KEEP_OUT = 1.08
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Pin edges of the slice, in the plan's pin table
PIN_EDGES = [
    (r"(ing|val|eg|pu)_w_", "west", {"M4", "M6"}),
    (r"(ing|val|eg|pu)_e_", "east", {"M4", "M6"}),
    (r"(scan_in|scan_out|scan_en|test_mode)\b", "south", None),
    (r"(clk|rst_n|lookup_|fence_clear_|ingress_credit|val_n_)", "north", None),
]

# West member of each facing pair shows its pins east (MY, FN in DEF)
PAIRS = [("line carry", "*line_carry*", "*line_carry*"), ("reply", "*key_store*", "*reorder*")]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if words[0] != "-":
        return
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
        design["components"][words[1]] = (words[2], place)
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        design["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
            "direction": direction.group(1) if direction else None,
        }
    elif section == "NETS":
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def check_outline(design, sizes, settings, core, misses):
    dbu = design["dbu"]
    width = (core[2] - core[0])
    height = (core[3] - core[1])
    aspect = height / width
    target_aspect = float(settings["SLICE_ASPECT"])
    if abs(aspect / target_aspect - 1) > ASPECT_TOLERANCE:
        misses.append(f"aspect {aspect:.3f}, target {target_aspect}")
    area = 0.0
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            misses.append(f"no LEF size for {master}")
            continue
        area += sizes[master][0] * sizes[master][1]
    frozen = (float(settings["SLICE_CORE_WIDTH"]), float(settings["SLICE_CORE_HEIGHT"]))
    if abs(width - frozen[0]) > 0.001 or abs(height - frozen[1]) > 0.001:
        misses.append(f"core {width:.3f} x {height:.3f} um, frozen outline {frozen[0]:.3f} x {frozen[1]:.3f} um")
    utilization = area / (width * height)
    target = float(settings["SLICE_PLACED_UTILIZATION"])
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        misses.append(f"placed utilization {100 * utilization:.1f}%, placed band {100 * target:.0f}% "
                      f"+/- {100 * UTILIZATION_TOLERANCE:.0f}")
    print(f"outline: {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, utilization {100 * utilization:.2f}%")


def macro_boxes(design, sizes):
    dbu = design["dbu"]
    boxes = {}
    for name, (master, place) in design["components"].items():
        if master in sizes and sizes[master][1] > 10 * ROW_HEIGHT and place:
            width, height = sizes[master]
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = place[0] / dbu, place[1] / dbu
            boxes[unescape(name)] = (master, place[2], (x, y, x + width, y + height))
    return boxes


def check_keep_outs(design, sizes, boxes, misses):
    dbu = design["dbu"]
    intruders = 0
    for name, (master, place) in design["components"].items():
        if not place or master not in sizes or sizes[master][1] > 10 * ROW_HEIGHT:
            continue
        x, y = place[0] / dbu, place[1] / dbu
        width, height = sizes[master]
        for macro, (_, _, box) in boxes.items():
            if (x < box[2] + KEEP_OUT - 1e-3 and x + width > box[0] - KEEP_OUT + 1e-3
                    and y < box[3] + KEEP_OUT - 1e-3 and y + height > box[1] - KEEP_OUT + 1e-3):
                intruders += 1
                if intruders <= 5:
                    misses.append(f"cell {unescape(name)} inside the keep-out of {macro}")
    print(f"keep-outs: {len(boxes)} macros, {intruders} cells inside")


def check_macros(boxes, misses):
    for label, west_pattern, east_pattern in PAIRS:
        pair = sorted((box[0], name, orient) for name, (master, orient, box) in boxes.items()
                      if master == "fakeram_256x128"
                      and (fnmatch.fnmatch(name, west_pattern) or fnmatch.fnmatch(name, east_pattern)))
        if len(pair) != 2:
            misses.append(f"{label} pair has {len(pair)} macros")
            continue
        (_, west, west_orient), (_, east, east_orient) = pair
        if west_orient != "FN" or east_orient != "N":
            misses.append(f"{label} pair is {west_orient}/{east_orient}, its pins must face each other (FN/N)")
    counts = {}
    for master, _, _ in boxes.values():
        counts[master] = counts.get(master, 0) + 1
    print(f"macros: {counts}")


def check_pins(design, core_die, settings, misses):
    dbu = design["dbu"]
    x_low, y_low, x_high, y_high = [value / dbu for value in design["die"]]
    highest = settings["SLICE_LAYERS"].split("-")[1]
    wrong = 0
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS") or pin["place"] is None:
            if pin["place"] is None and name not in ("VDD", "VSS"):
                misses.append(f"pin {name} is not placed")
            continue
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        distances = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
        edge = min(distances, key=distances.get)
        for pattern, wanted, layers in PIN_EDGES:
            if re.match(pattern, unescape(name)):
                if edge != wanted or (layers and pin["layer"] not in layers):
                    wrong += 1
                    if wrong <= 5:
                        misses.append(f"pin {name} on {edge} {pin['layer']}, wanted {wanted} {sorted(layers or [])}")
                break
        else:
            misses.append(f"pin {name} has no edge in the pin table")
        if LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(highest):
            misses.append(f"pin {name} on {pin['layer']}, above {highest}")
    print(f"pins: {len(design['pins'])}, {wrong} off their edge or layer")


def check_chains(design, settings, misses):
    ports = int(settings["SLICE_SCAN_PORTS"])
    chains = int(settings["SLICE_CHAINS"])
    limit = int(settings["SLICE_CHAIN_LENGTH"])
    balance = int(settings["SLICE_CHAIN_BALANCE"])
    synchronizers = settings.get("SLICE_SYNCHRONIZERS", "").split()
    masters = {unescape(name): master for name, (master, _) in design["components"].items()}
    net_of = {}
    readers = {}
    for net, connections in design["nets"].items():
        readers[net] = [(unescape(inst), pin) for inst, pin in connections]
        for inst, pin in readers[net]:
            net_of[(inst, pin)] = net

    # Scan pins
    pins = [unescape(name) for name in design["pins"]]
    inputs = sorted((name for name in pins if re.fullmatch(r"scan_in\[\d+\]", name)), key=bit_of)
    outputs = sorted((name for name in pins if re.fullmatch(r"scan_out\[\d+\]", name)), key=bit_of)
    if len(inputs) != ports or len(outputs) != ports:
        misses.append(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs, target {ports} each")

    # Buffers and inverters that repair puts into the scan path are passed,
    # and so are the XOR cells of the spreader and the compactor
    def reached(net, through):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in readers.get(current, []):
                if inst == "PIN" or pin == "SI":
                    found.append((inst, pin))
                elif re.match(through, masters.get(inst, "")) and pin in ("A", "B", "C"):
                    stack.append(net_of.get((inst, "Y")))
        return found

    # Clock domain of a flop: the clock pin behind its gates and buffers
    directions = {unescape(name): pin["direction"] for name, pin in design["pins"].items()}

    def domain(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            driver = None
            for inst, pin in readers.get(net, []):
                if inst == "PIN" and directions.get(pin) == "INPUT":
                    return pin
                if pin in ("GCLK", "Y"):
                    driver = (inst, "CLK" if pin == "GCLK" else "A")
            if driver is None:
                return None
            net = net_of.get(driver)
        return None

    buffers = r"(CK)?(BUF|INV|HB)"
    spreader = r"(CK)?(BUF|INV|HB)|X(N)?OR"
    lengths = []
    chained = set()
    per_output = {}

    # Chain heads behind the spreader, with the scan inputs that load them
    loaded_by = {}
    for port in inputs:
        found = reached(net_of.get(("PIN", port)), spreader)
        if any(inst == "PIN" and pin != port for inst, pin in found):
            misses.append(f"{port} reaches an output pin without a scan flop")
        heads = [inst for inst, pin in found if pin == "SI"]
        if not heads:
            misses.append(f"{port} loads no chain")
        for head in heads:
            loaded_by.setdefault(head, set()).add(port)
    streams = {}
    for head, sources in loaded_by.items():
        streams.setdefault(frozenset(sources), []).append(head)
    shared = [heads for heads in streams.values() if len(heads) > 1]
    if shared:
        print(f"scan: {len(shared)} input streams load more than one chain (broadcast)")

    for head in sorted(loaded_by, key=lambda name: sorted(loaded_by[name], key=bit_of)):
        port = " ^ ".join(sorted(loaded_by[head], key=bit_of))
        chain = len(lengths)
        length = 0
        last = None
        targets = [(head, "SI")]
        domains = set()
        while len(targets) == 1 and targets[0][0] not in chained:
            last = targets[0][0]
            chained.add(last)
            domains.add(domain(last))
            length += 1
            targets = [item for item in reached(net_of.get((last, "QN")), buffers) if item[1] == "SI"]
        lengths.append(length)
        ends = sorted(inst_pin[1] for inst_pin in reached(net_of.get((last, "QN")), spreader)
                      if inst_pin[0] == "PIN" and inst_pin[1].startswith("scan_out"))
        if len(targets) > 1:
            misses.append(f"chain {chain} from {port}: {last} feeds {len(targets)} scan inputs")
        elif targets:
            misses.append(f"chain {chain} from {port}: runs into {targets[0][0]} of another chain")
        if len(ends) != 1:
            misses.append(f"chain {chain} from {port}: reaches {len(ends)} scan outputs, not one")
        for end in ends:
            per_output[end] = per_output.get(end, 0) + 1
        if length > limit:
            misses.append(f"chain {chain} from {port}: {length} flops, limit {limit}")
        if len(domains) != 1 or None in domains:
            misses.append(f"chain {chain} from {port}: clock domains {sorted(map(str, domains))}, not one")
        if last and any(fnmatch.fnmatch(last, pattern) for pattern in synchronizers):
            misses.append(f"chain {chain} from {port}: ends on synchronizer {last}")
        print(f"chain {chain}: {port} to {', '.join(ends) or 'no scan output'}, {length} flops, "
              f"clock {', '.join(map(str, domains))}, last {last}")

    # Counts and balance
    if len(lengths) != chains:
        misses.append(f"{len(lengths)} internal chains, target {chains}")
    for port in outputs:
        if per_output.get(port, 0) != chains // ports:
            misses.append(f"{port} compacts {per_output.get(port, 0)} chains, target {chains // ports}")
    if lengths and max(lengths) - min(lengths) > balance:
        misses.append(f"chains of {min(lengths)} to {max(lengths)} flops, more than {balance} apart")
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    plain_flops = [name for name, master in masters.items() if re.match(r"(DFF|SDF)", master) and name not in scan_flops]
    if scan_flops - chained:
        misses.append(f"{len(scan_flops - chained)} scan flops on no chain")
    if plain_flops:
        misses.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    if lengths:
        print(f"scan: {len(inputs)} inputs, {len(outputs)} outputs, {len(lengths)} chains of {min(lengths)} to "
              f"{max(lengths)} flops, {len(chained)} of {len(scan_flops)} scan flops chained")


def check_clock_gates(design, misses):
    masters = {unescape(name): master for name, (master, _) in design["components"].items()}
    net_of = {}
    readers = {}
    for net, connections in design["nets"].items():
        readers[net] = [(unescape(inst), pin) for inst, pin in connections]
        for inst, pin in readers[net]:
            net_of[(inst, pin)] = net

    # The test enable of every gate is scan_en through buffers and inverter pairs
    def source(net):
        inverted = False
        for _ in range(64):
            driver = None
            for inst, pin in readers.get(net, []):
                if inst == "PIN":
                    return pin, inverted
                if pin in ("Y", "L", "H"):
                    driver = inst
            if driver is None or not re.match(r"(CK)?(BUF|INV|HB)", masters.get(driver, "")):
                return masters.get(driver, "nothing"), inverted
            inverted ^= bool(re.match(r"(CK)?INV", masters[driver]))
            net = net_of.get((driver, "A"))
        return "a loop", inverted

    gates = [name for name, master in masters.items() if master.startswith("ICG")]
    wrong = 0
    for gate in gates:
        origin, inverted = source(net_of.get((gate, "SE")))
        if origin != "scan_en" or inverted:
            wrong += 1
            if wrong <= 5:
                misses.append(f"clock gate {gate} takes its test enable from {'inverted ' if inverted else ''}{origin}")
    if wrong > 5:
        misses.append(f"{wrong} clock gates in all without scan_en as test enable")
    print(f"clock gates: {len(gates)}, {wrong} without scan_en as test enable")


def bit_of(name):
    return int(name.split("[")[1].rstrip("]"))


def check_layers(settings, misses):
    lowest, highest = settings["SLICE_LAYERS"].split("-")
    if lowest != "M1" or highest != "M6":
        misses.append(f"routing layers {lowest}-{highest}, target M1-M6")
    print(f"routing layers: {lowest}-{highest}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = lef_sizes(args.lef)
    design = read_def(args.def_path)
    misses = []

    rows = [name for name in design["components"]]
    dbu = design["dbu"]
    core = core_from_rows(args.def_path, dbu)
    check_outline(design, sizes, settings, core, misses)
    boxes = macro_boxes(design, sizes)
    check_keep_outs(design, sizes, boxes, misses)
    check_macros(boxes, misses)
    check_pins(design, core, settings, misses)
    check_chains(design, settings, misses)
    check_clock_gates(design, misses)
    check_layers(settings, misses)

    for miss in misses:
        print(f"MISS {miss}")
    print("TARGETS " + ("MET" if not misses else f"MISSED ({len(misses)})"))
    return 1 if misses else 0


def core_from_rows(path, dbu):
    # the core is the box of the rows as the floorplan made them
    low_x = low_y = float("inf")
    high_x = high_y = float("-inf")
    with open(path) as text:
        for line in text:
            if line.startswith("ROW "):
                words = line.split()
                x, y = int(words[3]), int(words[4])
                count_x, step_x = int(words[7]), int(words[11])
                low_x, low_y = min(low_x, x), min(low_y, y)
                high_x = max(high_x, x + count_x * step_x)
                high_y = max(high_y, y + int(ROW_HEIGHT * dbu))
    return (low_x / dbu, low_y / dbu, high_x / dbu, high_y / dbu)


if __name__ == "__main__":
    sys.exit(main())
