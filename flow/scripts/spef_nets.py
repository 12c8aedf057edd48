#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_nets.py  Selected nets of a SPEF file, names expanded
# ----------------------------------------------------------------------------
import argparse
import re
import sys

MAPPED = re.compile(r"\*(\d+)")


def nondefault_nets(def_path):
    nets = []
    with open(def_path) as source:
        section = None
        for line in source:
            words = line.split()
            if words[:1] == ["NETS"]:
                section = "NETS"
            elif words[:2] == ["END", "NETS"]:
                break
            elif section == "NETS" and words[:1] == ["-"] and "NONDEFAULTRULE" in words:
                nets.append(words[1])
    return nets


# A net's statement runs over several lines, its use near the end
def clock_nets(def_path):
    nets = []
    with open(def_path) as source:
        section = None
        name = None
        for line in source:
            words = line.split()
            if words[:1] == ["NETS"]:
                section = "NETS"
            elif words[:2] == ["END", "NETS"]:
                break
            elif section == "NETS":
                if words[:1] == ["-"]:
                    name = words[1]
                if name is not None and "USE" in words and "CLOCK" in words:
                    nets.append(name)
                    name = None
                if words[-1:] == [";"]:
                    name = None
    return nets


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="nets with a non-default rule are kept")
    parser.add_argument("--clock", action="store_true", help="keep the clock nets instead")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.clock:
        wanted = set(plain(net) for net in clock_nets(args.def_path))
    else:
        wanted = set(plain(net) for net in nondefault_nets(args.def_path))
    if not wanted:
        sys.exit(f"spef_nets: {args.def_path} has no net of that kind")

    names = {}
    header = []
    blocks = []
    found = set()
    with open(args.spef) as source:
        state = "header"
        block = []
        for line in source:
            if state == "header":
                if line.startswith("*NAME_MAP"):
                    state = "map"
                    continue
                if line.startswith("*D_NET"):
                    state = "nets"
                else:
                    header.append(line)
                    continue
            if state == "map":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0][1:]] = words[1]
                    continue
                if not words:
                    continue
                state = "other"
            if line.startswith("*D_NET"):
                net = line.split()[1]
                net = plain(names.get(net[1:], net) if net.startswith("*") else net)
                # The final stage renames a net that bears its driver's name
                if args.clock and net not in wanted and net.endswith("_out") and net[:-4] in wanted:
                    net = net[:-4]
                block = [line] if net in wanted else None
                if block is not None:
                    found.add(net)
                continue
            if block is not None and state != "header":
                block.append(line)
                if line.startswith("*END"):
                    blocks.append(block)
                    block = None

    missing = wanted - found
    if missing:
        sys.exit(f"spef_nets: {len(missing)} nets not in {args.spef}, such as {sorted(missing)[0]}")

    def expand(match):
        return names.get(match.group(1), match.group(0))

    with open(args.out, "w") as out:
        out.write("".join(line for line in header if not line.startswith("*PORTS")))
        for block in blocks:
            for line in block:
                out.write(MAPPED.sub(expand, line))
            out.write("\n")
    print(f"spef_nets: {len(blocks)} nets from {args.spef} into {args.out}")


if __name__ == "__main__":
    main()
