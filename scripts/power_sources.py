# ==============================================================================
# power_sources.py   Bump feed points for the static drop analysis
# ==============================================================================

import argparse
import sys

import odb

PAD_PITCH_UM = 40.0
PAD_SIZE_UM = 16.0
POINTS_PER_PAD = 3
RAILS = ("VDD", "VSS")


def strap_centres(block, net_name, layer_name):
    """x of each vertical strap of the net on the layer, with its y span"""
    micron = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"power_sources: net {net_name} missing")
    straps = {}
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() != layer_name:
                continue
            x = (shape.xMin() + shape.xMax()) / 2 / micron
            straps[round(x, 3)] = (shape.yMin() / micron, shape.yMax() / micron)
    if not straps:
        sys.exit(f"power_sources: no {layer_name} strap on {net_name}")
    return straps


def pad_rows(low, high):
    """Pad centres on a 40 um pitch, centred on the strap's span"""
    count = int((high - low - PAD_SIZE_UM) // PAD_PITCH_UM) + 1
    first = (low + high) / 2 - (count - 1) * PAD_PITCH_UM / 2
    return [first + index * PAD_PITCH_UM for index in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    lines = [
        "# " + "=" * 78,
        "# ingot_ips_power.toml   Bump feed points, written by scripts/power_sources.py",
        "# " + "=" * 78,
        "",
        "# Generated from the floorplan's M9 straps. Each rail has 16 um pads on a",
        "# 40 um pitch over its own straps, and each pad feeds the strap at three",
        "# points under it, never the whole strap.",
        "",
        "[power]",
    ]
    step = PAD_SIZE_UM / (POINTS_PER_PAD + 1)
    for rail in RAILS:
        points = []
        for x, (low, high) in sorted(strap_centres(block, rail, args.layer).items()):
            for centre in pad_rows(low, high):
                for index in range(POINTS_PER_PAD):
                    y = centre - PAD_SIZE_UM / 2 + step * (index + 1)
                    points.append(f'["{args.layer}", {x:.3f}, {y:.3f}]')
        lines.append(f"sources.{rail} = [")
        lines.extend(f"  {point}," for point in points)
        lines.append("]")
        print(f"power_sources: {rail} fed at {len(points)} points, {len(points) // POINTS_PER_PAD} pads")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
