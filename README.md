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

![Routed layout of the base revision (run 044)](runs/route_base.png)

Neither revision is signed off yet. The base revision's RTL was frozen at
commit 6916ef0 (runs/023); three changes came after it, each with its
reason in that record: clock-gate enables from flops (runs/027), the core's
own synchronizer of the ring reset (8866b43), and the SRAM write registers
in the parents (runs/032). The base revision routes clean from a clean
build: the whole route ends with no violation in 3 to 5 hours at 11
threads (runs/037, 040, 043). Its sign-off on run 044's ECO block passes 25
items, lvs, drc and routing among them, while slack, electrical and clocks
(port skew) stay open, because the ECO's reroute has not yet kept what its
repair gained: laying every wire again moved the clock nets (runs/044), and
laying the touched nets alone among held wires, which takes an hour and
keeps every other wire, left violations toward the held wires that the
router does not see and laid the repair's long new nets in many short
pieces (runs/045). The final revision passes its sign-off bench, coverage
and mutants (runs/034) and is built through global route, where its tree's
long balance wire leaves setup at -271.3 ps (runs/040, 045); it is not
routed. Release 1.0 has not been made.

## Targets and results

The table below holds the targets of the specification against the
measured results. Each figure names its run and the commit it comes from.
Setup and hold slack, here and in the open items, is an estimate on paths
that start or end at an SRAM macro, because the SRAM timing views hold only
the typical corner and are derated by 10% (doc/spec.rst, section 10.1).
Run 037 took the current RTL of the base revision from a clean build to a
GDS with a complete route, and the whole sign-off run was made on that GDS
without the ECO's repair (branch run037, b819036, the flow of fdf8b89 with
the ECO_REPAIR switch). Run 044's sign-off was made on the ECO's rerouted
block of run 043's route (runs/044).

