# =============================================================================
# views_reference.py   Port reference and timing wrapper for view checks
# =============================================================================

import argparse
import os
import re
import sys

import odb

FLOP = ("DFFHQNx1_ASAP7_75t_L", "CLK", "D", "QN")
SUPPLY_TYPES = ("POWER", "GROUND")


def is_physical_only(master):
    return not master.isBlock() and all(mterm.getSigType() in SUPPLY_TYPES for mterm in master.getMTerms())


# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------

def port_entries(block):
    entries = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        connected = net is not None and any(True for _ in net.getITerms())
        use = bterm.getSigType().lower() if bterm.getSigType() in SUPPLY_TYPES else "signal"
        entries.append((bterm.getName(), bterm.getIoType().lower(), use, "connected" if connected else "open"))
    return sorted(entries)


def write_reference(block, database, registered, path):
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    cells = 0
    physical = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_physical_only(master):
            physical[master.getName()] = physical.get(master.getName(), 0) + 1
        else:
            cells += 1
    with open(path, "w") as handle:
        handle.write(f"# Written by scripts/views_reference.py from {database}\n")
        handle.write(f"top {block.getName()}\n")
        handle.write("die " + " ".join(f"{value / micron:.4f}"
                                       for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())) + "\n")
        handle.write(f"cells {cells}\n")
        handle.write(f"physical {sum(physical.values())} {' '.join(sorted(physical))}\n")
        for name, clock in registered:
            handle.write(f"registered {name} {clock}\n")
        for entry in port_entries(block):
            handle.write("port " + " ".join(entry) + "\n")
    return cells, sum(physical.values())


# -----------------------------------------------------------------------------
# Wrapper
# -----------------------------------------------------------------------------

def buses(entries):
    """Signal ports grouped by base name, with the bit range of each bus."""
    found = {}
    for name, direction, use, _ in entries:
        if use != "signal":
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        found.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            found[base]["bits"].append(bit)
    return found


def write_wrapper(block, registered, path):
    top = block.getName()
    ports = buses(port_entries(block))
    cell, clock_pin, data_pin, output_pin = FLOP
    for name, clock in registered:
        if name not in ports or ports[name]["bits"] or clock not in ports:
            raise RuntimeError(f"{name} on {clock} is no scalar port of {top}")

    lines = [f"module {top}_wrapper ({', '.join(sorted(ports))});"]
    for name in sorted(ports):
        bits = ports[name]["bits"]
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {ports[name]['direction']} {width}{name};")
    lines.append("")

    inner = {}
    for name, clock in registered:
        inner[name] = f"{name}_inner"
        lines.append(f"  wire {inner[name]};")
        if ports[name]["direction"] == "input":
            source, sink = name, inner[name]
        else:
            source, sink = inner[name], name
        lines.append(f"  {cell} wrap_{name} (.{clock_pin}({clock}), .{data_pin}({source}), .{output_pin}({sink}));")
    lines.append("")

    connections = [f"    .{name}({inner.get(name, name)})" for name in sorted(ports)]
    lines.append(f"  {top} u_block (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--registered", default="", help="PORT:CLOCK pairs that get a wrapper flop")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"views reference: {args.database} does not exist")
        return 1
    registered = [tuple(item.split(":")) for item in args.registered.split()]
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    os.makedirs(args.out, exist_ok=True)
    try:
        cells, physical = write_reference(block, args.database, registered, os.path.join(args.out, "reference.txt"))
        write_wrapper(block, registered, os.path.join(args.out, "wrapper.v"))
    except RuntimeError as error:
        print(f"views reference: {error}")
        return 1
    print(f"views reference: {block.getName()}, {len(block.getBTerms())} ports, {cells} cells, "
          f"{physical} physical-only, {len(registered)} registered ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
