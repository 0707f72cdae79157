.. ============================================================================
.. 037_base_closure.rst   The base revision from a clean build, routed to the end
.. ============================================================================

=======================================================
Run 037: Base Revision, Clean Build to Sign-off
=======================================================

1. Result
=========

Run 037 built the base revision from synthesis to GDS with the flow of
commit fdf8b89, in a build folder of its own that the stamps rebuilt from
synthesis on, and routed it with no cap on the router's passes, at the
pinned 11 threads of the route stage (``ROUTE_THREADS``, b74eacc). The
other stages ran at 12 threads. The clock balance at global route was
taken out before the run reached it (a210d0b, section 3), and the ECO
stage gained the typical corner and the clock pin slew repair (fdf8b89,
section 5) while the router ran.

The route converged: the router ended with no violation after 12 passes
in 2 h 59 min. The ECO stage's repair reached setup -5.5 ps and hold +5.0
ps on the extracted route, but its reroute of 4,780 nets did not converge
within the session and was stopped. The clean route was then signed off
without the ECO's repair (``make signoff ECO_REPAIR=0``): routing, drc,
lvs, clocks, ir, rtl, equiv, gatesim and the other checks pass, and slack
(setup -105.9 ps at SS, hold -82.1 ps at FF) and electrical (512 slew pins
at SS) stay open.

2. Stages before routing
========================

=================================  ==============  ==============
Figure                             Run 036         Run 037
=================================  ==============  ==============
Cells after synthesis              101,386         101,973
Utilization at global placement    50.39%          50.39%
Setup WNS after placement (SS)     --              -3.2 ps
Clock mean at SS after the tree    389 ps          383.1 ps
Clock spread at SS after the tree  150 ps          144.4 ps
Port flops from the mean (SS)      -18, +60 ps     -20.1, +19.6 ps
Hold buffers                       7,202           4,693
Utilization after the tree         58.1%           57.08%
Setup / hold after the tree        --              -1.7 / +9.7 ps
Setup / hold at global route       -39.4 / -69.6   -56.0 / -91.7 ps
Global route overflow              0               0
=================================  ==============  ==============

Run 036's tree was that of run 035, the first one built without the
builder's insertion delay. Run 036's hold buffers and spread are those of
runs/035. Run 037's tree adds the leaf-buffer centring,
the split of wide leaf nets and the separation of mixed leaf nets that
runs/035 describes. The stage times were 2 minutes for synthesis, 1 for
the floorplan, 3 for global placement, 12 for placement, 12 for the tree
and 23 for global routing.

3. No balance at global route
=============================

