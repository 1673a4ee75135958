#!/usr/bin/env python3
"""SLVT share of the final layout's cells and the floorplan's starting utilization."""

import argparse
import re
from collections import Counter

from layout_files import CheckFailure, Def, read_lefs, run

CHECK = "vt_util"
SLVT_LIMIT_PCT = 28.0
UTILIZATION_TARGET_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = ("SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP")


def master_of(masters, name, instance):
    if name not in masters:
        raise CheckFailure(f"no LEF for {name} of {instance}")
    return masters[name]


def vt_share(path, masters):
    """Cells by threshold flavor, leaving out macros, taps, fill and decap."""
    flavors = Counter()
    for instance, name in Def(path).components().items():
        master = master_of(masters, name, instance)
        if master.kind.startswith("BLOCK") or any(word in master.kind for word in PHYSICAL_ONLY):
            continue
        if name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        match = FLAVOR.search(name)
        if not match:
            raise CheckFailure(f"{instance} ({name}) has no threshold flavor in its name")
        flavors[FLAVOR_NAMES[match.group(1)]] += 1
    if not flavors:
        raise CheckFailure(f"no standard cells in {path}")
    return flavors


def utilization(path, masters, sites):
    """Area of cells, taps and macros over the core, the bounding box of the rows."""
    layout = Def(path)
    cell_area = 0.0
    for instance, name in layout.components().items():
        master = master_of(masters, name, instance)
        if name.startswith(("FILLER", "DECAP")):
            continue
        cell_area += master.width * master.height
    if not layout.rows:
        raise CheckFailure(f"no ROW lines in {path}")

    units = layout.units
    left = bottom = float("inf")
    right = top = float("-inf")
    for row in layout.rows:
        # ROW name site x y orient DO nx BY ny STEP sx sy
        if len(row) < 13 or row[6] != "DO" or row[8] != "BY" or row[10] != "STEP":
            raise CheckFailure(f"unparsed row in {path}: {' '.join(row)}")
        site, x, y = row[2], int(row[3]), int(row[4])
        columns, lines = int(row[7]), int(row[9])
        step_x, step_y = int(row[11]), int(row[12])
        if site not in sites:
            raise CheckFailure(f"no LEF for site {site}")
        site_width, site_height = (size * units for size in sites[site])
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + (columns - 1) * step_x + site_width)
        top = max(top, y + (lines - 1) * step_y + site_height)
    core_area = (right - left) * (top - bottom) / units / units
    return 100.0 * cell_area / core_area, cell_area, core_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan or placement DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    masters, sites = read_lefs(arguments.lef)
    failures = []

    flavors = vt_share(arguments.final, masters)
    cells = sum(flavors.values())
    slvt = 100.0 * flavors["SLVT"] / cells
    print(f"FIGURE cells {cells}")
    for flavor in ("RVT", "LVT", "SLVT"):
        print(f"FIGURE {flavor.lower()}_pct {100.0 * flavors[flavor] / cells:.1f}")
    if slvt > SLVT_LIMIT_PCT:
        failures.append(f"SLVT is {slvt:.1f}% of {cells} cells, over {SLVT_LIMIT_PCT:.0f}%")

    percent, cell_area, core_area = utilization(arguments.floorplan, masters, sites)
    print(f"FIGURE start_utilization_pct {percent:.1f}")
    print(f"FIGURE core_area_um2 {core_area:.1f}")
    if abs(percent - UTILIZATION_TARGET_PCT) > UTILIZATION_TOLERANCE_PCT:
        failures.append(f"starting utilization {percent:.1f}% ({cell_area:.1f} of {core_area:.1f} um2) "
                        f"is more than {UTILIZATION_TOLERANCE_PCT:.0f} point from {UTILIZATION_TARGET_PCT:.0f}%")

    for failure in failures:
        print(f"FAIL {CHECK}: {failure}")
    if failures:
        raise SystemExit(1)
    print(f"PASS {CHECK}: SLVT {slvt:.1f}%, starting utilization {percent:.1f}%")


if __name__ == "__main__":
    run(CHECK, main)
