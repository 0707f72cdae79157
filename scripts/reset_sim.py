# =============================================================================
# reset_sim.py   Four-state reset simulation of a gate netlist
# =============================================================================

# Icarus Verilog runs the netlist only. Icarus 13 stops on the RTL with
# "unpacked array parameters are not supported yet" (ips_engine_reference,
# ips_engine_cost, ips_search_store), "packed array parameters are not
# supported yet" and a syntax error on an assignment pattern to an array
# (ips_repair_candidate).

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_netlist as gates
from scan_shift_netlist import CheckError, fail

MACRO_MODELS = ["rtl/sim/fakeram7_64x256.sv", "rtl/sim/fakeram_256x64.sv"]
TESTBENCH = "tests/reset/reset_sim_tb.sv"
CORE_OUTPUTS = ("pix_ready", "rec_ready", "dec_valid")

# Interface 2.5: a port flop enters reset at the third rising edge after its
# reset pin falls and leaves it no earlier than the third after it rises.
# pix_ready also falls at the fourth clk edge after ring_rst_n falls and
# rises no earlier than the eighth after it rises.
ENTRY_EDGE = 3
RING_ENTRY_EDGE = 4
RING_LEAVE_EDGE = 8
RING_SYNC_FLOP = r"u_config_sync\.u_ring_reset_sync\.stage_first"