| Target | Specification | Base revision | Final revision | State |
|---|---|---|---|---|
| Sustained CTU interval | at most 4,096 cycles | 3,708 cycles, bench run `workload` (runs/046); 7,112 and 5,411 cycles in pictures one and two CTUs wide (runs/047) | 3,973 cycles (runs/046); 7,377 and 5,676 in pictures one and two CTUs wide (runs/047) | met (RTL) in pictures at least three CTUs wide |
| Repair latency of an 8x8 unit | at most 24 cycles | first unit of a CTU: 399 cycles in `workload`, 1,679 in `narrow`, up to 1,816 by the rule of specification 10.2; 25 cycles at 16 lanes in a trial case (runs/052, 055448f); every other unit 17 cycles in every bench run; 25 cycles for a first unit in the repair unit bench's `stalls` (runs/049, e7c7629) | first unit of a CTU: 664 cycles in `workload`, 1,805 in `core_reset`, up to 1,816 by the rule; 25 cycles at 16 lanes in a trial case (runs/052, 055448f); every other unit 17 cycles (runs/049, e7c7629) | open (first unit of a CTU, at 8 lanes, and by one cycle at 16) |
| Longest single CTU interval | stated, not bound | 8,214 cycles, bench run `stalls` (runs/034) | 8,575 cycles (runs/034) | stated |
| Core clock at SS, 0.63 V, 100 C | 888.8 ps, WNS >= 0 | -105.9 ps at SS in the sign-off run of run 037, 650 endpoints, on the clean route without the ECO's repair (b819036); the ECO's repair reached -5.5 ps on the same SPEF before its reroute was stopped; -74.6 ps in run 036; -31.7 ps on the global route's wires at the end of run 040's global route stage (93b9b0a); -92.7 ps on run 040's extracted route, and +2.7 ps after the ECO's repair in its own session (runs/041, 3db3bdc), whose reroute and sign-off have not finished; -62.8 ps at SS in the sign-off of run 044 on the ECO's rerouted block (4c17f76, d04b921), 49 endpoints, where the whole reroute gave back the repair (runs/044); -145.6 ps at SS, 64 endpoints, in the sign-off of run 045's held reroute (969c889, runs/045) | -45.8 ps at global route (runs/038, 1f82657); -271.3 ps at the end of the global route stage of run 040 (93b9b0a), after a balance wire of the tree was routed long (runs/040, section 4) | open |
| Hold at FF | WNS >= 0 | -82.1 ps at FF, -73.9 ps at TT and -51.8 ps at SS in the sign-off run of run 037 without the ECO's repair; the ECO's repair reached +5.0 ps before its reroute was stopped; -2.9 ps at FF, -0.9 ps at TT, -2.2 ps at SS on the global route's wires at the end of run 040's global route stage (93b9b0a); +0.3 ps on run 040's extracted route and +1.9 ps after the ECO's repair in its own session (runs/041, 3db3bdc); -0.1 ps at FF and -1.2 ps at SS, one endpoint each, in the sign-off of run 044 (runs/044); -6.6 ps at FF (6 endpoints) and -1.9 ps at SS in the sign-off of run 045 (runs/045) | -104.8 ps at global route (runs/038); -60.5 ps at the end of run 040's global route stage (runs/040, section 4) | open |
| Clock tree (tree targets) | spread at most 80 ps, mean insertion at most 400 ps at SS, port flops within 30 ps, clock pins at most 60 ps at TT, fewer than 3,000 hold buffers | after the tree of run 037 (fdf8b89): mean 383.1 ps, spread 144.4 ps, port flops within 20.1 ps, 4,693 hold buffers; on the extracted route (sign-off of run 037): mean 400.3 ps, spread 195.2 ps, port skew 33.8 ps, clock pins at most 51.6 ps at TT; after run 043's tree (ba7f3c2): mean 382.9 ps, spread 144.1 ps at SS, 4,762 hold buffers; on run 044's ECO block: port skew 53.8 ps, over the sign-off's 44.4 ps (runs/044); on run 045's: port skew 55.3 ps, spread 191.1 ps at SS (runs/045) | after the tree with the final's balance settings (runs/038, 1f82657): mean 376.2 ps, spread 111.2 ps, 5,159 hold buffers; on run 040's global route (93b9b0a): mean 397.1 ps, spread 229.8 ps at SS, a port flop 153.7 ps after the mean (runs/040, section 4) | mean and clock slew met; spread, hold buffers and port skew open |
| Cells | about 101,500 (base), 110,000 (final) | 101,973 after synthesis, 111,031 placed (run 037, fdf8b89) | 109,327 after synthesis, 118,920 at global route (runs/038) | met at synthesis |
| Utilization at global placement | 50% (base), about 54% (final) | 50.39% (`make utilization` on run 037) | 53.39% (`make utilization REVISION=final`, runs/038) | met |
| Outline | 3:1, die at most 51,779 um2 | die 386.64 x 133.92 um, 51,778.8 um2, fixed at RTL freeze (runs/023) | same outline from the frozen floorplan, written from run 037's placement (runs/038) | met |
| Signal layers and routing | M1 to M7, power M8 and M9, no router violation | no violation after 12 passes in 2 h 59 min at 11 threads; first pass 37,263 (run 037); the sign-off's routing check passes; run 040's route (93b9b0a): no violation after 9 passes in 5 h 08 min at 11 threads, first pass 38,383; run 044's ECO reroute of every wire: no violation after 10 passes in 4 h 29 min, first pass 39,396; lvs, drc and routing pass in its sign-off; run 045's held reroute: no violation in the router's count after 9 passes in 42 min, but 472 routing markers and four drc rules fail in its sign-off, all toward held wires (runs/045) | not routed | met (base, whole reroute); open (held reroute) |
| SLVT share | at most 35% | 6.97% of 111,031 cells (`make slvt-share` on run 037) | not routed | met |
| Static IR drop | at most 3% per rail | 2.64% in the sign-off run of run 037, M5 straps 8.1 um apart; the ir check passes in the sign-off of run 044 | not routed | met |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches (runs/033, d89edfd) | 99.67%, 99.44% (runs/034) | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 with the activity bench; 13 of 20 by the design's own bench, which binds at a release (runs/033) | 29 of 30, 17 of 20 with the activity bench (this session's run on 3212682) | met, open at a release |
| Scan | eight chains, no mixed clocks | seven chains on `clk`, ordered by clock leaf, one of 150 on `ring_clk`, 17,173 flops; all shift (`make scan-shift` on run 037) | not routed | met |
| Reset | no control output unknown after reset, in any release order | `make reset-sim` on the synthesized and routed netlists of run 037 and `reset-sim-shortest` pass (14 checks each) | not run | met (netlist) |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on run 044's ECO block (4c17f76, d04b921): 25 checks pass, lvs, drc, routing, ir, rtl, equiv and gatesim among them; clocks fails on port skew (53.8 ps); slack and electrical open, each a row of signoff/pending (runs/044); SIGNOFF FAIL on run 045's held ECO block (969c889): 23 items pass, lvs, ir, gatesim and rtl among them; routing and drc fail, slack, clocks and electrical open (runs/045, runs/signoff.csv) | lock, design, bench, coverage and mutants pass (runs/034) | open |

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
passes since the write registers moved into the parents (runs/032). The
base revision's route is clean: the sign-off's routing, drc, lvs and
clocks checks pass on run 037's bare route, and routing, drc and lvs on
run 044's ECO block, where clocks fails on port skew.

Open:

