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

![Placement of the base revision](runs/place_base.png)

## Targets and results

The table below holds the targets of the specification against the measured
results of the base revision. Each row names the run and
commit that its figure comes from.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Sustained CTU interval | at most 4,096 cycles | 3,705 cycles | bench run `workload`, 83bbbd8 | met (RTL) |
| Repair latency of an 8x8 unit | at most 24 cycles | 17 cycles | every bench run, 83bbbd8 | met (RTL) |
| Longest single CTU interval | stated, not bound | 5,843 cycles (3,707 in `workload`) | bench run `ring`, 83bbbd8 | stated |
| Core clock at SS, 0.63 V, 100 C | 888.8 ps, WNS >= 0 | -361.4 ps after placement repair | runs/006, 7594766 | open |
| Hold at FF | WNS >= 0 | not run | needs the clock tree | open |
| Cells | about 48,000 placed (LANES 8 to 16) | 99,858 placed (LANES 8) | runs/004, runs/006, 7594766 | open, about twice the estimate |
| Utilization at global placement | 50% (base) | 50.01% | runs/006, 7594766 | met |
| Outline | 3:1 | core 378.00 x 129.60 um (2.92:1 on the 2.16 um grid) | runs/006, 7594766 | met |
| Signal layers | M1 to M7, power M8 and M9 | grid to M9 | flow/pdn.tcl | routing not run |
| SLVT share | at most 35% | 0% (LVT and RVT only) | flow/platform.tcl | met at synthesis |
| Static IR drop | at most 3% per rail | not run | needs routing | open |
| Sign-off | SIGNOFF PASS | not run in full | `signoff` | open |

## What is closed and what is open

Closed: the specification and interface (doc/), the bit-exact reference
model and its twelve bench cases (model/, tests/cases/), the full-size RTL
of every unit (rtl/), the self-checking top-level testbench (tb/, 12 runs,
all passing against the model), unit benches for every major module
(tests/unit/), constraints for the functional and shift modes
(constraints/), and the flow from synthesis through placement (flow/).

Open:

- The netlist holds about twice the planned 48,000 cells (runs/004). The
  outline follows the measured cell area at 50% utilization, so the die is
  larger than planned until RTL freeze.
- Placed timing at SS is not met yet: -361.4 ps after placement repair
  (runs/006), with the remaining causes named there.
- The clock tree, routing, GDS and the whole sign-off run are the next work.
  signoff/pending lists every item that fails today with its figure.
- The final revision's MPM rate is written in the compare tree and the
  repair (`FINAL` parameter) and unit-tested, but not yet built or run
  through the top-level bench.
- The twelve bench runs take about 50 s of simulation together at 8 lanes
  (sign-off run of 83bbbd8), over the 40 s that keeps gate-level and mutant
  runs short; 7680x96 alone takes about half, since each of its 240 CTUs
  needs a whole search.
- Mutants: 27 of 30 caught over all modules and 15 of 20 in control logic
  (83bbbd8). The survivors change only an SRAM enable while idle, a clock
  gate's polarity, or state that no port can show; tb/README.rst lists each
  with its reason.

## Using it

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy, all as installed on the ASAP7
machine, with the platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, unit benches, sign-off lock, design, bench and mutants, flow through global placement with its constraint and floorplan checks, early sign-off |
| `make bench` | Sign-off design and bench checks only |
| `make cases` | Regenerates tests/cases/ from the model |
| `make place` | Synthesis, floorplan, global and detailed placement |
| `make unit` | Unit benches, each with a deliberately broken build that must fail |

`build/` is a scratch folder and may be a link to a cache; every result is
rebuilt from the committed files.

## Documents

- doc/spec.rst: specification, sizes and budgets
- doc/interface.rst: ports, registers, stream and ring rules
- doc/design_review.rst: review findings and their tests
- doc/floorplan.rst: outline, tiers, pins and power grid
- doc/integration.rst: notes for chip integration
- runs/runs.rst: the run table and one record per run that decided something
