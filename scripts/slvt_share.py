# =============================================================================
# slvt_share.py   Share of SLVT cells in a database
# =============================================================================

import argparse
import os
import re
import sys

import odb

SLVT_LIMIT = 0.35
PHYSICAL_TYPES = {"CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER"}
FLAVOUR = re.compile(r"(.+_ASAP7_75t_)(L|R|SL|SRAM)")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
SLVT_LEF = "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"


class CheckError(Exception):
    pass


def load(path):
    if not os.path.isfile(path):
        raise CheckError("the file does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise CheckError("the database holds no block")
    return db, db.getChip().getBlock()


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_TYPES]


# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

def count(block):
    micron = block.getDbUnitsPerMicron()
    counts = {flavour: 0 for flavour in FLAVOUR_NAMES}
    areas = {flavour: 0.0 for flavour in FLAVOUR_NAMES}
    unknown = set()
    for inst in logic_cells(block):
        master = inst.getMaster()
        match = FLAVOUR.fullmatch(master.getName())
        if match is None:
            unknown.add(master.getName())
            continue
        counts[match.group(2)] += 1
        areas[match.group(2)] += master.getWidth() * master.getHeight() / micron**2
    if unknown:
        raise CheckError(f"{len(unknown)} masters of no known flavour, first {sorted(unknown)[:4]}")
    if not sum(counts.values()):
        raise CheckError("the block holds no standard cells")
    return counts, areas


# -----------------------------------------------------------------------------
# Damaged copy
# -----------------------------------------------------------------------------

# Two cells in five take the SLVT master of the same function and size
def swap_to_slvt(db, block, output):
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the SLVT views cannot be read")
    odb.read_lef(db, os.path.join(os.environ["FLOW_HOME"], SLVT_LEF))
    swapped = 0
    for index, inst in enumerate(logic_cells(block)):
        if index % 5 > 1:
            continue
        match = FLAVOUR.fullmatch(inst.getMaster().getName())
        if match is None or match.group(2) == "SL":
            continue
        master = db.findMaster(match.group(1) + "SL")
        if master is not None and inst.swapMaster(master):
            swapped += 1
    odb.write_db(db, output)
    print(f"damaged copy {output}: {swapped} cells swapped to SLVT masters")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--damage", metavar="OUTPUT")
    args = parser.parse_args()

    try:
        db, block = load(args.database)
        if args.damage:
            swap_to_slvt(db, block, args.damage)
            return 0
        counts, areas = count(block)
    except (CheckError, OSError) as error:
        print(f"FAIL  slvt share  {args.database}: {error}")
        return 1

    total = sum(counts.values())
    total_area = sum(areas.values())
    print(f"slvt share: {args.database}")
    print(f"  {'flavour':<8} {'cells':>8} {'share':>8} {'area um2':>10} {'share':>8}")
    for flavour, name in FLAVOUR_NAMES.items():
        print(f"  {name:<8} {counts[flavour]:>8} {100 * counts[flavour] / total:>7.2f}% "
              f"{areas[flavour]:>10.1f} {100 * areas[flavour] / total_area:>7.2f}%")
    print(f"  {'total':<8} {total:>8} {'':>8} {total_area:>10.1f}")

    share = counts["SL"] / total
    passed = share <= SLVT_LIMIT
    print(f"{'PASS' if passed else 'FAIL'}  slvt share  {100 * share:.2f}% of {total} cells, "
          f"limit {100 * SLVT_LIMIT:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
