# =============================================================================
# utilization.py   Standard-cell utilization of a placed database
# =============================================================================

import argparse
import os
import re
import sys

import odb

PHYSICAL_TYPES = {"CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER"}


class CheckError(Exception):
    pass


def read_targets(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(target_utilization|utilization_tolerance)\s+(\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    for key in ("target_utilization", "utilization_tolerance"):
        if key not in values:
            raise CheckError(f"{path} sets no {key}")
        try:
            values[key] = float(values[key])
        except ValueError:
            raise CheckError(f"{path}: {key} {values[key]!r} is not a number")
    return values["target_utilization"], values["utilization_tolerance"]


def load_block(path):
    if not os.path.isfile(path):
        raise CheckError("the file does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise CheckError("the database holds no block")
    return db, db.getChip().getBlock()


# -----------------------------------------------------------------------------
# Measurement
# -----------------------------------------------------------------------------

def is_legalized(block):
    rows = block.getRows()
    if not rows:
        raise CheckError("the block has no rows")
    row_ys = {row.getOrigin()[1] for row in rows}
    site = rows[0].getSite().getWidth()
    origin_x = block.getCoreArea().xMin()
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        if y not in row_ys or (x - origin_x) % site:
            return False
    return True


def measure(block):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / micron**2
    if core_area <= 0:
        raise CheckError("the block has no core area")

    figures = {"core_area": core_area, "macro_area": 0.0, "cell_area": 0.0,
               "macros": 0, "cells": 0, "unplaced": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / micron**2
        if master.isBlock():
            figures["macro_area"] += area
            figures["macros"] += 1
        elif master.getType() not in PHYSICAL_TYPES:
            figures["cell_area"] += area
            figures["cells"] += 1
            if not inst.isPlaced():
                figures["unplaced"] += 1

    if not figures["macros"]:
        raise CheckError("the block holds no macros")
    if not figures["cells"]:
        raise CheckError("the block holds no standard cells")
    figures["free_area"] = core_area - figures["macro_area"]
    if figures["free_area"] <= 0:
        raise CheckError("the macros cover the whole core")
    figures["utilization"] = figures["cell_area"] / figures["free_area"]
    return figures


# -----------------------------------------------------------------------------
# Damaged copy
# -----------------------------------------------------------------------------

# Rows stay as they are, so the copy still reads as a global placement
def grow_core(db, block, output, share):
    core = block.getCoreArea()
    die = block.getDieArea()
    extra = int(core.dx() * share)
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + extra, die.yMax()))
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() + extra, core.yMax()))
    odb.write_db(db, output)
    micron = block.getDbUnitsPerMicron()
    print(f"damaged copy {output}: core grown by {extra / micron:.2f} um to the east")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--damage", metavar="OUTPUT")
    parser.add_argument("--report-only", action="store_true")
    args = parser.parse_args()

    try:
        db, block = load_block(args.database)
        if args.damage:
            grow_core(db, block, args.damage, 0.25)
            return 0
        target, tolerance = read_targets(args.settings)
        figures = measure(block)
        if figures["unplaced"]:
            raise CheckError(f"{figures['unplaced']} standard cells are not placed")
        global_stage = not is_legalized(block)
    except (CheckError, OSError) as error:
        print(f"FAIL  utilization  {args.database}: {error}")
        return 1

    stage = "global placement" if global_stage else "legalized placement"
    print(f"utilization: {args.database} ({stage})")
    rows = [
        ("core area", f"{figures['core_area']:.1f} um2"),
        ("macro area", f"{figures['macro_area']:.1f} um2 ({figures['macros']} macros)"),
        ("free core area", f"{figures['free_area']:.1f} um2"),
        ("cell area", f"{figures['cell_area']:.1f} um2 ({figures['cells']} cells)"),
        ("utilization", f"{100 * figures['utilization']:.2f}%"),
    ]
    for label, value in rows:
        print(f"  {label:<16} {value}")

    detail = f"{100 * figures['utilization']:.2f}%, target {100 * target:.0f} +- {100 * tolerance:.0f}%"

    # Repair and tree buffers come after global placement, where the target holds
    if args.report_only:
        print(f"INFO  utilization  {detail}, judged at global placement only")
        return 0
    if not global_stage:
        print("FAIL  utilization  the cells are legalized, so this is no global placement")
        return 1
    passed = abs(figures["utilization"] - target) <= tolerance + 1e-9
    print(f"{'PASS' if passed else 'FAIL'}  utilization  {detail}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
