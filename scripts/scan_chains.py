#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Expected scan chain lengths of a placed level
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def read_instances(path):
    instances = {}
    with open(path) as text:
        for line in text:
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire"):
                instances[found.group(2).lstrip("\\")] = found.group(1)
    return instances


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            chains[int(fields[0])].append(fields[1].replace("\\", ""))
    if not chains:
        sys.exit(f"{path}: no chains")
    return chains


# Every scan flop of the netlist must sit on exactly one listed chain
def check_level(netlist, listing):
    instances = read_instances(netlist)
    chains = read_chains(listing)
    flops = {name for name, cell in instances.items() if cell.startswith("SDF")}
    listed = Counter(name for members in chains.values() for name in members)

    faults = []
    twice = sorted(name for name, count in listed.items() if count > 1)
    missing = sorted(flops - set(listed))
    unknown = sorted(set(listed) - flops)
    if twice:
        faults.append(f"listed twice: {len(twice)}, such as {twice[:3]}")
    if missing:
        faults.append(f"scan flops on no chain: {len(missing)}, such as {missing[:3]}")
    if unknown:
        faults.append(f"listed but no scan flop: {len(unknown)}, such as {unknown[:3]}")
    if sorted(chains) != list(range(len(chains))):
        faults.append(f"chain numbers {sorted(chains)} are not 0 to {len(chains) - 1}")
    for fault in faults:
        print(f"FAIL  {netlist}: {fault}", file=sys.stderr)
    return instances, {chain: len(members) for chain, members in chains.items()}, not faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST,CHAINS",
                        help="a partition whose chains run ahead of the level's own segments")
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    instances, lengths, ok = check_level(args.netlist, args.chains)
    own = dict(lengths)

    # Partition segments, once for each instance, in front of the top's own
    ahead = Counter()
    for entry in args.partition:
        module, _, paths = entry.partition("=")
        netlist, _, listing = paths.partition(",")
        count = sum(1 for cell in instances.values() if cell == module)
        if count == 0:
            print(f"FAIL  {args.netlist}: no instance of {module}", file=sys.stderr)
            ok = False
        _, segment, segment_ok = check_level(netlist, listing)
        ok = ok and segment_ok
        for chain, length in segment.items():
            if chain not in lengths:
                print(f"FAIL  {module} chain {chain} has no chain at the top", file=sys.stderr)
                ok = False
                continue
            lengths[chain] += count * length
            ahead[chain] += count * length

    print(f"{'chain':<7}{'own':>7}{'partitions':>12}{'length':>8}")
    for chain in sorted(lengths):
        print(f"{chain:<7}{own[chain]:>7}{ahead[chain]:>12}{lengths[chain]:>8}")
    if not ok:
        return 1

    with open(args.plusargs, "w") as out:
        out.write(f"+scan_chains={len(lengths)}\n")
        for chain in sorted(lengths):
            out.write(f"+scan_length{chain}={lengths[chain]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