def base_name(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


# -----------------------------------------------------------------------------
# Failing demonstration
# -----------------------------------------------------------------------------

def output_flop(netlist, functions, port):
    net = netlist.port_net(port)
    for step in range(16):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            break
        name, pin = driver
        cell, pins = netlist.instances[name]
        if re.match(r"(DFF|SDF)", cell) and pin in ("Q", "QN"):
            return name, pin
        if functions.get(base_name(cell)) not in ("buf", "not") or len(pins) != 2:
            break
        net = next(netlist.net_of(name, other) for other in pins if other != pin)
    fail(f"no flop found behind {port}")


def damage(text, netlist, functions, port):
    """The flop behind the port keeps its own value, as one without reset would."""
    if port == "ring_rst_n":
        return damage_ring_sync(text, netlist)
    flop, pin = output_flop(netlist, functions, port)
    output = netlist.text_name(netlist.net_of(flop, pin))
    hold = "reset_hold_net"
    cell = "INVx1_ASAP7_75t_R" if pin == "QN" else "BUFx2_ASAP7_75t_R"
    text = gates.reconnect_pin(text, flop, "D", hold)
    text = gates.add_cell(text, f"  wire {hold};", f"  {cell} reset_hold_cell (.A({output}), .Y({hold}));")
    print(f"damage: {flop} behind {port} holds its own value")
    return text


def damage_ring_sync(text, netlist):
    """The core's synchronizer of ring_rst_n sees the ring released at all times."""
    flops = [name for name, (cell, pins) in netlist.instances.items()
             if re.match(r"(DFF|SDF)", cell) and re.match(RING_SYNC_FLOP, name)]
    if len(flops) != 1:
        fail(f"{len(flops)} flops match {RING_SYNC_FLOP}")
    text = gates.reconnect_pin(text, flops[0], "D", "1'b1")
    print(f"damage: {flops[0]} takes 1 instead of ring_rst_n")
    return text


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------

def read_log(path):
    clk = {}
    ring = {}
    events = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.fullmatch(r"CLK (\d+) ([01]) ([01xz]) ([01xz]) ([01xz]) (\d+)", line)
            if match:
                clk[int(match.group(1))] = dict(zip(("rst_n",) + CORE_OUTPUTS + ("dec_data_unknown",), match.groups()[1:]))
                continue
            match = re.fullmatch(r"RING (\d+) ([01]) ([01xz]) (\d+)", line)
            if match:
                ring[int(match.group(1))] = dict(zip(("ring_rst_n", "ring_out_valid", "ring_data_unknown"), match.groups()[1:]))
                continue
            match = re.fullmatch(r"EVENT (\w+) (\d+) (\d+)", line)
            if match:
                events.append((match.group(1), int(match.group(2)), int(match.group(3))))
                continue
            if re.match(r"\S+:\d+: \$finish called at", line) or line.startswith("VCD info"):
                continue
            fail(f"unparsed simulation line: {line!r} (see {path})")
    if not events or events[-1][0] != "end":
        fail(f"simulation ended before its last event (see {path})")
    for samples, name in ((clk, "clk"), (ring, "ring_clk")):
        if sorted(samples) != list(range(1, len(samples) + 1)):
            fail(f"{name} samples are missing from {path}")
    return clk, ring, events


def windows(events, domain, edge_index, entry=ENTRY_EDGE, leave=ENTRY_EDGE):
    """Edges at which a domain's ports must be held in reset."""
    spans = []
    asserted = None
    for name, clk_edge, ring_edge in events:
        edge = clk_edge if edge_index == 1 else ring_edge
        if name == f"assert_{domain}":
            asserted = edge
        elif name == f"release_{domain}":
            spans.append((asserted + entry, edge + leave - 1))
    return spans


def judge(clk, ring, events):
    results = []
    core_spans = windows(events, "core", 1)
    ring_spans = windows(events, "ring", 2)
    if len(core_spans) != 2 or len(ring_spans) != 2:
        fail("the simulation did not apply two resets of each domain")
    last_clk = max(clk)
    last_ring = max(ring)

    # Held at 0 from the third edge after each reset falls to the third after it rises
    for port in CORE_OUTPUTS:
        bad = [edge for start, end in core_spans for edge in range(start, end + 1) if clk[edge][port] != "0"]
        results.append((port, "0 in reset", not bad,
                        f"{sum(end - start + 1 for start, end in core_spans)} edges" if not bad
                        else f"{clk[bad[0]][port]} at clk edge {bad[0]}"))
    bad = [edge for start, end in ring_spans for edge in range(start, end + 1) if ring[edge]["ring_out_valid"] != "0"]
    results.append(("ring_out_valid", "0 in reset", not bad,
                    f"{sum(end - start + 1 for start, end in ring_spans)} edges" if not bad
                    else f"{ring[bad[0]]['ring_out_valid']} at ring_clk edge {bad[0]}"))

    # No pixel beat while the ring registers may be undefined
    held_spans = windows(events, "ring", 1, RING_ENTRY_EDGE, RING_LEAVE_EDGE)
    bad = [edge for start, end in held_spans for edge in range(start, end + 1) if clk[edge]["pix_ready"] != "0"]
    results.append(("pix_ready", "0 in ring reset", not bad,
                    f"{sum(end - start + 1 for start, end in held_spans)} edges" if not bad
                    else f"{clk[bad[0]]['pix_ready']} at clk edge {bad[0]}"))

    # Known from the first reset's entry to the end of the run
    for port in CORE_OUTPUTS:
        bad = [edge for edge in range(core_spans[0][0], last_clk + 1) if clk[edge][port] not in "01"]
        results.append((port, "known", not bad,
                        f"clk edges {core_spans[0][0]} to {last_clk}" if not bad
                        else f"{clk[bad[0]][port]} at clk edge {bad[0]}"))
    bad = [edge for edge in range(ring_spans[0][0], last_ring + 1) if ring[edge]["ring_out_valid"] not in "01"]
    results.append(("ring_out_valid", "known", not bad,
                    f"ring_clk edges {ring_spans[0][0]} to {last_ring}" if not bad
                    else f"{ring[bad[0]]['ring_out_valid']} at ring_clk edge {bad[0]}"))

    # Idle values with no beat offered and the ring quiet
    for port in ("rec_ready", "dec_valid"):
        bad = [edge for edge in range(core_spans[0][0], last_clk + 1) if clk[edge][port] != "0"]
        results.append((port, "idle 0", not bad, "no decision offered" if not bad
                        else f"{clk[bad[0]][port]} at clk edge {bad[0]}"))
    bad = [edge for edge in range(ring_spans[0][0], last_ring + 1) if ring[edge]["ring_out_valid"] != "0"]
    results.append(("ring_out_valid", "idle 0", not bad, "no ring word offered" if not bad
                    else f"{ring[bad[0]]['ring_out_valid']} at ring_clk edge {bad[0]}"))
    risen = [edge for edge in range(core_spans[0][1] + 1, last_clk + 1) if clk[edge]["pix_ready"] == "1"]
    results.append(("pix_ready", "rises", bool(risen),
                    f"first at clk edge {risen[0]}, after the configuration load" if risen else "never 1 after the release"))

    # The second core reset starts one edge after pix_ready was 1. The port
    # takes a beat every other cycle, so it must be 1 again at the second edge
    # and then fall at the third.
    start = core_spans[1][0]
    second = clk[start - 1]["pix_ready"]
    before = clk[start - 3]["pix_ready"]
    results.append(("pix_ready", "third edge", before == "1" and second == "1",
                    f"1 at edges {start - 3} and {start - 1}, 0 from edge {start}" if before == "1" and second == "1"
                    else f"{before} at edge {start - 3}, {second} at edge {start - 1}"))
    return results


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a gate netlist with Icarus Verilog.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate netlist")
    source.add_argument("--database", help="placed database to write the netlist from")
    parser.add_argument("--out", required=True, help="folder for the run")
    parser.add_argument("--order", choices=("together", "shortest"), default="together",
                        help="power-up reset: both pins released together, or rst_n after its shortest pulse")
    parser.add_argument("--damage", metavar="PORT",
                        help="remove the reset of the flop behind this port in a copy first, or for ring_rst_n "
                             "tie the core's ring reset synchronizer to 1")
    parser.add_argument("--timeout", type=int, default=900, help="limit for each tool run, in seconds")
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
    gates.require_tool("iverilog")
    gates.require_tool("vvp")

    cell_models = os.path.join(arguments.out, "cells.v")
    directions, functions = gates.write_cell_models(cell_models)
    directions.update(gates.macro_directions(MACRO_MODELS))
    netlist = gates.Netlist(netlist_path, directions)
    flops = sum(1 for cell, pins in netlist.instances.values() if re.match(r"(DFF|SDF)", cell))
    print(f"netlist: {len(netlist.instances)} cells, {flops} flops, all starting at X with the SRAM contents")

    if arguments.damage:
        with open(netlist_path) as handle:
            text = damage(handle.read(), netlist, functions, arguments.damage)
        netlist_path = os.path.join(arguments.out, "damaged.v")
        with open(netlist_path, "w") as handle:
            handle.write(text)

    image = os.path.join(arguments.out, "reset_sim.vvp")
    gates.run_logged(["iverilog", "-g2012", "-o", image, "-s", "reset_sim_tb", TESTBENCH, cell_models]
                     + MACRO_MODELS + [netlist_path], os.path.join(arguments.out, "compile.log"), arguments.timeout)
    log_path = os.path.join(arguments.out, "simulation.log")
    gates.run_logged(["vvp", "-n", image, f"+order={arguments.order}"], log_path, arguments.timeout)

    clk, ring, events = read_log(log_path)
    results = judge(clk, ring, events)
    print()
    print(f"{'Output':<16}{'Check':<17}Result")
    failures = 0
    for port, check, passed, detail in results:
        failures += not passed
        print(f"{port:<16}{check:<17}{'PASS' if passed else 'FAIL'}  {detail}")
    print()
    print(f"not judged: dec_data has {clk[max(clk)]['dec_data_unknown']} unknown bits and ring_out_data "
          f"{ring[max(ring)]['ring_data_unknown']} at the end of the run")
    elapsed = time.time() - started
    if failures:
        print(f"RESET SIM FAIL ({failures} of {len(results)} checks, {elapsed:.0f} s)")
        return 1
    print(f"RESET SIM PASS ({len(results)} checks, {len(clk)} clk and {len(ring)} ring_clk edges, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"RESET SIM ERROR: {error}")
        sys.exit(2)