- The repair latency of each CTU's first 8x8 unit. At 8 lanes the search,
  drain and compare of a CTU (about 3,690 cycles in the base revision,
  3,950 in the final) outlast the repair of a detailed CTU with a 40-cycle
  transform block (about 3,330), and the repair of a CTU starts only after
  its compare. The first unit of every CTU therefore waits 399 (base) and
  664 (final) cycles in the sustained workload, against 24. The bench holds
  a first unit from the latest end that a design at 16 lanes reaches for
  its CTU's compare; from there it waits up to 1,679 (base) and 1,805
  (final) cycles in the bench runs, and up to 1,816 by the rule. At 16
  lanes, which the cell estimate and the utilization targets rule out
  (`LANES` is 8), a first unit that the rule holds takes 25 cycles in a
  trial case in both revisions: one of its reads of the reconstructed store
  meets the record write of the previous CTU's last unit, which goes first.
  Under stress in the repair's unit bench the first unit also waits for
  above-row reads that the line store port gives to the search first (25
  cycles, a listed miss in tests/unit/ips_repair/misses.txt).
  Specification 10.2, runs/049 and 052.
- The base revision's routed timing. The global route stage ends at
  -31.7 ps setup and -2.9 ps hold at FF on the global route's wires, and
  the detailed route from it ends clean in 5 h 09 min (runs/040, 043);
  extracted, setup is -92.7 ps and hold +0.3 ps. The ECO's repair reaches
  +2.7 and +1.9 ps in its own session with 117 new cells and 321 nets to
  route again (runs/041). Laying every wire again, as in run 044, lays the
  clock nets again too: setup was back at -62.8 ps on the path that the
  repair had mended, and the port flops lay up to 53.8 ps off the mean
  (runs/044, sections 2 and 3). Laying the touched nets alone among held
  wires (`ECO_ROUTE_MODE=held`) takes an hour and keeps every other wire,
  but the router does not keep its corner and end-of-line rules toward the
  held wires (472 markers in the sign-off's routing check, drc failing
  too), and the repair's long new nets, a repeater's halves and the
  port-flop feeds, came out in many short pieces: setup -145.6 ps at SS
  and a port flop 55.3 ps after the mean (runs/045, section 4). The
  default stays `whole`. A trial that also lays the signal nets beside
  each touched net of 20 um or more (30,005 nets) and checks the result
  with the router's checker (branch `eco-room`, badb86c) ended clean by
  the router's count in three sessions, but its checker then found 4,900
  markers against 1,609 on the clean route, 4,858 nets in markers between
  a laid and a held net, so it was not continued (runs/048). The base now
  moves late clock units at the tap with a repeater (fce020b): its global
  route stage ends at -2.0 ps setup and -36.7 ps hold on five SRAM inputs,
  but the same route from run 051's trial, extracted, gives -81.3 ps setup
  (TNS -5,160.6 ps) and -1.4 ps hold at FF, a tail of long, via-heavy nets
  in the repair's candidates that the estimate does not see; the rebuilt
  route ends clean after 17 passes in 4 h 13 min, is not yet extracted,
  and the ECO has not run on it (runs/053).
- The ECO stage's threshold-swap mode (`ECO_REPAIR=swap`) and the second
  round built on it (`make trim`) broke the wires of the 134 nets on 37
  swapped cells on run 044's block: the global router's end of its
  incremental session takes the wires out of every dirty net. The stage
  now keeps every wire through that step and stops on any wire that
  changed outside the touched nets (`make check-wires-fails` shows the
  check failing), but neither mode has run on a routed block since
  (runs/045, section 2).
- The SRAM clock taps miss their planned lead: on run 043's tree the SRAM
  clock pins arrived 35.1 ps after to 13.4 ps ahead of their earliest
  wrapper flops at FF, against 30 ps ahead, and 1,103 of the 4,762 hold
  buffers stand before SRAM inputs. Taps measured with their buffer in
  place (branch `sram-taps`) took the final revision's hold buffers after
  the tree from 5,032 to 3,551, 10 of them before SRAM inputs, with the
  registers' arrivals unchanged; they have not run past the tree stage
  (runs/044, section 4).
- The global route stage and the other flow stages pick the port budgets'
  reference register when they read their constraints, before any
  parasitics, where the sign-off picks it on the extracted wires. On run
  039's global route the two picks put port hold 63 ps apart (runs/040,
  section 3). The ECO stage now reads its constraints again after the
  SPEF (cc78745); the earlier stages still aim their port repair at the
  first pick.
- The tree's spread on routed wires: 237.6 ps at SS on run 039's global
  route of the base revision, 168.8 ps once far SRAM clock taps were given
  a feed buffer beside their tree net's driver (af31297), against 80 ps;
  an upper tree net that fed an SRAM clock buffer 230 um away had given its
  nearby leaf buffers 324 ps of input slew at FF (runs/039, section 4).
