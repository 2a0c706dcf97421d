#!/usr/bin/env python3
# ============================================================================
# bump_sources.py  Supply feed points of the top's bump array
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--layer", default="M9")
parser.add_argument("--pitch", type=float, default=30.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--points", type=int, default=3)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) / units for value in
       re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
if not special:
    sys.exit(f"{args.def_file}: no SPECIALNETS section")

straps = {}
for block in re.split(r"\n(?=\s*- )", special.group(1)):
    name = re.match(r"\s*- (\S+)", block)
    if not name or name.group(1) not in ("VDD", "VSS"):
        continue
    pattern = (rf"{args.layer} (\d+) \+ SHAPE STRIPE "
               r"\( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    for width, x1, y1, x2, y2 in re.findall(pattern, block):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if x1 != x2:
            sys.exit(f"{args.def_file}: {args.layer} strap of {name.group(1)} is not vertical")
        straps.setdefault(name.group(1), []).append(
            (int(x1) / units, int(width) / units, int(y1) / units, int(y2) / units))

for net in ("VDD", "VSS"):
    if not straps.get(net):
        sys.exit(f"{args.def_file}: no {args.layer} straps on {net}")

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# The array is centred on the die, with VDD and VSS in a checkerboard. Each
# bump feeds every strap of its net under its pad, at points spread over
# the pad's height.
columns = int(die[2] // args.pitch)
rows = int(die[3] // args.pitch) + 1
x0 = (die[2] - (columns - 1) * args.pitch) / 2
y0 = (die[3] - (rows - 1) * args.pitch) / 2

sources = {"VDD": [], "VSS": []}
bumps = {"VDD": 0, "VSS": 0}
for row in range(rows):
    for column in range(columns):
        net = "VDD" if (row + column) % 2 == 0 else "VSS"
        x = x0 + column * args.pitch
        y = y0 + row * args.pitch
        points = []
        for centre, width, low, high in straps[net]:
            if abs(centre - x) + width / 2 > args.pad / 2:
                continue
            for step in range(args.points):
                offset = (step - (args.points - 1) / 2) * args.pad / args.points
                points.append((centre, min(max(y + offset, low), high)))
        if not points:
            sys.exit(f"bump of {net} at ({x:.1f}, {y:.1f}) lies over no strap of its net")
        sources[net].extend(points)
        bumps[net] += 1

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

with open(args.out, "w") as out:
    out.write("# " + "-" * 76 + "\n")
    out.write("# orf.bumps.toml  Bump feed points of the top, generated\n")
    out.write("# " + "-" * 76 + "\n\n")
    out.write(f"# Written by scripts/bump_sources.py from the top's routed DEF: a\n")
    out.write(f"# {args.pitch:g} um checkerboard of {args.pad:g} um pads, {bumps['VDD']} on VDD and\n")
    out.write(f"# {bumps['VSS']} on VSS, fed at {args.points} points on each {args.layer} strap under a pad.\n\n")
    out.write("[power]\n")
    for net in ("VDD", "VSS"):
        out.write(f"sources.{net} = [\n")
        for x, y in sources[net]:
            out.write(f'  ["{args.layer}", {x:.3f}, {y:.3f}],\n')
        out.write("]\n")

print(f"{bumps['VDD']} VDD and {bumps['VSS']} VSS bumps, "
      f"{len(sources['VDD'])} and {len(sources['VSS'])} feed points")
