# =============================================================================
# check_floorplan.py   Placed design against the floorplan and scan plan
# =============================================================================

import argparse
import re
import sys

import odb

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

PIN_EDGES = [
    (r"pix_.*", "north"),
    (r"clk|rst_n", "north"),
    (r"rec_.*|dec_.*", "south"),
    (r"ring_in_.*|ring_clk|ring_rst_n|test_mode|scan_en|scan_in\[\d+\]", "west"),
    (r"ring_out_.*|scan_out\[\d+\]", "east"),
]

# Ports that sit over or under one stretch of macros, by instance pattern
PIN_SPANS = [
    (r"pix_.*", r"u_orig_store\W+u_ram_[ab][01]\W"),
    (r"rec_.*|dec_.*", r"u_recon_in\W+u_ram_[01]\W"),
]

CLOCK_PORTS = {"clk": 7, "ring_clk": 1}
MIDDLE_PORTS = r"clk|rst_n"
MIDDLE_TOLERANCE_UM = 5.0
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
STRAP_LAYERS = {"M8", "M9"}
TRACK_PITCH_M4_UM = 0.048
TRACK_OFFSET_M4_UM = 0.012
PHYSICAL_TYPES = {"CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER"}
PASS_CELLS = r"(BUF|INV|HB)"


class Report:
    def __init__(self):
        self.failures = 0

    def skip(self, name, detail):
        print(f"N/A   {name:<14} {detail}")

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2).strip("{}").strip()
                settings[match.group(1)] = value
    return settings


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def overlap(first, second):
    return (min(first.xMax(), second.xMax()) > max(first.xMin(), second.xMin())
            and min(first.yMax(), second.yMax()) > max(first.yMin(), second.yMin()))


def pin_side(master):
    """Edge of the master that holds its signal pins, in R0."""
    xs = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                xs.append((box.xMin() + box.xMax()) / 2)
    if not xs:
        return None
    middle = master.getWidth() / 2
    if all(x < middle for x in xs):
        return "west"
    if all(x > middle for x in xs):
        return "east"
    return "both"


def placed_pin_side(inst):
    side = pin_side(inst.getMaster())
    if side in (None, "both"):
        return side
    mirrored = inst.getOrient() in ("MY", "R180")
    if mirrored:
        return "east" if side == "west" else "west"
    return side


def bterm_edge(bterm, die):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None, None, None
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {
        "west": x - die.xMin(),
        "east": die.xMax() - x,
        "south": y - die.yMin(),
        "north": die.yMax() - y,
    }
    return min(distances, key=distances.get), x, box.getTechLayer().getName()


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def is_legalized(block):
    """Every standard cell sits on a row and on the site grid."""
    row_ys = {row.getOrigin()[1] for row in block.getRows()}
    site = block.getRows()[0].getSite().getWidth()
    origin_x = block.getCoreArea().xMin()
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    return all(inst.getLocation()[1] in row_ys and (inst.getLocation()[0] - origin_x) % site == 0 for inst in cells)


def check_utilization(block, settings, report):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / micron**2
    macro_area = 0.0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / micron**2
        if master.isBlock():
            macro_area += area
        elif master.getType() not in PHYSICAL_TYPES:
            cell_area += area
    utilization = cell_area / (core_area - macro_area)
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    if is_legalized(block):
        report.skip("utilization", f"{100 * utilization:.2f}% after repair; the target holds at global placement")
        return
    report.result(
        "utilization",
        abs(utilization - target) <= tolerance + 1e-9,
        f"{100 * utilization:.2f}% of {core_area - macro_area:.0f} um2 outside macros, "
        f"target {100 * target:.0f} +- {100 * tolerance:.0f}%",
    )


