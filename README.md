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

![Routed layout of the base revision (run 035)](runs/route_base.png)

Neither revision is signed off yet. The base revision's RTL was frozen at
commit 6916ef0 (runs/023); three changes came after it, each with its
reason in that record: clock-gate enables from flops (runs/027), the core's
own synchronizer of the ring reset (8866b43), and the SRAM write registers
in the parents (runs/032). The final revision passes its sign-off bench,
coverage and mutants (runs/034) but has not been laid out, since it takes
its outline, pins and macros from the closed base.

## Targets and results

The table below holds the targets of the specification against the
measured results. Each figure names its run and the commit it comes from.
Run 035 took the current RTL of the base revision through a rebuilt clock
tree to a GDS with two passes of the detailed router, and the whole
sign-off run was made on that GDS.

| Target | Specification | Base revision | Final revision | State |
|---|---|---|---|---|
| Sustained CTU interval | at most 4,096 cycles | 3,708 cycles, bench run `workload` (runs/034, bcbf0f8) | 3,973 cycles (runs/034, bcbf0f8) | met (RTL) |
| Repair latency of an 8x8 unit | at most 24 cycles | 17 cycles in every bench run (runs/034) | 17 cycles (runs/034) | met (RTL) |
| Longest single CTU interval | stated, not bound | 8,214 cycles, bench run `stalls` (runs/034) | 8,575 cycles (runs/034) | stated |
| Core clock at SS, 0.63 V, 100 C | 888.8 ps, WNS >= 0 | -74.6 ps at SS in the sign-off run of run 036, 572 endpoints (route of branch run032 at 79caa4c with 6,209 router violations left); -279.5 ps in run 024 | not laid out | open |
| Hold at FF | WNS >= 0 | -57.2 ps at FF, -45.9 ps at TT and -23.3 ps at SS in the sign-off run of run 036; no ECO repair on that route | not laid out | open |
| Clock tree (issue figures) | spread at most 80 ps, mean insertion at most 400 ps at SS, port flops within 30 ps, clock pins at most 60 ps at TT, fewer than 3,000 hold buffers | after the tree of run 035 (cd2333d): mean 389 ps, spread 150 ps, port flops -18 to +60 ps, 7,202 hold buffers; tree stage of main (e846979): mean 383 ps, spread 144 ps, port flops within 20 ps, no clock pin over 60 ps at TT, 4,693 hold buffers (runs/035) | not laid out | mean met; spread and hold buffers open |
| Cells | about 101,500 (base), 110,000 (final) | 101,386 after synthesis (runs/032, 730e039); 113,676 after the tree, hold repair and global route (runs/035) | 109,209 after synthesis (runs/034) | met at synthesis |
| Utilization at global placement | 50% (base), about 54% (final) | 50.29% (runs/035's floorplan check) | not laid out | met (base) |
| Outline | 3:1, die at most 51,779 um2 | die 386.64 x 133.92 um, 51,778.8 um2, fixed at RTL freeze (runs/023) | same outline by the frozen floorplan (flow/frozen, written from the closed base) | met (base) |
| Signal layers and routing | M1 to M7, power M8 and M9, no router violation | 38,451 router violations after the first pass and 6,209 after the second (runs/036), against 55,303 after the first pass of run 028; 50,631 markers in the sign-off's check, 26,902 of them from patches that the ECO stage's extraction dropped | not laid out | open |
| SLVT share | at most 35% | 7.07% of 113,676 cells (`make slvt-share` on run 036) | not laid out | met |
| Static IR drop | at most 3% per rail | 2.64% on VDD, 2.13% on VSS with the M5 straps 8.1 um apart (runs/036; 2.24% and 1.55% at 5.4 um in runs/024) | not laid out | met |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches (runs/033, d89edfd) | 99.67%, 99.44% (runs/034) | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 with the activity bench; 13 of 20 by the design's own bench, which binds at a release (runs/033) | 29 of 30, 17 of 20 with the activity bench (this session's run on 3212682) | met, open at a release |
| Scan | eight chains, no mixed clocks | seven chains of 2,426 to 2,436 flops on `clk`, ordered by clock leaf, one of 150 on `ring_clk`; all shift (`make scan-shift` on run 036) | not laid out | met |
| Reset | no control output unknown after reset, in any release order | `make reset-sim` and `reset-sim-shortest` pass on the synthesized netlist (8866b43, 14 checks each) | not run | met (netlist) |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN on run 036: 22 checks passed, rtl, equiv, gatesim, crossings, ir and goals among them; routing, drc, lvs, slack, clocks and electrical open, each a row of signoff/pending (runs/036, runs/signoff.csv) | lock, design, bench, coverage and mutants pass (runs/034) | open |

