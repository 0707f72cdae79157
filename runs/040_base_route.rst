.. ============================================================================
.. 040_base_route.rst   Base revision: global route with the router in the loop, route, ECO
.. ============================================================================

=====================================================================
Run 040: Base Revision Routed after Repair with the Router in the Loop
=====================================================================

1. Result
=========

Run 040 took the base revision from its clock tree (the feed-buffer tree
of af31297, kept in the build folder from run 039) through global route,
detailed route, ECO and sign-off, with the flow of 93b9b0a (global route)
and cc78745 (ECO).

The global route stage now ends with a setup repair that has the router in
the loop, in the stage's own session. It ended at setup -31.7 ps (TNS
-77.0 ps) and hold -2.9 ps at FF, -0.9 ps at TT and -2.2 ps at SS, on the
global route's own wires, with no overflow (section 2). Run 039's stage
had ended at -214.7 ps.

The hold figure that run 039 left unsettled (+7.7 ps in the stage, -34.0
ps in a session of its own) comes from the port budgets' reference
register, which the constraints pick when they are read (section 3). The
ECO stage now reads its constraints again on the extracted wires, as the
sign-off does.

The detailed route (``make route``, 11 threads) started from this stage's
database. Its first pass left 38,383 violations in 63.5 minutes, with the
final revision's stages running beside it (run 037: 37,263 in 30.6
minutes); it ended with no violation after 5 h 08 min (section 6). On the
extracted route setup was -92.7 ps and hold +0.3 ps, and the ECO's repair
reached +2.7 and +1.9 ps in its own session with 324 new cells and 559
nets to route again (section 7).

2. Global route stage
=====================

The stage (flow/global_route.tcl, 93b9b0a) repairs slews, setup and hold on
the global route's SPEF as in run 039, routes the changed nets with the
incremental router, and then repairs setup once more with the global route
as the parasitics source, so that every change is routed and timed on its
routed wires (the router in the loop), on the worst 5% of the endpoints
under a 10 ps margin, in one pass. Cells that keep their footprint (a
threshold swap keeps size and pins) stay locked while the changed ones are
legalized. From the stage's log (``build/ingot_ips_base/logs/5_1_grt.log``),
at SS for setup and FF for hold unless named:

===========================================  =========  ===========  ===========================
Point in the stage                           Setup WNS  Setup TNS    Hold at FF / TT / SS
===========================================  =========  ===========  ===========================
Global route, before repair                  -486.9 ps  -77,516.4    -46.9 ps
Global route SPEF read back                  -478.0 ps  -60,424.0    -47.9 ps
After slew, setup and hold repair on SPEF    -20.2 ps   -123.4       +9.9 / +17.8 / +26.6 ps
Changed nets routed (incremental)            -327.8 ps  -11,061.6    +7.6 / +18.2 / +26.8 ps
Setup repair, router in the loop (end)       -31.7 ps   -77.0        -2.9 / -0.9 / -2.2 ps
===========================================  =========  ===========  ===========================

Repair on the SPEF: 1,445 slew and load buffers in 751 nets and 359 cells
resized; setup 2,297 cells resized (2,099 threshold swaps, 197 larger) and
44 buffers; hold 2,207 buffers on 2,364 endpoints. The loop's repair::

    [INFO RSZ-0094] Found 719 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 35 out of 719 (5.00%) violating endpoints...
    final | 0 | 1053 | 1 | 0 | 51 | +0.0% | -31.667 | -65493.2 | -47.0 | 19 | u_repair.u_gather.dc_part_held\[17\]...
    [INFO RSZ-0051] Resized 1053 instances: 109 up, 1 up match, 0 down, 943 VT

The incremental route after it ran in the stage's own session without
GRT-0183, which had stopped it twice on a database read from disk (run
039, sections 5 and 8). The whole stage took 51 minutes at 8 threads (the
global route itself 14 min 45 s), and it ended at 115,520 cells and a
utilization of 58.65%, with no overflow on any layer.

The routed changed nets took setup to -327.8 ps here against -214.7 ps in
run 039, whose stage locked only cells of an unchanged master name, so
that cells swapped between thresholds could move in legalization. The
total fell (-11,061.6 against -17,373.8 ps), and the worst is one path;
the loop's repair took either to within 32 ps.

The worst setup paths at the end: ``u_repair.u_gather.dc_part_held[17]``
(-31.7 ps), ``u_search.g_engine[0].u_engine.busy`` (-17.2 ps),
``engine_open`` (-13.0 ps), ``dc_part_held[16]`` (-9.4 ps) and the
search's data clock gate enable (-4.2 ps). The worst hold is a scan input,
``u_search.entry_tile_data[106]/SI`` (-2.9 ps).

The tree on the global route's wires is that of run 039 (clk at SS: mean
417.5 ps, spread 168.8 ps; at FF 256.1 and 137.3 ps), and port flops lie
up to +54.3 ps from the mean (``u_decision_out.dec_data[51]``), which the
ECO aligns on the extracted wires.

3. The port budgets' reference register
========================================