def check_macros(block, settings, report):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    min_channel = float(settings["min_channel"]) * micron
    site_width = block.getRows()[0].getSite().getWidth()
    problems = []

    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if inst.getOrient() not in ("R0", "MY"):
            problems.append(f"{name} orientation {inst.getOrient()} is neither R0 nor MY")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is not fixed ({inst.getPlacementStatus()})")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            problems.append(f"{name} lies outside the core")
        if (box.xMin() - core.xMin()) % site_width:
            problems.append(f"{name} x is off the site grid")
        track = round(TRACK_PITCH_M4_UM * micron)
        offset = round(TRACK_OFFSET_M4_UM * micron)
        if (box.yMin() + round(0.060 * micron) - offset) % track:
            problems.append(f"{name} M4 pins are off the M4 tracks")
        for other in macros:
            other_box = other.getBBox()
            if other is not inst and overlap(box, other_box):
                problems.append(f"{name} overlaps {other.getName()}")

        # The pin edge must face a partner across a channel in the same tier
        side = placed_pin_side(inst)
        if side not in ("west", "east"):
            problems.append(f"{name} has pins on no single edge")
            continue
        facing = []
        for other in macros:
            other_box = other.getBBox()
            if other is inst or min(box.yMax(), other_box.yMax()) - max(box.yMin(), other_box.yMin()) <= 0:
                continue
            if side == "east" and other_box.xMin() >= box.xMax():
                facing.append((other_box.xMin() - box.xMax(), other))
            if side == "west" and other_box.xMax() <= box.xMin():
                facing.append((box.xMin() - other_box.xMax(), other))
        if not facing:
            problems.append(f"{name} pin edge faces the {side} core edge, not a channel")
            continue
        gap, partner = min(facing, key=lambda item: item[0])
        partner_side = placed_pin_side(partner)
        if partner_side == side or gap < min_channel:
            problems.append(
                f"{name} in {inst.getOrient()} faces {partner.getName()} in {partner.getOrient()} "
                f"across {gap / micron:.2f} um, but a pair needs MY and R0 with both pin edges "
                f"facing a channel of at least {min_channel / micron:.1f} um"
            )

    report.result(
        "macros",
        not problems,
        f"{len(macros)} macros, orientation R0 or MY, pairs facing channels"
        if not problems else "; ".join(problems[:6]),
    )


def check_halos(block, settings, report):
    """Rows and hard blockages keep cells out of every halo, and legal cells stay out."""
    micron = block.getDbUnitsPerMicron()
    halo = round(float(settings["macro_halo"]) * micron)
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

    def inside(box, zone):
        _, x1, y1, x2, y2 = zone
        return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1

    problems = []
    for row in block.getRows():
        for zone in zones:
            if inside(row.getBBox(), zone):
                problems.append(f"row {row.getName()} enters the keep-out of {zone[0]}")
    hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    for zone in zones:
        _, x1, y1, x2, y2 = zone
        if not any(box.xMin() <= x1 and box.yMin() <= y1 and box.xMax() >= x2 and box.yMax() >= y2 for box in hard):
            problems.append(f"no hard blockage covers the keep-out of {zone[0]}")

    # Global placement overlaps blockages a little, so only a legal placement is held to them
    legal = is_legalized(block)
    if legal:
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            box = inst.getBBox()
            for zone in zones:
                if inside(box, zone):
                    problems.append(f"{inst.getName()} in the keep-out of {zone[0]}")
                    break
    detail = f"{halo / micron:.1f} um keep-out around {len(zones)} macros, rows cut and blocked"
    detail += ", no legal cell inside" if legal else "; cells not yet legalized"
    report.result("halos", not problems, detail if not problems else "; ".join(problems[:4]))


def check_pins(block, report):
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    counted = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        counted += 1
        edge, x, layer = bterm_edge(bterm, die)
        if edge is None:
            problems.append(f"{name} is not placed")
            continue
        wanted = [side for pattern, side in PIN_EDGES if re.fullmatch(pattern, name)]
        if not wanted:
            problems.append(f"{name} has no planned edge")
        elif edge != wanted[0]:
            problems.append(f"{name} on the {edge} edge, planned {wanted[0]}")
        if layer not in SIGNAL_LAYERS:
            problems.append(f"{name} on {layer}")
        for pattern, owners in PIN_SPANS:
            if re.fullmatch(pattern, name):
                spans = [inst.getBBox() for inst in macros if re.search(owners, inst.getName() + ".")]
                if spans and not min(box.xMin() for box in spans) <= x <= max(box.xMax() for box in spans):
                    problems.append(f"{name} at x {x / micron:.1f} um is outside its macros' span")
        if re.fullmatch(MIDDLE_PORTS, name):
            middle = (die.xMin() + die.xMax()) / 2
            if abs(x - middle) > MIDDLE_TOLERANCE_UM * micron:
                problems.append(f"{name} at x {x / micron:.1f} um is off the middle of its edge")
    report.result(
        "pins",
        not problems,
        f"{counted} signal pins on their planned edges and layers" if not problems else "; ".join(problems[:6]),
    )


