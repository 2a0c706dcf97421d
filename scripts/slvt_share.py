#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  SLVT share of a netlist or DEF
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.35

VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|R|L)$")

# Taps, end caps, fillers and decaps hold no logic and are left out of the count
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_SKIP = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_def(path):
    masters = Counter()
    declared = None
    inside = False
    ended = False
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "COMPONENTS":
                if declared is not None or len(fields) != 3 or not fields[1].isdigit():
                    sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
                declared = int(fields[1])
                inside = True
            elif not inside:
                continue
            elif fields[:2] == ["END", "COMPONENTS"]:
                ended = True
                break
            elif fields[0] == "-" and len(fields) >= 3:
                masters[fields[2]] += 1
            elif fields[0] != "+":
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}' among the components")
    if declared is None:
        sys.exit(f"{path}: no COMPONENTS section")
    if not ended:
        sys.exit(f"{path}: COMPONENTS section without its end")
    if sum(masters.values()) != declared:
        sys.exit(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return masters


def read_verilog(path):
    masters = Counter()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    modules = 0
    with open_text(path) as text:
        for line in text:
            if re.match(r"^\s*module\s", line):
                modules += 1
            found = instance.match(line)
            if found and found.group(1) not in VERILOG_SKIP:
                masters[found.group(1)] += 1
    if modules != 1:
        sys.exit(f"{path}: {modules} modules, one expected")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or netlist of a level (.def, .v, optionally .gz)")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    args = parser.parse_args()

    name = args.layout.removesuffix(".gz")
    if name.endswith(".def"):
        masters = read_def(args.layout)
    elif name.endswith(".v"):
        masters = read_verilog(args.layout)
    else:
        sys.exit(f"{args.layout}: neither DEF nor Verilog")

    by_vt = Counter()
    physical = 0
    blocks = Counter()
    for master, count in masters.items():
        found = STANDARD_CELL.search(master)
        if not found:
            blocks[master] += count
        elif PHYSICAL_ONLY.match(master):
            physical += count
        else:
            by_vt[VT_OF_SUFFIX[found.group(1)]] += count

    total = sum(by_vt.values())
    if total == 0:
        sys.exit(f"{args.layout}: no standard cells")
    share = by_vt["SLVT"] / total

    print(f"{'Cells':<28}{'Count':>8}{'Share':>9}")
    for vt in ("RVT", "LVT", "SLVT"):
        print(f"{vt:<28}{by_vt[vt]:>8}{100 * by_vt[vt] / total:>8.1f}%")
    print(f"{'logic cells':<28}{total:>8}")
    print(f"{'taps, fillers, decaps':<28}{physical:>8}  not counted")
    for master, count in sorted(blocks.items()):
        print(f"{master:<28}{count:>8}  not counted")
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"SLVT share {100 * share:.1f} % against {100 * args.limit:.0f} %: {verdict}")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