Each port budget counts from the register whose clock arrival lies nearest
the mean (``at_mean_arrival`` in constraints/ingot_ips_common.sdc), and the
register is picked when the constraints are read. Every flow stage reads
its constraints before it estimates or reads parasitics, so it picks on
wires of no length; the sign-off reads the SPEF first. Run 039's database
read in a session of its own, three corners loaded
(``/var/cache`` scratch, not committed):

==================================  ===============================================  ==========  ==========
Constraints read                    Reference register of ``clk``                    Outputs     Inputs
==================================  ===============================================  ==========  ==========
Before the parasitics (the flow)    ``u_search.g_engine[1]...u_reference.window[0]``  -34.0 ps    +61.7 ps
Again, on the global route's wires  ``u_search.g_engine[0]...u_reference.window[39]`` +29.3 ps    -1.6 ps
==================================  ===============================================  ==========  ==========

(hold at FF; registers to registers +10.1 ps in both.) The required time
of ``scan_out[1]`` moved from 310.5 to 247.1 ps, 63 ps. Run 039's stage
picked its register on the tree stage's database, which was not read
again here, so its +7.7 ps and the -34.0 ps read later each hold for the
reference picked in their session; registers to registers agree. The ECO stage now reads its constraints again after
the SPEF (cc78745), so that its repair of port paths aims at the register
that the sign-off picks. The global route stage still picks on wires of no
length; its port figures are so far only an estimate.

4. The final revision's global route
====================================

The final revision's tree stage (with af31297's feed buffers) and global
route stage ran beside the base's detailed route, at 6 threads, on the
same flow (``make groute REVISION=final``): the tree stage took 25 minutes
and the global route stage 65 (the global route itself 15 min 48 s).
After the tree, clk at SS: mean 375.6 ps, spread 111.2 ps; 5,032 hold
buffers, 1,554 of them before SRAM inputs.

===========================================  =========  ===========  ===========================
Point in the stage (final revision)          Setup WNS  Setup TNS    Hold at FF / TT / SS
===========================================  =========  ===========  ===========================
Global route, before repair                  -224.9 ps  -31,686.6    -91.3 ps
Global route SPEF read back                  -216.2 ps  -18,642.0    -90.3 ps
After slew, setup and hold repair on SPEF    -13.1 ps   -36.3        +11.2 / +20.8 / +26.2 ps
Changed nets routed (incremental)            -325.9 ps  -55,045.3    -60.5 / -46.5 / -21.6 ps
Setup repair, router in the loop (end)       -271.3 ps  -4,015.1     -60.5 ps at FF
===========================================  =========  ===========  ===========================

It ended at 122,670 cells and 62.15% utilization, with no overflow; the
incremental route took minutes this time, where run 039's had run for
over 50. Unlike the base, routing the changed nets moved the tree: clk at
SS went from a spread of 164.8 ps (mean 396.4 ps) on the stage's first
global route to 229.8 ps (mean 397.1 ps, latest 582.2 ps), and a port
flop lies 153.7 ps after the mean (``u_decision_out.dec_data[54]``).

The stage's database read in a session of its own at SS shows the cause
on the worst hold path (to ``u_repair.u_gather.g_group[7].left_group[10]``)::

    1   42.9   28.0   35.4  345.0 ^ clock_balance_1_45/Y (BUFx8_ASAP7_75t_L)
               421.5  140.5  485.4 ^ u_repair.u_gather.g_group[7].u_left_gate.u_cell/CLK (ICGx4_ASAP7_75t_L)

A branch-balancing move of the final's settings (``clock_move_at_tap``,
flow/ingot_ips_final.tcl) puts its buffer beside the upper net's pin
nearest the unit, so that the buffer drives the whole way to the unit's
gate. Routed, that wire carries 42.9 fF, takes 140.5 ps and arrives with a
slew of 421.5 ps at SS. The worst setup path, to ``dec_data[54]``, runs
through nine hold buffers. A trial of the final's tree stage with the buffer at
the unit and at most eight moves on one upper net (a scratch copy of the
flow without ``clock_move_at_tap``) gave a spread of 240.7 ps at SS and
8,175 hold buffers after the tree, against 111.2 ps and 5,032 with the
buffer at the tap, so it was stopped before its global route. A second
trial put the buffer midway between the tap and the unit when they lie
more than 60 um apart (scratch copy, tree and global route stages at 4
threads):

=====================================  ==============  ==============
Final revision, clk at SS              Buffer at tap   Buffer midway
=====================================  ==============  ==============
After the tree: spread                 111.2 ps        165.7 ps
Hold buffers of the tree stage         5,032           8,045
Global route, end: spread              229.8 ps        221.3 ps
Global route, end: setup               -271.3 ps       -133.3 ps
Global route, end: hold at FF          -60.5 ps        -11.0 ps
=====================================  ==============  ==============

Neither is near the targets, and the midway buffer costs 3,000 hold
buffers at the tree. The final's branch balance needs a tree whose long
wires are buffered and timed on wires like the routed ones; the final
revision is not routed.


5. The base tree's arrivals on the global route
===============================================