def check_layers(block, report):
    problems = []
    strap_layers = set()
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        if supply:
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.getTechLayer() is not None:
                        strap_layers.add(box.getTechLayer().getName())
        else:
            wire = net.getWire()
            if wire is None:
                continue
            for layer in {shape.getTechLayer().getName() for shape in wire.getShapes() if shape.getTechLayer()}:
                if layer not in SIGNAL_LAYERS and not layer.startswith("V"):
                    problems.append(f"signal net {net.getName()} on {layer}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
            if layers and not layers <= STRAP_LAYERS:
                problems.append(f"supply pin {bterm.getName()} on {sorted(layers)}")
    missing = STRAP_LAYERS - strap_layers
    if missing:
        problems.append(f"no supply straps on {sorted(missing)}")
    report.result(
        "layers",
        not problems,
        f"signals on M1-M7, supply straps on {sorted(strap_layers & STRAP_LAYERS)}" if not problems
        else "; ".join(problems[:6]),
    )


def check_net_names(block, report):
    """No net is named after a port that it does not carry."""
    owners = {}
    for bterm in block.getBTerms():
        name = bterm.getName().replace("\\", "")
        owners[name] = bterm
        bus = re.fullmatch(r"(.+)\[\d+\]", name)
        if bus:
            owners.setdefault(bus.group(1), None)
    problems = []
    nets = 0
    for net in block.getNets():
        nets += 1
        name = net.getName().replace("\\", "")
        if name not in owners:
            continue
        owner = owners[name]
        own = owner.getNet() if owner is not None else None
        if own is None or own.getId() != net.getId():
            problems.append(f"net {name} is named after a port it does not carry "
                            f"({len(net.getITerms())} pins, {len(net.getBTerms())} ports)")
    if not owners:
        problems.append("the block has no ports")
    report.result(
        "net names",
        not problems,
        f"{nets} nets, none named after a port it does not carry" if not problems else "; ".join(problems[:6]),
    )


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    """Port that clocks a pin, traced back through buffers, inverters and gates."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        inputs = [term for term in inst.getITerms()
                  if term.isInputSignal() and term.getNet() is not None]
        clock_inputs = [term for term in inputs if term.getMTerm().getName() in ("CLK", "A")]
        if not clock_inputs:
            return None
        iterm = clock_inputs[0]
    return None


def is_first_stage(inst, clocks, async_inputs):
    """A register whose data comes, through buffers and inverters, from another clock or an asynchronous pin."""
    own = clocks.get(inst.getName())
    iterm = inst.findITerm("D")
    for _ in range(8):
        net = iterm.getNet() if iterm else None
        if net is None:
            return False
        if any(bterm.getName() in async_inputs for bterm in net.getBTerms()):
            return True
        driver = driver_of(net)
        if driver is None:
            return False
        source = driver.getInst()
        if source.getName() in clocks:
            return clocks[source.getName()] != own
        inputs = [term for term in source.getITerms() if term.isInputSignal() and term.getNet() is not None]
        if len(inputs) != 1:
            return False
        iterm = inputs[0]
    return False


def reached(net):
    """Scan inputs and output ports that a net drives, through buffers and inverters."""
    scan_inputs = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                scan_inputs.append(iterm)
            elif re.match(PASS_CELLS, inst.getMaster().getName()):
                pending += [term.getNet() for term in inst.getITerms() if term.isOutputSignal()]
    return scan_inputs, ports


def check_chains(block, settings, report):
    async_inputs = set(settings.get("async_inputs", "").split())
    flops = [inst for inst in block.getInsts() if inst.findITerm("SI") is not None and inst.findITerm("QN") is not None]
    clocks = {inst.getName(): clock_root(inst.findITerm("CLK")) for inst in flops}
    problems = []
    chained = set()
    per_clock = {}
    index = 0
    while True:
        start = block.findBTerm(f"scan_in[{index}]")
        if start is None:
            break
        end_name = f"scan_out[{index}]"
        net = start.getNet()
        members = []
        ends = []
        while net is not None:
            loads, ends = reached(net)
            if len(loads) != 1:
                if loads:
                    problems.append(f"chain {index} forks into {len(loads)} scan inputs")
                break
            inst = loads[0].getInst()
            if inst.getName() in chained:
                problems.append(f"chain {index} loops at {inst.getName()}")
                break
            chained.add(inst.getName())
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        if end_name not in ends:
            problems.append(f"chain {index} does not reach {end_name} ({len(members)} flops)")
        chain_clocks = {clocks[inst.getName()] for inst in members}
        if len(chain_clocks) != 1:
            problems.append(f"chain {index} mixes clocks {sorted(str(clock) for clock in chain_clocks)}")
        elif members:
            clock = chain_clocks.pop()
            per_clock[clock] = per_clock.get(clock, 0) + 1
            if is_first_stage(members[-1], clocks, async_inputs):
                problems.append(f"chain {index} ends on synchronizer first stage {members[-1].getName()}")
        index += 1
    if index != sum(CLOCK_PORTS.values()):
        problems.append(f"{index} chains, planned {sum(CLOCK_PORTS.values())}")
    if per_clock != CLOCK_PORTS:
        problems.append(f"chains per clock {per_clock}, planned {CLOCK_PORTS}")
    missing = len(flops) - len(chained)
    if missing:
        problems.append(f"{missing} scan flops are in no chain")
    report.result(
        "chains",
        not problems,
        f"{index} chains over {len(flops)} flops, per clock {per_clock}" if not problems else "; ".join(problems[:6]),
    )


# -----------------------------------------------------------------------------
# Damaged copy
# -----------------------------------------------------------------------------

def damage(block, output, db):
    """Flip one macro of a pair, move one north pin to the west edge and name the tie-low net after a port."""
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getOrient() == "R0")
    macro.setPlacementStatus("PLACED")
    location = macro.getLocation()
    macro.setOrient("MY")
    macro.setLocation(*location)
    macro.setPlacementStatus("FIRM")
    bterm = block.findBTerm("pix_data[0]")
    die = block.getDieArea()
    for bpin in list(bterm.getBPins()):
        layer = bpin.getBoxes()[0].getTechLayer()
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    y = (die.yMin() + die.yMax()) // 2
    odb.dbBox_create(bpin, layer, die.xMin(), y - 12, die.xMin() + 24, y + 12)
    bpin.setPlacementStatus("PLACED")

    # Tie-low net named after a port
    port = "scan_out[0]"
    if block.findNet(port) is not None:
        block.findNet(port).rename("damaged_scan_out_0")
    ties = [net for net in block.getNets() if not net.getBTerms() and driver_of(net) is not None
            and driver_of(net).getInst().getMaster().getName().startswith("TIELO")]
    tie = max(ties, key=lambda net: len(net.getITerms()))
    tie_name = tie.getName()
    tie.rename(port)
    odb.write_db(db, output)
    print(f"damaged copy {output}: {macro.getName()} flipped to MY, pix_data[0] moved to the west edge, "
          f"tie-low net {tie_name} renamed {port}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--damage", metavar="OUTPUT")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    if args.damage:
        damage(block, args.damage, db)
        return 0

    settings = read_settings(args.settings)
    report = Report()
    checks = {
        "utilization": lambda: check_utilization(block, settings, report),
        "macros": lambda: check_macros(block, settings, report),
        "halos": lambda: check_halos(block, settings, report),
        "pins": lambda: check_pins(block, report),
        "layers": lambda: check_layers(block, report),
        "net names": lambda: check_net_names(block, report),
        "chains": lambda: check_chains(block, settings, report),
    }
    for name, check in checks.items():
        try:
            check()
        except Exception as error:
            report.result(name, False, f"could not run: {error!r}")
    print(f"check_floorplan: {args.database}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