- insert_buffer declines most capture clock buffers of flow/repair.tcl
  without an error (30 of 50 on run 039's base global route), for a cause
  not yet known, so the clock-skew step keeps none there.
- The ECO stage's reroute took too long in run 037. On run
  037's clean route its repair went as planned (setup from -105.9 to -5.5
  ps, hold from -82.1 to +5.0 ps, ten groups of port flops aligned, no
  clock pin over 55 ps at TT), but it touched 2,250 cells and 4,780 nets,
  and the router's first pass on them stood at 16,377 violations at 80% of
  the die after 23 minutes. It was stopped, and the route was signed off
  without it (`ECO_REPAIR=0`), so slack (-105.9 ps setup at SS, -82.1 ps
  hold at FF) and electrical (512 slew pins at SS, 8 over capacitance)
  stay open (runs/037). Setup repair by threshold swap first, whose cells
  keep their footprint and wires (flow/eco.tcl), met setup on the same SPEF
  (+0.03 ps) but left hold at -15.8 ps, and its reroute of 3,457 nets still
  ended the router's first pass at 19,150 violations, most of them shorts.
  An ECO of ten port-tap buffers and 24 nets alone left 430 violations by
  half of the first pass: new cells land under the wires of untouched nets,
  which the next ECO also takes out.
- The router's first pass leaves 37,263 violations, against the aim of
  about 10,000; the whole route ends clean in 2 h 59 min (runs/037).
- The clock tree misses the spread asked of it: 144.4 ps after the tree of
  run 037 and 195.2 ps on its extracted route, against 80 ps, and 4,693
  hold buffers against fewer than 3,000. Mean insertion (400.3 ps on the
  extracted route), port skew (33.8 ps) and clock pin slew (51.6 ps at TT)
  pass the sign-off's clocks check. The final revision's balance (a move's
  buffer beside the upper net, at most eight moves on one net) gave 111.2
  ps and 5,159 hold buffers on the final netlist (runs/038); the base keeps
  run 037's balance until it is routed with it. On run 048's extracted
  route the tree stage's M5 wire estimate reads branches up to 79 ps early,
  those below upper nets that the balance's moves load; a tree built on a
  36-ohm estimate, and one whose gates drive their subtree's second level,
  were no better and were not kept (runs/050). Moves that leave the upper
  net a stub, with a BUFx12 at the tap and a repeater midway over 50 um
  (setting `clock_move_repeat_um`, not yet taken by either revision), took
  the base's global route stage to -2.0 ps setup from -31.7, with five SRAM
  inputs at -36.7 ps hold, and routed clean; that route is not extracted
  yet (runs/051).
- The final revision's tree and global route: a balance move's buffer
  stands beside the upper net's pin nearest the unit
  (`clock_move_at_tap`), and where that pin is far, the buffer's wire to
  the unit's gate is long. On run 040's global route one such wire carried
  42.9 fF and reached the gate with a slew of 421.5 ps at SS, and the
  spread rose from 164.8 to 229.8 ps when the repaired nets were routed
  (runs/040, section 4). Run 041 found the cause in the incremental
  routes, which laid two clock nets and an SRAM output about 130 um around
  congestion in the channels between the lower SRAM columns, where the
  final's extra cells went (bins at 59 to 87% cell area); three scratch
  trials (nearest tree pin, clocks on M5 to M7, a whole global route
  again) did not mend it, and routability-driven placement left those
  channels as they were, since they fill only after the tree (runs/041,
  section 5). Partial placement blockages of 45% over the two channels
  (trial E, runs/043, section 4) emptied them to about 32% after the tree
  but filled the neighbouring pair channels to 58 to 62% and the north
  tier to a mean of 76.4%; the tree's spread rose to 144.2 ps, and the
  incremental route of the repaired nets had not ended after 2 h 18 min.
- The final revision is laid out through global route only (runs/038). Its
  frozen floorplan (flow/frozen) was written by `make frozen-floorplan`
  from run 037's global placement, whose outline, pins and macros the
  routed base keeps; the match check (`make macro-match`) has not yet run
  on two routed revisions; on the two revisions' placement databases it
  passes, 16 macros and 15,279 strap shapes equal (runs/043, section 5).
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
d064a12, with an empty HOME, passed in 35 minutes (ci: 7 passed, 0 failed).

## Documents

- doc/spec.rst: specification, sizes and budgets
- doc/interface.rst: ports, registers, stream and ring rules
- doc/design_review.rst: review findings and their tests
- doc/floorplan.rst: outline, tiers, pins, power grid, clock trees and routing
- doc/integration.rst: notes for chip integration
- scripts/README.rst: the project's own checks
- tb/README.rst: the testbench, its cases, coverage and mutant survivors
- runs/runs.rst: the run table and one record per run that decided something