## What is closed and what is open

Closed: the specification and interface (doc/), the bit-exact reference
model and its bench cases in both revisions (model/, tests/cases/), the
full-size RTL of every unit (rtl/), the self-checking top-level testbench
with its activity checks (tb/, 12 runs in each revision), unit benches for
every major module (tests/unit/), constraints for the functional and shift
modes (constraints/), the flow from synthesis to GDS with an ECO stage
(flow/), the frozen floorplan for the final revision (scripts/
write_frozen_floorplan.py), the macro and power-grid match between the
revisions (scripts/macro_match.py) and the hand-off views with their
read-back checks (`make views`, `make views-check`). The sign-off rtl check
passes since the write registers moved into the parents (runs/032).

Open:

- Routing does not yet converge within a session. With the rebuilt tree,
  filler after routing, M2 and M3 held half free in global routing and the
  M5 straps 8.1 um apart, the router's first pass left 38,451 violations in
  29 minutes and its second 6,209 in 39 minutes (runs/036), against 55,303
  after 38 minutes in run 028. Run 036 stopped after the second pass to
  reach a sign-off run in the session, so routing, drc and lvs stay open,
  and the ECO stage, which repairs only a route with at most 500
  violations, made no repair. Its extraction dropped the router's patches
  before it wrote the database, which the sign-off's routing check counted
  as 26,902 M2 minimum-area markers; extraction now runs in a session of
  its own.
- Routed timing is not met: -74.6 ps setup and -57.2 ps hold in the flow's
  own extraction of run 036. The sign-off figures stand in runs/036 and
  signoff/pending.
- The clock tree misses the spread asked of it: 150 ps after the tree of
  run 035 and 209 ps on the extracted wires of run 036, against 80 ps. Its
  mean insertion, 389 ps, meets 400 ps. The pixel port's data flops sit
  behind a gate whose branch arrives 60 ps after the mean. Main now also
  balances the branches on the routed wires at global route and aligns the
  port flops there and in the ECO stage; the tree stage of main brings the
  port flops within 20 ps, every clock pin under 60 ps at TT and the hold
  buffers to 4,693 (runs/035, section 6), but no layout has been routed
  with it yet.
- Hold buffers number 7,202 after the tree of run 035 (4,693 in main's
  tree stage), against the goal of fewer than 3,000.
- The final revision has not been laid out. Its floorplan loads the files
  of flow/frozen, which `make frozen-floorplan` writes from the closed
  base, so it waits for the base.
- The control mutants reach 18 of 20 (base) and 17 of 20 (final) only with
  the activity bench, an extra bench that does not count at a release,
  since the design's own bench may not reach inside the design. By the
  design's own bench they stay at 13 of 20 in both revisions, so a
  `--release` run would fail that bar.
- The core holds its configuration while `ring_rst_n` is low (commit
  8866b43), which only the unit bench `ips_config_sync` and
  `make reset-sim-shortest` see. The top-level bench offers no beat before
  the ring has released, so a control mutant of that term would survive it.
- The RTL proof (`make rtl-proof`) leaves 1,224 register equalities open;
  it stood in for the sign-off rtl check, which now passes (runs/032, and
  on the routed netlist of run 036), so it has left the own checks.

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
| `make own-checks` | The project's own checks (utilization, SLVT share, clock tree, scan shift, reset simulation in both release orders), each with its failing demonstration |
| `make bench` | Sign-off design and bench checks only |
| `make coverage` | Sign-off coverage check |
| `make cases` | Regenerates tests/cases/ from the model |
| `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make final` | The flow up to each stage (`ROUTE_ITERATIONS` caps the router's passes) |
| `make views`, `make views-check` | The hand-off views of a revision and their read-back checks |
| `make macro-match` | Macro positions and power straps of the final revision against the base |
| `make frozen-floorplan` | Writes flow/frozen from the closed base |
| `make unit` | Unit benches, each with a deliberately broken build that must fail |

`build/` is a scratch folder and may be a link to a cache; every result is
rebuilt from the committed files. `.ci/run` from a fresh clone of commit
38d847b, with an empty HOME, passed in 22 minutes (ci: 7 passed, 0 failed).

## Documents

- doc/spec.rst: specification, sizes and budgets
- doc/interface.rst: ports, registers, stream and ring rules
- doc/design_review.rst: review findings and their tests
- doc/floorplan.rst: outline, tiers, pins, power grid, clock trees and routing
- doc/integration.rst: notes for chip integration
- scripts/README.rst: the project's own checks
- tb/README.rst: the testbench, its cases, coverage and mutant survivors
- runs/runs.rst: the run table and one record per run that decided something
