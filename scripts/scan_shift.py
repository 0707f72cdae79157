# =============================================================================
# scan_shift.py   Scan chain trace and shift simulation
# =============================================================================

import argparse
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_netlist as gates
from scan_shift_netlist import CheckError, fail

CHAINS = 8
RING_CHAIN = 7
CLOCK_OF_CHAIN = {index: ("ring_clk" if index == RING_CHAIN else "clk") for index in range(CHAINS)}
MACRO_MODELS = ["rtl/sim/fakeram7_64x256.sv", "rtl/sim/fakeram_256x64.sv"]
TESTBENCH = "tests/scan/scan_shift_tb.sv"

# Bits shifted beyond the longest chain, so every chain shows at least this
# many bits of pattern at its output
EXTRA_BITS = 256
PATTERN_SEED = 20261220

# Chains that the failing demonstration breaks, one way each
SI_CHAIN = 2
SE_CHAIN = 5


def base_name(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def is_scan_flop(cell):
    return re.match(r"SDF[HL]x", cell) is not None


# -----------------------------------------------------------------------------
# Trace
# -----------------------------------------------------------------------------

def trace_chain(netlist, functions, index):
    """Walks back from scan_out to scan_in, one driver at a time."""
    net = netlist.port_net(f"scan_out[{index}]")
    flops = []
    inversions = 0
    visited = set()
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, f"net {net} has no driver"
        name, pin = driver
        if name == "port":
            if pin != f"scan_in[{index}]":
                return None, f"reaches port {pin}"
            break
        if name in visited:
            return None, f"loops at {name}"
        visited.add(name)
        cell = netlist.instances[name][0]
        if is_scan_flop(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = netlist.net_of(name, "SI")
        elif functions.get(base_name(cell)) in ("buf", "not") and len(netlist.instances[name][1]) == 2:
            inversions += functions[base_name(cell)] == "not"
            net = next(netlist.net_of(name, pin_name) for pin_name in netlist.instances[name][1] if pin_name != pin)
        else:
            return None, f"net {net} is driven by {name}/{pin} ({cell})"
        if net is None:
            return None, f"{name} has no single-bit input"
    flops.reverse()
    return {"flops": flops, "parity": inversions % 2}, None


def clock_root(netlist, functions, net, cache):
    """Clock port behind a pin, through buffers, inverters and clock gates."""
    path = []
    root = None
    while True:
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            break
        name, pin = driver
        if name == "port":
            root = pin
            break
        cell, pins = netlist.instances[name]
        base = base_name(cell)
        if base.startswith("ICG") and pin == "GCLK":
            net = netlist.net_of(name, "CLK")
        elif functions.get(base) in ("buf", "not") and len(pins) == 2:
            net = next(netlist.net_of(name, pin_name) for pin_name in pins if pin_name != pin)
        else:
            break
        if net is None or len(path) > 64:
            break
    for step in path:
        cache[step] = root
    return root


def trace_all(netlist, functions):
    chains = {}
    problems = {}
    for index in range(CHAINS):
        chain, problem = trace_chain(netlist, functions, index)
        if chain:
            chains[index] = chain
        else:
            problems[index] = problem

    # Every scan flop on exactly one chain, and each chain on its own clock
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if is_scan_flop(cell)}
    owner = {}
    for index, chain in chains.items():
        for name in chain["flops"]:
            if name in owner:
                problems[index] = f"shares {name} with chain {owner[name]}"
            owner[name] = index
    cache = {}
    for index, chain in chains.items():
        roots = {}
        for name in chain["flops"]:
            root = clock_root(netlist, functions, netlist.net_of(name, "CLK"), cache)
            roots[root] = roots.get(root, 0) + 1
        chain["clocks"] = roots
        if index not in problems and set(roots) != {CLOCK_OF_CHAIN[index]}:
            problems[index] = "clocked by " + ", ".join(f"{root} ({count})" for root, count in sorted(roots.items(), key=str))
    orphans = sorted(scan_flops - set(owner))
    return chains, problems, scan_flops, orphans


# -----------------------------------------------------------------------------
# Failing demonstration
# -----------------------------------------------------------------------------

def damage(text, netlist, functions, chains):
    """Two faults: a scan input on a functional net, and a scan enable tied low."""
    if SI_CHAIN not in chains or SE_CHAIN not in chains:
        fail("the chains to be damaged cannot be traced in the original netlist")

    # The D net must come from logic, so that the trace cannot pass through it
    flops = chains[SI_CHAIN]["flops"]
    victim = functional = None
    for name in flops[len(flops) // 2:]:
        net = netlist.net_of(name, "D")
        driver = netlist.drivers.get(net) if net else None
        if driver and driver[0] != "port":
            cell = base_name(netlist.instances[driver[0]][0])
            if not is_scan_flop(cell) and functions.get(cell) not in ("buf", "not"):
                victim, functional = name, net
                break
    if victim is None:
        fail(f"no flop in the second half of chain {SI_CHAIN} has a D net driven by logic")
    text = gates.reconnect_pin(text, victim, "SI", netlist.text_name(functional))
    print(f"damage: chain {SI_CHAIN}, SI of {victim} moved to its own D net")

    flops = chains[SE_CHAIN]["flops"]
    victim = flops[len(flops) // 3]
    text = gates.reconnect_pin(text, victim, "SE", "1'b0")
    print(f"damage: chain {SE_CHAIN}, SE of {victim} tied low")
    return text


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def write_pattern(path, cycles):
    generator = random.Random(PATTERN_SEED)
    rows = [[generator.getrandbits(1) for chain in range(CHAINS)] for cycle in range(cycles)]
    with open(path, "w") as handle:
        for row in rows:
            handle.write("".join(str(row[chain]) for chain in reversed(range(CHAINS))) + "\n")
    return rows


def simulate(out_dir, netlist_path, cell_models, cycles, simulator, threads, timeout):
    pattern_path = os.path.join(out_dir, "pattern.txt")
    rows = write_pattern(pattern_path, cycles)
    sources = [TESTBENCH, cell_models] + MACRO_MODELS + [netlist_path]
    log_path = os.path.join(out_dir, "simulation.log")
    plusargs = [f"+pattern={pattern_path}", f"+cycles={cycles}"]
    if simulator == "verilator":
        gates.require_tool("verilator")
        build = os.path.join(out_dir, "verilator")
        gates.run_logged(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                          "-Wno-TIMESCALEMOD", "-j", str(threads), "--top-module", "scan_shift_tb", "-Mdir", build]
                         + sources, os.path.join(out_dir, "compile.log"), timeout)
        gates.run_logged([os.path.join(build, "Vscan_shift_tb")] + plusargs, log_path, timeout)
    else:
        gates.require_tool("iverilog")
        gates.require_tool("vvp")
        image = os.path.join(out_dir, "scan_shift.vvp")
        gates.run_logged(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"] + sources,
                         os.path.join(out_dir, "compile.log"), timeout)
        gates.run_logged(["vvp", "-n", image] + plusargs, log_path, timeout)

    outputs = {}
    done = False
    with open(log_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.fullmatch(r"OUT (\d+) ([01xzXZ]{8})", line)
            if match:
                outputs[int(match.group(1))] = match.group(2).lower()[::-1]
            elif re.fullmatch(rf"DONE {cycles}", line):
                done = True
            elif re.match(r"\S+:\d+: \$finish called at", line) or re.match(r"- (S i m u l a t i o n|Verilator:|\S+:\d+: Verilog \$finish)", line):
                continue
            else:
                fail(f"unparsed simulation line: {line!r} (see {log_path})")
    if not done or sorted(outputs) != list(range(cycles + 1)):
        fail(f"simulation ended early: {len(outputs)} of {cycles + 1} samples (see {log_path})")
    return rows, outputs


def judge_chain(index, chain, rows, outputs, cycles, four_state):
    length = len(chain["flops"])
    parity = chain["parity"]
    stream = [outputs[cycle][index] for cycle in range(cycles + 1)]
    sent = [str(rows[cycle][index] ^ parity) for cycle in range(cycles)]
    # Flops start at X in Icarus, so nothing known can leave before the first bit
    early = [cycle for cycle in range(min(length, cycles + 1)) if four_state and stream[cycle] in "01"]
    wrong = [cycle for cycle in range(length, cycles + 1) if stream[cycle] != sent[cycle - length]]
    checked = cycles + 1 - length
    if not early and not wrong:
        return True, f"{checked} bits out after {length} cycles"
    detail = []
    if early:
        detail.append(f"known value at cycle {early[0]}, before the first bit could arrive")
    if wrong:
        detail.append(f"{len(wrong)} of {checked} bits wrong, first at cycle {wrong[0]}")
    return False, ", ".join(detail)


def measured_delay(index, rows, outputs, cycles):
    """Delay and parity at which the output best follows the input, for diagnosis."""
    stream = [outputs[cycle][index] for cycle in range(cycles + 1)]
    best = None
    for delay in range(1, cycles - EXTRA_BITS // 2):
        for parity in (0, 1):
            span = range(delay, cycles + 1)
            matches = sum(stream[cycle] == str(rows[cycle - delay][index] ^ parity) for cycle in span)
            if best is None or matches * best[2] > best[3] * len(span):
                best = (delay, parity, len(span), matches)
    if best is None:
        return "no delay measured"
    delay, parity, total, matches = best
    return f"best match {matches} of {total} bits at {delay} cycles, parity {parity}"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a stitched netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--database", help="placed database to write the netlist from")
    source.add_argument("--netlist", help="stitched Verilog netlist")
    parser.add_argument("--out", required=True, help="folder for the run")
    parser.add_argument("--damage", action="store_true", help="break two chains in a copy of the netlist first")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator",
                        help="Verilator (two-state, fast) or Icarus (four-state, about ten minutes)")
    parser.add_argument("--threads", type=int, default=3, help="jobs for the Verilator build")
    parser.add_argument("--timeout", type=int, default=1800, help="limit for each tool run, in seconds")
    arguments = parser.parse_args()

    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.database:
        netlist_path = os.path.join(arguments.out, "netlist.v")
        gates.write_netlist(arguments.database, netlist_path, arguments.out, arguments.timeout)
        print(f"netlist: {netlist_path}, written from {arguments.database}")
    else:
        netlist_path = arguments.netlist
        if not os.path.isfile(netlist_path):
            fail(f"netlist {netlist_path} is missing")
        print(f"netlist: {netlist_path}")

    cell_models = os.path.join(arguments.out, "cells.v")
    directions, functions = gates.write_cell_models(cell_models, arguments.simulator)
    directions.update(gates.macro_directions(MACRO_MODELS))
    netlist = gates.Netlist(netlist_path, directions)

    if arguments.damage:
        chains, problems, scan_flops, orphans = trace_all(netlist, functions)
        with open(netlist_path) as handle:
            text = damage(handle.read(), netlist, functions, chains)
        netlist_path = os.path.join(arguments.out, "damaged.v")
        with open(netlist_path, "w") as handle:
            handle.write(text)
        netlist = gates.Netlist(netlist_path, directions)

    chains, problems, scan_flops, orphans = trace_all(netlist, functions)
    if not scan_flops:
        fail("the netlist holds no scan flops")
    lengths = [len(chain["flops"]) for chain in chains.values()]
    cycles = max(lengths, default=0) + EXTRA_BITS
    print(f"trace: {len(scan_flops)} scan flops, {sum(lengths)} on {len(chains)} traced chains, {len(orphans)} on none")
    print(f"shift: {cycles} cycles at 100 MHz in {arguments.simulator}, pattern seed {PATTERN_SEED}")

    rows, outputs = simulate(arguments.out, netlist_path, cell_models, cycles, arguments.simulator,
                             arguments.threads, arguments.timeout)

    failures = 0
    print()
    print(f"{'Chain':<7}{'Clock':<10}{'Length':>7}  {'Parity':<11}Result")
    for index in range(CHAINS):
        chain = chains.get(index)
        if index in problems:
            passed, detail = False, problems[index]
            if not chain:
                detail = "cannot be traced: " + detail
        else:
            passed, detail = judge_chain(index, chain, rows, outputs, cycles, arguments.simulator == "icarus")
        if not passed:
            failures += 1
            detail += "; " + measured_delay(index, rows, outputs, cycles)
        length = str(len(chain["flops"])) if chain else "-"
        parity = ("inverting" if chain["parity"] else "true") if chain else "-"
        print(f"{index:<7}{CLOCK_OF_CHAIN[index]:<10}{length:>7}  {parity:<11}{'PASS' if passed else 'FAIL'}  {detail}")
    if orphans:
        failures += 1
        shown = ", ".join(orphans[:5]) + (" ..." if len(orphans) > 5 else "")
        print(f"FAIL  {len(orphans)} scan flops on no chain: {shown}")
    print()
    elapsed = time.time() - started
    if failures:
        print(f"SCAN SHIFT FAIL ({failures} problems, {elapsed:.0f} s)")
        return 1
    print(f"SCAN SHIFT PASS (8 chains, {sum(lengths)} flops, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN SHIFT ERROR: {error}")
        sys.exit(2)