The flow of 38d847b balanced the clock units again on global-route
parasitics. It had not been run. Tried on the tree of e846979 (the same
tree as run 037's) before run 037 reached global routing, three passes
raised the weighted mean at SS from 431.1 to 465.0 ps and the spread of
the registers from 227 ps (unit means 370 to 597 ps) to 301 ps, since
each delayed unit moved the mean that the next pass aimed at, and the
stage then stopped::

    clock units: 610 units, 17039 registers, weighted mean 465.0 ps, unit means 436.3 to 601.9 ps
    clock tree: clk       slow    17039     352.8     466.2     654.1     301.3
    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 73 EST-0104

The balance at global route was taken out (a210d0b). Port flops are
aligned on the extracted wires in the ECO stage, where the estimate
plays no part.

At global route, run 037's tree read a mean of 421.8 ps and a spread of
198.4 ps at SS, against 383.1 and 144.4 ps on placement estimates. A
comparison of run 036's routed clock with its placement estimate, net by
net, puts most of the difference on the upper nets of the large gated
subtrees, 20 to 54 ps each::

    inc 54.1 net clknet_3_5_0_u_repair.g_candidate\[2\].u_candidate.gated_clk  fo 12  est 64.2  spef 118.4
    inc 42.8 net clknet_1_0_0_u_search.data_clk                                fo  8  est 41.3  spef 84.1
    inc 40.5 net clknet_3_6_0_u_search.g_engine\[1\].u_engine.g_half_satd.u_satd.clk  fo 6  est 62.1  spef 102.7

The first of these is 233 um of wire, 168 um of it on M5, with 13 via
stacks down to its pins.

4. Detailed routing
===================

The router ran from 04:33 to 07:32, 2 h 53 min of routing after 6 minutes
of pin access, with no cap on its passes, and ended with no violation
(``drc_markers 0`` in route.figures). Its passes, from 5_route.log::

    pass                        violations   time     memory peak
    0   first pass                  37,263   30.6 min    35.2 GB
    1   optimization                 6,240   42.0 min    40.0 GB
    2   optimization                 4,898   27.7 min
    3   optimization                   428   16.5 min
    4   optimization                   199    9.5 min
    5   optimization                    64    7.9 min
    6   guides tiles                    23   10.9 min
    7   guides tiles                    21    7.2 min
    8   guides tiles                     3    5.5 min
    9   guides tiles                     3    2.5 min
    10  guides tiles                     3    3.0 min
    11  stubborn tiles                   0    9.4 min

The first two passes match run 036's (38,451 and 6,209), which the same
global-route settings gave on a slightly different tree. The guides-tile
passes run on one thread. The last 21 violations after pass 7 were::

    Viol/Layer          M2     M3     V3     M4     M6
    CutSpcTbl            0      0      1      0      0
    EOL                  0      1      0      0      0
    Metal Spacing        4      3      0      0      1
    Short                0      1      0      1      0
    eolKeepOut           3      3      0      3      0

The aim of a first pass under about 10,000 is not met (37,263); the aim
of a whole route within about three hours is met (2 h 59 min with pin
access).

5. ECO stage
============

Before run 037 reached it, the ECO stage gained two things, each tried on
run 036's routed database first:

- The typical corner. Sign-off checks hold at TT as well as at FF and SS,
  and on run 036 some paths were worse at TT than at SS (``row_weight_next``
  to ``row_weight``, -36 ps at TT and -18 ps at SS, not among FF's worst).
  The ECO now loads SS, FF and TT with the same SPEF. On run 036's route
  its repair inserted 549 hold buffers and ended at +0.4 ps.
- Clock pin slew (flow/clock_slew.tcl). Sign-off holds every register
  clock pin to 60 ps at TT on the extracted wires, which the tree's
  estimate does not see. Each clock net with a pin over 55 ps at TT gets
  the next larger driver, and a driver that is already the largest gets a
  buffer of its own at the centre of its pins over the limit. On run 036's
  route, whose tree still had the far leaf buffer, two rounds of resizing
  and buffers took the pins over 55 ps from 31 (164.3 ps worst) to 1
  (134.8 ps, as measured before its new net had wires); the stage allows
  three rounds.

The ECO stage then extracted the route in a session of its own and
repaired on its SPEF at SS, FF and TT. Before repair, the extracted route
read setup -105.9 ps (SS, TNS -11,219 ps) and hold -82.1 ps, against -56.0
and -91.7 ps on global-route parasitics. The repair itself went as
planned::

    cts: 9 port flops from port_clock_1_17 to port_clock_eco_7 on clock_delay_net_3_176_0
    clock slew: round 1, 0 register clock pins over 55 ps at typ (worst 51.6 ps), 0 drivers
    [INFO RSZ-0038] Inserted 354 buffers in 282 nets.
    [INFO RSZ-0094] Found 638 endpoints with setup violations.
        final |   0 |  471 |   1 |   0 |  50 |  +0.0% |  -5.456 | -63596.4 |  -5.5 |  1 | u_repair.u_gather.dc_part_held\[17\]$_DFF_P_/D
    [INFO RSZ-0046] Found 654 endpoints with hold violations.
        final |   0 |   84 |   0 |  +0.3% |   5.009 |   0.000 | u_search.g_engine[1].u_engine.g_half_satd.u_satd.larger[47]$_DFF_P_/D
    eco: 2250 new or resized cells, 4780 nets rerouted

Ten groups of port flops moved to new taps, no clock pin was over 55 ps
at TT, setup repair left one endpoint at -5.5 ps, and hold repair ended at
+5.0 ps. The reroute did not converge in the session: with 2,250 cells
new, resized or moved and the wires of 4,780 nets taken out, the router's
first pass stood at 16,377 violations at 80% of the die after 23 minutes
and 41.5 GB, as many as a full route's later passes. At that rate the ECO,
the finishing stage and the sign-off could not have ended within the
session, so the ECO was stopped at 08:17.

The ECO's repair must disturb the route less. Setup repair by Vt swap
alone (the flavours share one footprint, so the wires stay) and fewer
resized and moved cells would leave the router a few hundred nets; that is
the next change to the stage, tried first on this route (5_route.odb is
kept).

To sign off the clean route on its own, the ECO stage gained
``ECO_REPAIR=0`` (b819036 on branch run037, 72e33b0 on main), which takes
the route to the finishing stage with filler only, and ``make signoff
ECO_REPAIR=0 SIGNOFF_FLAGS=--record`` ran on it.

6. Sign-off
===========

``make signoff THREADS=12 ECO_REPAIR=0 SIGNOFF_FLAGS=--record`` ran from
08:28 to 08:58 on the GDS of the clean route::

    PASS  rtl          7 of 7 items passed, 1653 s
    PASS  gatesim      24 of 24 items passed, 886 s
    PASS  ir           2 of 2 items passed, 1205 s
    FAIL  lvs          7 of 8 items passed, 528 s
            fail pending/*: nothing fails under the pending row ingot_ips_base:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 1283 s
            fail pending/*: nothing fails under the pending row ingot_ips_base:drc: remove the row
    FAIL  clocks       16 of 17 items passed, 1491 s
            fail pending/*: nothing fails under the pending row ingot_ips_base:clocks: remove the row
    FAIL  routing      6 of 7 items passed, 1810 s
            fail pending/*: nothing fails under the pending row ingot_ips_base:routing: remove the row
    OPEN  slack        29 of 36 items passed, 805 s
            fail setup/func/SS: -0.10594 ns (at least 0), u_repair.g_candidate[1].u_candidate.shift[3]$_DFF_P_/QN
                 to u_repair.g_candidate[1].u_candidate.window[29]$_DFF_P_/D; 650 of 36997 endpoints miss
            fail hold/func/FF: -0.082072 ns (at least 0), ...select_predicted[1]$_DFF_P_/QN
                 to ...select_predicted[14]$_DFF_P_/SI; 491 of 36953 endpoints miss
    OPEN  electrical   1 of 13 items passed, 796 s
            fail slew/func/SS: 512 pins over; worst _157541_/A2 0.6324 ns (at most 0.32)
            fail capacitance/func/SS: 8 pins over; worst _157816_/Y 30.38 fF (at most 23.04)
    SIGNOFF FAIL ingot_ips_base (not signed off): 22 passed; failed: routing, drc, lvs, clocks;
            open: slack, electrical

The four failed checks failed only on their pending rows, which the clean
route made stale: routing, drc, lvs and clocks pass on it. Their rows were
removed, and the slack and electrical rows now state run 037's figures.
The sign-off was then run once more with ``--record`` and the new rows
(``signoff run signoff/ingot_ips_base.toml -j 12 --record --out
build/signoff/ingot_ips_base_r2``, 09:00 to 09:30), which wrote
runs/signoff.csv::

    PASS  lvs          7 of 7 items passed, 511 s
    PASS  drc          3 of 3 items passed, 1471 s
    PASS  clocks       16 of 16 items passed, 1626 s
    PASS  routing      6 of 6 items passed, 1817 s
    SIGNOFF OPEN ingot_ips_base (not signed off): 26 passed; open: slack, electrical

=================================  ==============  ==============
Sign-off figure                    Run 036         Run 037
=================================  ==============  ==============
Router violations                  6,209           0
Markers in the routing check       50,631          0 (no open,
                                                   no short)
DRC rule items failing             14 of 16        none
LVS (traced)                       247 shorts      0 shorts,
                                                   0 opens
Setup WNS at SS                    -74.6 ps        -105.9 ps
Hold WNS at FF / TT / SS           -57.2 / -45.9   -82.1 / -73.9
                                   / -23.3 ps      / -51.8 ps
Slew pins over 320 ps at SS        513             512
Clock latency at SS (mean)         407.8 ps        400.3 ps
Clock skew at SS (spread)          208.7 ps        195.2 ps
Port skew                          61.3 ps         33.8 ps
Clock pin slew at TT (worst)       164 ps          51.6 ps
Static IR drop                     2.64%           2.64%
Cells                              113,676         111,031
=================================  ==============  ==============

Run 036's setup and hold rest on a route with 6,209 violations, run 037's
on a clean one; neither had the ECO's repair. The deck found no violation
in the 110 of 546 windows it ran on, besides 81,023 markers of 17 rules
that stock blocks break too and that it does not judge.

The project's own checks ran after the sign-off in the same target
(``make own-checks``), each with its failing demonstration. All pass but
the clock tree's port flops on the extracted wires::

    PASS  utilization  50.39%, target 50 +- 2%
    PASS  slvt share  6.97% of 111031 cells, limit 35%
    PASS  clock tree  slow: clocks propagated through a tree, port flops within 30 ps (worst +19.6 ps)
    FAIL  clock tree  slow: 5 of 333 port flops outside 30 ps of the mean arrival, worst
          u_compare.g_map\[1\].inside8_flags\[52\]$_DFF_P_ (scan_in[2]) at -33.8 ps
    SCAN SHIFT PASS (8 chains, 17173 flops, 150 s)
    RESET SIM PASS (14 checks, 467 clk and 41 ring_clk edges, 60 s)

The first clock tree line is the tree stage's database on placement
estimates, the second the routed database on its SPEF. The own limit of
30 ps is tighter than the sign-off's 44.4 ps, which passes at 33.8 ps; the
ECO stage's port alignment, which did not run here, is what holds it.

7. What follows
===============

The ECO stage is reworked so that its repair disturbs the route little:
setup first by Vt swap (same footprint, no new wires), then sizing and
buffers only where swap falls short, and hold buffers with a small margin.
It is tried first on this route (build folder of run 037, 5_route.odb),
judged by the count of rerouted nets and the router's first pass, and then
run through the finishing stage and the sign-off.

A first trial of the setup part ran on the route's SPEF at SS, FF and TT,
with ``repair_timing -setup -sequence vt_swap -repair_tns 100 -max_passes
4`` after ``global_route -start_incremental`` (without it, the first swap
stopped the session in the global router's callback, signal 11)::

        final |   0 |  447 |   0 |   0 |  12 |  +0.0% | -25.099 | -63616.5 | -28.7 |  3 | u_repair.u_gather.dc_part_held\[17\]$_DFF_P_/D
    trial: vt-only swaps 431, size changes 14, new cells 0

Vt swap alone took setup from -105.9 to -25.1 ps, with three endpoints
left, by 431 swaps that keep every wire and 14 other changes. The rest is
left to sizing and buffers on those three paths, the hold buffers (84 in
the first ECO) and the slew repair (354 buffers in 282 nets).

The ECO stage was changed so (flow/eco.tcl): setup by swap first, and a
swap between flavours counts as no change of the cell, so neither the
cell nor its nets move or lose wires. Run on the same route in a scratch
folder at 11 threads, it met setup and stopped short on hold::

    [INFO RSZ-0051] Resized 439 instances: 14 up, 0 up match, 0 down, 425 VT
    [INFO RSZ-0038] Inserted 346 buffers in 274 nets.
        final |   0 |    4 |   0 |   0 |   7 |  +0.0% |   0.033 | -63591.0 |   0.0 |  0 | ...window\[39\]$_DFF_P_/D
        final |   0 |   25 |   0 | +0.3% | -15.839 | -24.610 | ...g_residual.select_valid$_SDFF_PN0_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    eco: 1815 new or resized cells, 3457 nets rerouted

The reroute was hardly lighter, 1,815 cells and 3,457 nets against 2,250
and 4,780, although the repairs themselves account for about 450 cells
(346 slew buffers, 72 resized, 25 hold buffers, 10 port taps); what the
rest of the count holds is not yet broken down. The router's first pass
again climbed as in the first ECO, and ended at 19,150 violations after
41 minutes, most of them shorts on every layer from M2 to M6, so the
rerouted nets' new guides run through wires that the router had already
laid::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing      321   1015      0    447      0    330      0     76      0     90
    Short                0   2195     96   1789     30   2116     58    634     10    711
    eolKeepOut           0   1620      0   1163      0   1737      0    432      0    276

The trial was stopped there.

A last trial took the same route through the ECO stage with its repairs
left out (a scratch copy of flow/eco.tcl), so that only the port
alignment changed the layout: ten new buffers and 24 rerouted nets::

    eco: 10 new or resized cells, 24 nets rerouted
        Completing 30% with 430 violations.
        Completing 50% with 430 violations.

Even these 24 nets left 430 violations by half of the router's first
pass, about 18 for each net, so the count grows with the change but each
changed net costs far more than its own wires: the new cells are placed
under wires of untouched nets, whose wires stay. The next ECO takes out,
besides the changed nets' wires, the wires of every net that crosses a
new or moved cell's outline on M1 to M3, so that the router lays them
anew instead of repairing the shorts pass after pass. The stage will also
print its changed cells by kind, and its setup repair will keep a margin,
so that hold repair has room where both are tight.
