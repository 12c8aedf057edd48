#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_map.py  Expected scan paths of the top from stitch reports
# ----------------------------------------------------------------------------
"""Write one line per chain: output pin, length and the two input pins at its head.

The top's stitch report has lines "PIN DOMAIN CHAIN FLOP" and the slice's
"CHAIN GROUP FLOP". Member j of a group of chains behind pin pair g loads
scan_in[g] XOR scan_in[g + j] (modulo the group's pins), and the chain ends of a
group meet in an XOR compactor at scan_out[g]: the stitch scripts build them so.
A chain fed by one pin has -1 as its second head.
"""

import argparse
import collections
import sys


def top_chains(path, domains):
    lengths = collections.Counter()
    pins = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
        pin, domain, chain = int(fields[0]), fields[1], int(fields[2])
        if domain not in domains:
            sys.exit(f"{path}:{number}: domain {domain} is not among {sorted(domains)}")
        lengths[(domain, chain)] += 1
        pins[(domain, chain)] = pin
    rows = []
    for (domain, chain), length in sorted(lengths.items()):
        first, count, chains = domains[domain]
        ratio = chains // count
        group, member = divmod(chain, ratio)
        if pins[(domain, chain)] != first + group:
            sys.exit(f"{path}: chain {chain} of {domain} leaves at pin {pins[(domain, chain)]}, not {first + group}")
        heads = [first + group] if member == 0 else [first + group, first + (group + member) % count]
        rows.append((first + group, length, heads))
    for domain, (first, count, chains) in domains.items():
        found = sum(1 for key in lengths if key[0] == domain)
        if found != chains:
            sys.exit(f"{path}: {found} chains of {domain}, expected {chains}")
    return rows


def slice_chains(path, slices, pins, chains):
    lengths = collections.Counter()
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
        lengths[int(fields[0])] += 1
    if sorted(lengths) != list(range(chains)):
        sys.exit(f"{path}: chains {sorted(lengths)} do not match {chains}")
    ratio = chains // pins
    rows = []
    for index in range(slices):
        base = index * pins
        for chain in range(chains):
            group, member = divmod(chain, ratio)
            heads = [base + group] if member == 0 else [base + group, base + (group + member) % pins]
            rows.append((base + group, lengths[chain], heads))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top stitch report")
    parser.add_argument("--domains", required=True, nargs="+",
                        help="per domain: NAME FIRST_PIN PINS CHAINS, as the top's stitch takes them")
    parser.add_argument("--slice", required=True, help="slice stitch report")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--slice-pins", type=int, default=8)
    parser.add_argument("--slice-chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    if len(options.domains) % 4:
        sys.exit("--domains takes groups of NAME FIRST_PIN PINS CHAINS")
    domains = {}
    for index in range(0, len(options.domains), 4):
        name, first, count, chains = options.domains[index:index + 4]
        domains[name] = (int(first), int(count), int(chains))

    rows = slice_chains(options.slice, options.slices, options.slice_pins, options.slice_chains)
    rows += top_chains(options.top, domains)
    with open(options.out, "w") as stream:
        for pin, length, heads in rows:
            second = heads[1] if len(heads) > 1 else -1
            stream.write(f"{pin} {length} {heads[0]} {second}\n")
    print(f"scan map: {len(rows)} chains, {max(row[1] for row in rows)} flops at most")
    return 0


if __name__ == "__main__":
    sys.exit(main())