The base tree's spread on the global route's wires is 168.8 ps at SS
against the 80 ps target. The register arrivals of clk at SS, read from
the stage's database in a session of its own (``register_arrivals`` of
flow/clock_reports.tcl), by share of the 17,039 registers:

=======  ========  ========  ========  ========  ========  ========  ========
Minimum  1%        5%        25%       Median    75%       95%       Maximum
=======  ========  ========  ========  ========  ========  ========  ========
363.6    376.6     381.7     393.7     415.1     432.4     469.2     532.4
=======  ========  ========  ========  ========  ========  ========  ========

Registers more than 30 ps from the mean (417.5 ps): 4,830; more than 60
ps: 360; more than 80 ps: 293. By clock unit (a gate, or a free leaf
buffer), 619 units: 303 of them lie between 380 and 400 ps, and 116
between 440 and 515 ps. The late units are gated branches: the search
store's pending-row gates (``u_search.u_store.g_pending[*]``, 469 to 492
ps), the repair's held-data gate (``u_repair.u_held_gate``, 128
registers, 512.5 ps) and a search engine's window gate (498.2 ps). So
the spread is not a few stray registers: the gated branches as a group
sit 50 to 100 ps after the free leaves, which the tree stage's balance,
on its M5 wire estimate, does not see.

6. Detailed route
=================

The first pass of the detailed route, by type and layer::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    625      0    631      0    141      0     19      0
    EOL                  0      0   1410      0    296      0    426      0     71      0     13      0      2
    Metal Spacing      121      0    720      0   1540      0   1071      0    323      0    102      0     10
    Recheck             18      0   6502      0   4469      0   1505      0    635      0    252      0     64
    Short                0      1   2548     89    649     31   1008     49    367     27    382     13      7
    eolKeepOut           0      0   8655      0   1134      0   2030      0    339      0     81      0      6

The router (``make route``, ROUTE_THREADS 11) started at 20:15 after 11
minutes of pin access. Its passes, from 5_route.log, as far as this record
goes:

====  ====================  ==========  ==========  ============
Pass  Kind                  Violations  Time        Memory peak
====  ====================  ==========  ==========  ============
0     first pass            38,383      63.5 min    36.2 GB
1     optimization          6,312       71.8 min    40.1 GB
2     optimization          5,309       52.8 min
3     optimization          276         34.0 min
4     optimization          39          13.9 min
5     guides tiles          14          13.2 min
6     guides tiles          11          11.1 min
7     guides tiles          11          12.9 min
8     stubborn tiles        0           35.1 min
====  ====================  ==========  ==========  ============

The route ended with no violation (``drc_markers 0`` in route.figures)
after 5 h 08 min of routing, at 01:37. The counts follow run 037's
(37,263, 6,240, 4,898, 428, 199), and pass 3 converged faster than run
037's (276 against 428). The times are about twice run 037's on this
machine; the final revision's stages and scratch trials ran beside the
first three passes at lower priority.

7. Extracted route and ECO
==========================

``make signoff`` then extracted the route and ran the ECO stage (with the
constraints read again after the SPEF, cc78745). From 5_eco.log, at SS
for setup and over FF, TT and SS for hold, in the ECO's own session:

=================================  =========  ===========  =========  ========
Point                              Setup WNS  Setup TNS    Hold       Cells
=================================  =========  ===========  =========  ========
Global route stage, end            -31.7 ps   -77.0        -2.9 ps    115,520
Extracted route, before the ECO    -92.7 ps   -3,834.3     +0.3 ps    115,520
After the ECO's repair             +2.7 ps    0.0          +1.9 ps    115,844
=================================  =========  ===========  =========  ========

The ECO moved 19 groups of port flops onto buffers of their own, gave two
clock-pin drivers a larger cell (3 pins over 55 ps at TT, worst 64.6
ps), swapped 239 cells' threshold and sized 10 up for setup (422
endpoints), sized 7 more up, and put 256 hold buffers on 84 endpoints:
324 new cells, 25 resized, 559 nets to route again, against run 037's
2,250 cells and 4,780 nets. The worst setup paths before it ended at the
repair's candidate window (``u_repair.g_candidate[1].u_candidate.window[44]``,
-92.7 ps) and ``dc_part_held[17]`` (-69.3 ps); the worst hold at an SRAM
address pin (+0.3 ps).

Two things in the ECO's own report are not settled:

- After the port flop moves, the report puts ``u_decision_out.dec_data[18]``
  127.5 ps before the mean at SS, on the ECO session's estimate of the
  new buffers' wires; the stage's aim was 20 ps. Sign-off's figure on the
  rerouted block is to decide.
- The route's SPEF names three SRAM clock feed nets
  (``sram_clock_feed_8``, ``_13``, ``_14``) the same as their buffers, and
  the ECO session's read of it stopped on their nodes (1,001 warnings
  STA-1652, "pin sram_clock_feed_14:26 not found"), so that the ECO timed
  those nets without their extracted wire. The finishing stage renames
  such nets before the netlist is written, so sign-off, which extracts its
  own, is not affected; the extraction and ECO stages need the same
  renaming.

The ECO's reroute of the 559 nets was running at the end of this
record, so the sign-off of this route is not part of it.
