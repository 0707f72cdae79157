# =============================================================================
# macro_match.py   Macros and power straps of two revisions compared
# =============================================================================

import argparse
import os
import sys

import odb

SUPPLY_TYPES = ("POWER", "GROUND")


def read_block(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return db, chip.getBlock()


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

def macros(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        x, y = inst.getLocation()
        found[inst.getName()] = {
            "master": inst.getMaster().getName(),
            "location": (round(microns(x, block), 4), round(microns(y, block), 4)),
            "orientation": inst.getOrient(),
        }
    return found


def compare_macros(base, final, names):
    lines = []
    for name in sorted(set(base) | set(final)):
        if name not in final:
            lines.append(f"macro  {name}  missing in {names[1]}")
            continue
        if name not in base:
            lines.append(f"macro  {name}  only in {names[1]}")
            continue
        for key in ("master", "location", "orientation"):
            before, after = base[name][key], final[name][key]
            if before == after:
                continue
            if key == "location":
                before = "(%.3f, %.3f)" % before
                after = "(%.3f, %.3f)" % after
            lines.append(f"macro  {name}  {key} {before} in {names[0]}, {after} in {names[1]}")
    return lines


# -----------------------------------------------------------------------------
# Power straps
# -----------------------------------------------------------------------------

# Every wire shape of a supply net's special wiring counts: stripes, followpin
# rails and the patches on M3. Vias are left out, because they only join the
# shapes and the drop analysis judges them.
def straps(block):
    found = set()
    for net in block.getNets():
        if net.getSigType() not in SUPPLY_TYPES:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                corners = tuple(round(microns(value, block), 4)
                                for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                found.add((net.getName(), box.getTechLayer().getName(), box.getWireShapeType(), corners))
    return found


def describe_strap(strap):
    net, layer, shape, corners = strap
    return f"{net} {layer} {shape} ({corners[0]:.3f}, {corners[1]:.3f}) to ({corners[2]:.3f}, {corners[3]:.3f})"


def compare_straps(base, final, names):
    lines = []
    for strap in sorted(base - final):
        lines.append(f"strap  {describe_strap(strap)}  missing in {names[1]}")
    for strap in sorted(final - base):
        lines.append(f"strap  {describe_strap(strap)}  only in {names[1]}")
    return lines


# -----------------------------------------------------------------------------
# Damaged copy
# -----------------------------------------------------------------------------

def damage(db, block, output, moved, flipped):
    shift = 10 * block.getDbUnitsPerMicron()
    notes = []

    inst = block.findInst(moved)
    if inst is None or not inst.getMaster().isBlock():
        raise RuntimeError(f"{moved} is no macro")
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + shift, y)
    inst.setPlacementStatus(status)
    notes.append(f"{moved} moved 10 um east")

    inst = block.findInst(flipped)
    if inst is None or not inst.getMaster().isBlock():
        raise RuntimeError(f"{flipped} is no macro")
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    location = inst.getLocation()
    orientation = inst.getOrient()
    inst.setOrient("R0" if orientation == "MY" else "MY")
    inst.setLocation(*location)
    inst.setPlacementStatus(status)
    notes.append(f"{flipped} flipped from {orientation} to {inst.getOrient()}")

    # The lowest M9 stripe of the first supply net goes
    candidates = []
    for net in block.getNets():
        if net.getSigType() not in SUPPLY_TYPES:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M9":
                    candidates.append((net.getName(), box.yMin(), box.xMin(), box))
    if not candidates:
        raise RuntimeError("no M9 strap to remove")
    name, _, _, box = min(candidates, key=lambda item: item[:3])
    notes.append(f"{name} M9 strap at y {microns(box.yMin(), block):.3f} removed")
    odb.dbSBox_destroy(box)

    odb.write_db(db, output)
    print(f"damaged copy {output}: " + ", ".join(notes))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("final", nargs="?")
    parser.add_argument("--names", default="base,final", help="labels of the two databases")
    parser.add_argument("--damage", metavar="OUTPUT")
    parser.add_argument("--move", help="macro that the damaged copy moves")
    parser.add_argument("--flip", help="macro that the damaged copy flips")
    args = parser.parse_args()

    try:
        base_db, base_block = read_block(args.base)
        if args.damage:
            if not args.move or not args.flip:
                raise RuntimeError("--damage needs --move and --flip")
            damage(base_db, base_block, args.damage, args.move, args.flip)
            return 0
        if not args.final:
            raise RuntimeError("a second database is needed")
        _, final_block = read_block(args.final)
    except RuntimeError as error:
        print(f"MACRO MATCH FAIL  {error}")
        return 1

    names = args.names.split(",")
    base_macros = macros(base_block)
    base_straps = straps(base_block)
    lines = compare_macros(base_macros, macros(final_block), names)
    lines += compare_straps(base_straps, straps(final_block), names)
    for line in lines:
        print(line)

    # A base without macros or straps has nothing to match, which is no pass
    if not base_macros or not base_straps:
        print(f"MACRO MATCH FAIL  {names[0]} has {len(base_macros)} macros and {len(base_straps)} strap shapes")
        return 1
    if lines:
        print(f"MACRO MATCH FAIL  {len(lines)} differences over {len(base_macros)} macros "
              f"and {len(base_straps):,} strap shapes of {names[0]}")
        return 1
    print(f"MACRO MATCH PASS  {len(base_macros)} macros and {len(base_straps):,} strap shapes equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
