#!/usr/bin/env python3
# ============================================================================
# cell_report.py  Cell count, area and threshold share of a netlist
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.35

VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_instances(path):
    cells = Counter()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as text:
        for line in text:
            found = pattern.match(line)
            if found and found.group(1) not in skip:
                cells[found.group(1)] += 1
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    args = parser.parse_args()

    areas = read_areas(args.libs)
    cells = read_instances(args.netlist)
    if not cells:
        sys.exit(f"{args.netlist}: no cells found")

    by_vt = Counter()
    macros = 0
    flops = 0
    area = 0.0
    unknown = []
    for name, count in cells.items():
        if name not in areas:
            unknown.append(name)
            continue
        found = re.search(r"_ASAP7_75t_(SL|R|L)$", name)
        if not found:
            macros += count
            continue
        by_vt[VT_OF_SUFFIX[found.group(1)]] += count
        area += areas[name] * count
        if name.startswith(("DFF", "SDF")):
            flops += count
    if unknown:
        sys.exit(f"{args.netlist}: cells without Liberty: {' '.join(sorted(unknown))}")

    total = sum(by_vt.values())
    share = by_vt["SLVT"] / total
    print(f"standard cells   {total}")
    print(f"flops            {flops}")
    print(f"macros           {macros}")
    print(f"cell area um2    {area:.1f}")
    for vt in ("RVT", "LVT", "SLVT"):
        print(f"{vt:<16} {by_vt[vt]:>6}  {100 * by_vt[vt] / total:5.1f} %")
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"SLVT share       {100 * share:.1f} % (limit {100 * args.limit:.0f} %) {verdict}")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
