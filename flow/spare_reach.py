"""Farthest standard-cell site from a spare flop in a placed DEF."""

import argparse
import re
import sys

ROW_HEIGHT = 270

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
arguments = parser.parse_args()

with open(arguments.def_file) as handle:
    text = handle.read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    sys.exit("FAIL spare_reach: no UNITS line")
dbu = int(units.group(1))

# Spare flops by their lower-left corner, and rows by their extent
flops = [(int(x), int(y)) for x, y in re.findall(
    r"-\s+spare_\d+_sdfh_\d+\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
rows = [tuple(map(int, row)) for row in re.findall(
    r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
if not flops or not rows:
    sys.exit(f"FAIL spare_reach: {len(flops)} spare flops and {len(rows)} rows in {arguments.def_file}")

# Every row is sampled at each micron and at its end.
farthest = (0, 0, 0)
for x0, y0, count, step in rows:
    middle = y0 + ROW_HEIGHT // 2
    x1 = x0 + count * step
    for x in list(range(x0, x1, dbu)) + [x1]:
        nearest = min(abs(x - fx) + abs(middle - fy) for fx, fy in flops)
        if nearest > farthest[0]:
            farthest = (nearest, x, middle)

print(f"{len(flops)} spare flops over {len(rows)} rows")
print(f"farthest site from a spare flop: {farthest[0] / dbu:.1f} um (Manhattan), "
      f"at {farthest[1] / dbu:.1f} {farthest[2] / dbu:.1f} um")
