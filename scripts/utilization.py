# -----------------------------------------------------------------------------
# utilization.py: cell and macro utilization of the core
# -----------------------------------------------------------------------------
# Run inside OpenROAD: openroad -python -no_init -exit scripts/utilization.py DB [LOW HIGH]

import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_COUNT = 7


# =============================================================================
# Target and window
# =============================================================================

def read_number(path, pattern):
    with open(os.path.join(ROOT, path)) as handle:
        match = re.search(pattern, handle.read(), re.M)
    if not match:
        sys.exit(f"FAIL  {path} holds no {pattern}")
    return float(match.group(1))


# The window is the floorplan check's, so that both scripts hold the placed
# design to the same numbers.
def read_window():
    target = read_number("flow/config.mk", r"^export\s+CORE_UTILIZATION\s*[:?]?=\s*(\S+)")
    below = read_number("scripts/check_floorplan.py", r"^UTILIZATION_BELOW\s*=\s*(\S+)")
    above = read_number("scripts/check_floorplan.py", r"^UTILIZATION_ABOVE\s*=\s*(\S+)")
    return target, target - below, target + above


# =============================================================================
# Areas
# =============================================================================

def is_excluded(master):
    return master.getType() == "CORE_SPACER" or "decap" in master.getName()


def measure(block):
    dbu = block.getDbUnitsPerMicron()
    counts = {"cells": 0, "taps": 0, "macros": 0, "excluded": 0}
    cell_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if is_excluded(master):
            counts["excluded"] += 1
        elif master.isBlock():
            counts["macros"] += 1
            macro_area += area
        else:
            counts["taps" if master.getType() == "CORE_WELLTAP" else "cells"] += 1
            cell_area += area
    return counts, cell_area, macro_area


def box_um(box, dbu):
    return tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# =============================================================================
# Report
# =============================================================================

def main():
    if len(sys.argv) not in (2, 4):
        sys.exit("usage: utilization.py DATABASE [LOW HIGH]")
    path = sys.argv[1]
    target, low, high = read_window()
    if len(sys.argv) == 4:
        low, high = float(sys.argv[2]), float(sys.argv[3])
    if not os.path.isfile(path):
        sys.exit(f"FAIL  no database {path}")

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    die = box_um(block.getDieArea(), dbu)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    counts, cell_area, macro_area = measure(block)
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)

    print(f"Utilization of {path}")
    print(f"  cells and taps  {cell_area:14,.0f} um2  {counts['cells']:,} cells, {counts['taps']:,} taps")
    print(f"  macros          {macro_area:14,.0f} um2  {counts['macros']} macros")
    print(f"  fill and decap  {counts['excluded']:14,d} cells, not counted")
    print(f"  core            {core_width * core_height:14,.0f} um2  {core_width:.2f} x {core_height:.2f} um, "
          f"aspect {core_width / core_height:.2f}")
    print(f"  die             {die_width * die_height:14,.0f} um2  {die_width:.2f} x {die_height:.2f} um, "
          f"({die[0]:.2f}, {die[1]:.2f}) to ({die[2]:.2f}, {die[3]:.2f})")
    print(f"  utilization     {utilization:14.2f} %    target {target:.1f}%")

    failures = 0
    checks = [
        (counts["macros"] == MACRO_COUNT, "macro count", f"{counts['macros']} for {MACRO_COUNT}"),
        (low <= utilization <= high, "utilization", f"{utilization:.2f}%, window {low:.1f} to {high:.1f}%"),
    ]
    for passed, label, detail in checks:
        print(f"{'pass' if passed else 'FAIL':4s}  {label}: {detail}")
        failures += not passed
    sys.exit(1 if failures else 0)


main()
