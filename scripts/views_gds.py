# =============================================================================
# views_gds.py   GDS view read back against the block outline
# =============================================================================

import sys

import pya

gds_file = globals().get("gds_file")
reference_file = globals().get("reference")
damage_file = globals().get("damage")

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------

top_name = None
die = None
try:
    with open(reference_file) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "top":
                top_name = fields[1]
            elif fields and fields[0] == "die":
                die = pya.DBox(*(float(value) for value in fields[1:5]))
except (OSError, TypeError, ValueError) as error:
    print(f"VIEWS CHECK FAIL  gds: no reference ({error})")
    sys.exit(1)
if top_name is None or die is None:
    print(f"VIEWS CHECK FAIL  gds: {reference_file} names no top or die")
    sys.exit(1)

layout = pya.Layout()
try:
    layout.read(gds_file)
except Exception as error:
    print(f"VIEWS CHECK FAIL  gds: {gds_file} unreadable ({error})")
    sys.exit(1)

# -----------------------------------------------------------------------------
# Damaged copy
# -----------------------------------------------------------------------------

# The top cell is renamed and one boundary shape reaches 1 um past the die
if damage_file:
    top = layout.top_cells()[0]
    boundary = layout.layer(235, 0)
    top.shapes(boundary).insert(pya.DBox(die.left, die.bottom, die.right + 1.0, die.top))
    top.name = top_name + "_old"
    layout.write(damage_file)
    print(f"damaged copy {damage_file}: top cell {top.name}, boundary 1 um wider")
    sys.exit(0)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

failures = 0


def result(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
    if not passed:
        failures += 1


tops = [cell.name for cell in layout.top_cells()]
result("gds-top", tops == [top_name], f"top cells {', '.join(tops)}, planned {top_name}")

if tops:
    box = layout.top_cells()[0].dbbox()
    tolerance = layout.dbu
    equal = all(abs(a - b) <= tolerance for a, b in ((box.left, die.left), (box.bottom, die.bottom),
                                                        (box.right, die.right), (box.top, die.top)))
    result("gds-box", equal, f"bounding box {box}, die {die}")

if failures:
    print(f"VIEWS CHECK FAIL  {gds_file}: {failures} failed")
    sys.exit(1)
print(f"VIEWS CHECK PASS  {gds_file}")
