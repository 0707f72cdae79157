# Ingot-IPS

Ingot-IPS is the HEVC intra partition search engine of an encoder SoC. For
every 64x64 CTU it chooses the luma quadtree and one intra mode for each
coding unit, from the upper 8 bits of Main10 samples. Three depth engines
cost every 32x32, 16x16 and 8x8 unit in seven modes by Hadamard SATD, a
compare tree picks each unit's mode and each node's split, and a repair pass
costs the winner and its two neighbouring angular modes again from
reconstructed samples before the decision goes to the transform block. It is
one flat block on ASAP7 at 1.125 GHz with 16 SRAM macros, built in two
revisions (base, and final with the most-probable-mode rate) in one outline
with the same pins.

![Routed layout of the frozen base revision (run 024)](runs/route_base.png)

![Placement of the frozen base revision with SLVT repair (run 025)](runs/place_base.png)

The base revision is not signed off. Its RTL is frozen at commit 6916ef0
(runs/023), and the misses known from the flow stand in signoff/pending.

## Targets and results

The table below holds the targets of the specification against the measured
results of the base revision. Each row names the run or commit that its
figure comes from. Run 024 took the frozen RTL to a GDS, with one pass of
the detailed router, and the whole sign-off run was made on that GDS. Runs
025 to 030 came after it: SLVT in timing repair, the gate enables from
flops merged after the freeze, and one free site beside every cell, taken
to the tree and to global routing.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Sustained CTU interval | at most 4,096 cycles | 3,708 cycles | bench run `workload`, 599566e | met (RTL) |
| Repair latency of an 8x8 unit | at most 24 cycles | 17 cycles (23 for a CTU's first unit, unit bench) | every bench run, 599566e | met (RTL) |
| Longest single CTU interval | stated, not bound | 8,214 cycles (3,710 in `workload`) | bench run `stalls`, 599566e | stated |
| Core clock at SS, 0.63 V, 100 C | 888.8 ps, WNS >= 0 (placement within about 5%, -44 ps) | -2.6 ps after placement with SLVT repair (runs/025, 1760495); -39.8 ps after the tree and -109.1 ps at global route with the gate enables from flops (runs/027, 031); -279.5 ps routed and extracted with the earlier RTL and placement (runs/024, 6916ef0) | runs/025, 027, 031, 024 | placement met, tree and routed open |
| Hold at FF | WNS >= 0 | -22.1 ps routed and extracted (frozen RTL) | runs/024 | open |
| Clock tree | skew allowance 30 ps, port flops within 30 ps of the mean | insertion 533 ps, register spread 240 ps at SS; 1 port flop outside 30 ps at SS (-38.2 ps), 26 at FF (up to +30.8 ps); SRAM clock lead -48 to +39 ps against the planned 40 to 50 | `make clock-tree` on run 024 | open |
| Cells | about 101,500 (planned size corrected from the first estimate of 48,000; LANES 8) | 101,756 placed (LANES 8), 125,274 after the tree, hold repair and global route | runs/022, runs/024 | open, about twice the estimate |
| Utilization at global placement | 50% (base) | 50.08% | runs/023 | met |
| Outline | 3:1 | core 382.32 x 129.60 um (2.95:1), die 386.64 x 133.92 um, 51,778.8 um2, fixed at RTL freeze | runs/023, 6916ef0 | met |
| Signal layers | M1 to M7, power M8 and M9 | signals on M2 to M7, grid to M9; 56,592 router violations open after one pass (runs/024), 55,303 after the first pass of run 028, whose passes took 38 to 45 minutes each | runs/024, runs/028 | open |
| SLVT share | at most 35% | 4.11% of 101,710 placed cells (SLVT in timing repair only) | `scripts/slvt_share.py` on 3_place.odb of run 025 | met |
| Static IR drop | at most 3% per rail | 2.24% on VDD, 1.55% on VSS | `make signoff`, runs/024 | met |
| Coverage | 90% of lines and branches | 99.65% of lines, 99.40% of branches | `make coverage`, 2d30d31 | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 13 of 20 since the gate enables from flops; every control survivor changes no output at the ports | runs/027 (8e6f1b6) | open (control) |
| Scan | eight chains, west to east, no mixed clocks | seven chains of 2,415 to 2,418 flops on `clk`, one of 150 on `ring_clk`, all shift | `make scan-shift` on 4_cts.odb of run 024 | met |
| Reset | no control output unknown after reset | none unknown on the synthesized and clock-tree netlists (13 checks) | `make reset-sim` on run 024 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 21 checks passed (goals among them); rtl, routing, drc, lvs, slack, clocks and electrical open, each a row of signoff/pending | `signoff run ... --record` after `make signoff`, runs/024 (6916ef0), runs/signoff.csv | open |

## What is closed and what is open

Closed: the specification and interface (doc/), the bit-exact reference
model and its twelve bench cases (model/, tests/cases/), the full-size RTL
of every unit (rtl/), the self-checking top-level testbench (tb/, 12 runs,
all passing against the model, about 20 s together), unit benches for every
major module (tests/unit/), constraints for the functional and shift modes
(constraints/), and the flow from synthesis to GDS (flow/): floorplan, power
grid, scan stitching, placement, clock trees with the SRAMs clocked one
buffer level ahead of their wrapper flops, global and detailed routing,
fill, GDS and an ECO stage.

Open:

- RTL freeze is declared at commit 6916ef0 (runs/023). Later RTL changes
  need a reason from a report, a review finding or a failing test. The
  clock-gate enables from flops (runs/021) came in after it (runs/027),
  because the gate enables set the worst paths after the tree (-158.5 ps in
  runs/026). The control mutants then fall to 13 of 20, one short of the
  bar, and the seven survivors change nothing at the ports (runs/027).
- Placed timing at SS is within 3 ps of the period (runs/025), with SLVT
  cells in timing repair only and a second repair after legalization. With
  the gate enables from flops no gate enable fails after the tree, which
  ends at -39.8 ps (runs/027), and at -80.6 ps with the cell padding of
  runs/030. Its global route is at -109.1 ps and -6,610 ps TNS with no
  overflow (runs/031), against -164.8 ps and -116,125 ps before the change
  (runs/028).
  The routed timing of run 024 comes from the earlier RTL and placement and
  is not met.
- The netlist holds about 101,500 cells, twice the first estimate of
  48,000 (runs/004), which is now the planned size. Hold repair added 15,000 to 18,000 buffers on scan paths that cross the
  tree's spread (runs/012, 020).
- The frozen RTL reached a GDS (runs/024) with one pass of the detailed
  router, which left 56,592 violations at 61% utilization; hold buffers on
  scan paths across the tree's spread take utilization from 53% to 61%.
  The whole sign-off run of that GDS (`make signoff`) ended with SIGNOFF
  FAIL, and with its record written SIGNOFF OPEN: every check that failed
  or stays open is a row of signoff/pending with its figure.
- The router does not yet converge in the time of a session. Its first
  pass took 38 minutes and left 55,303 violations, half of them on M2 beside
  cell pins, and its second pass ran at 45 minutes (runs/028). Run 030
  kept a free site beside every cell for pin access. It cost 40.8 ps after
  the tree, 19% more wire and an incremental global route that did not
  end within an hour, so it was taken out of the flow again (branch
  `route-pad`).
- The pixel port's data flops sit behind a gate of their own since the gate
  enables from flops, and reach +138.0 ps from the mean clock arrival at SS
  (runs/030), which the port-flop step of the tree stage cannot pull in.
  Clock pins on a wide leaf of a depth engine's reference gate read up to
  107 ps of slew at TT (runs/024).
- The sign-off command's rtl check gives no partner to 1,724 registers
  that synthesis merged or renamed, although its help says such registers
  are handled (runs/029). It stands in signoff/pending as a `tool:` row,
  and the project's own `make rtl-proof` stands in for it. That proof
  settles every output and SRAM input given the register pairs, but 1,121
  pairs behind state registers that synthesis re-encoded stay open, so it
  fails too and has a row of its own.
- The final revision's MPM rate is written in the compare tree and the
  repair (`FINAL` parameter) and unit-tested, but not yet built or run
  through the top-level bench.
- The core holds its configuration while `ring_rst_n` is low (commit
  8866b43), which only the unit bench `ips_config_sync` and
  `make reset-sim-shortest` see. The top-level bench offers no beat before
  the ring has released, so a control mutant of that term would survive it.

## Using it

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy, all as installed on the ASAP7
machine, with the platform in `$FLOW_HOME`. The design is flat, so the
sign-off command's timing is already flat timing and no separate flat
analysis is needed.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, unit benches, sign-off lock, design, bench and mutants, flow through global placement with its constraint and floorplan checks, early sign-off |
| `make signoff` | Builds everything to GDS, runs the whole sign-off and the project's own checks |
| `make own-checks` | The project's own checks (utilization, SLVT share, clock tree, scan shift, reset simulation, RTL proof), each with its failing demonstration |
| `make bench` | Sign-off design and bench checks only |
| `make coverage` | Sign-off coverage check |
| `make cases` | Regenerates tests/cases/ from the model |
| `make place`, `make cts`, `make groute`, `make route`, `make final` | The flow up to each stage |
| `make unit` | Unit benches, each with a deliberately broken build that must fail |

`build/` is a scratch folder and may be a link to a cache; every result is
rebuilt from the committed files. `.ci/run` from a fresh clone of commit
9aa58ae, with an empty HOME, passed in 20 minutes (ci: 6 passed, 0 failed),
with the control mutants open on the pending list.

## Documents

- doc/spec.rst: specification, sizes and budgets
- doc/interface.rst: ports, registers, stream and ring rules
- doc/design_review.rst: review findings and their tests
- doc/floorplan.rst: outline, tiers, pins, power grid, clock trees and routing
- doc/integration.rst: notes for chip integration
- scripts/README.rst: the project's own checks
- tb/README.rst: the testbench, its cases, coverage and mutant survivors
- runs/runs.rst: the run table and one record per run that decided something
