.. ============================================================================
.. 043_base_rebuild.rst   Base revision built again from the committed files;
..                        ECO by threshold swap; final revision's channels
.. ============================================================================

=====================================================================
Run 043: Base Revision Rebuilt, ECO by Threshold Swap, Final Channels
=====================================================================

1. Result
=========

The build cache was empty when this run began, so the base revision was
built again from the committed files of ba7f3c2 (``make route
REVISION=base THREADS=8``, the route at its pinned 11 threads). Every
stage reproduced run 040: the global placement database is byte for byte
the one that the frozen floorplan names, and the global route stage and
the router's first pass ended at run 040's figures (section 2).

The detailed route started at 19:20 and ended with no violation at 00:42,
after 5 h 09 min 46 s at 11 threads, pass for pass at run 040's counts:

====  ===========  ===========  ============
Pass  Violations   Time         Peak memory
====  ===========  ===========  ============
0     38,383       58.6 min     35.7 GB
1     6,312        74.6 min     40.4 GB
2     5,309        59.3 min
3     276          33.2 min
4     39           13.6 min
5     14           16.3 min
6     11           11.0 min
7     11           9.0 min
8     0            34.0 min
====  ===========  ===========  ============

(from ``5_route.log``; pin access took 9 min 53 s before them).

A detailed route of the whole block takes about five hours on this
machine, and so did the ECO's reroute in both of its modes (runs/041).
The ECO stage now has a repair by threshold swaps alone
(``ECO_REPAIR=swap``, 26a8ee9), whose cells keep their places, sizes and
pins, so that the routed wires stand and nothing is routed again
(section 3). On this route the swap took setup from -92.7 to -69.5
ps with hold unchanged at +0.3 ps, which does not close it.

The final revision was taken through global route in a scratch copy of
the flow with partial placement blockages over the two south channels
that filled after the tree in run 041 (section 4).

2. The base revision built again
================================

Stages and their times, from the logs' dates (8 threads, the route 11):

=========================  ==========  ==========================================
Stage                      Time        Figure against run 040
=========================  ==========  ==========================================
Synthesis                  4 min       --
Floorplan                  1 min       --
Global placement           4.5 min     SHA-256 b61a3f86...1f81908, the database
                                       named in flow/frozen
Placement                  14.7 min    102,159 cells, 53.75% after repair
Clock tree                 17.1 min    4,762 hold buffers (1,103 before SRAM
                                       inputs), port flops within 19.9 ps
Global route stage         39.6 min    -31.7 ps setup, -77.0 ps TNS, -2.9 ps
                                       hold at FF, 115,520 cells: run 040's
Detailed route, pass 0     58.6 min    38,383 violations: run 040's
=========================  ==========  ==========================================

The flow repeats exactly at a fixed thread count: the global route stage's
repair, for one, reported run 040's counts (1,445 buffers in 751 nets,
359 resized, 1,053 resized in the loop).

3. ECO by threshold swap
========================

ASAP7's threshold flavours of a cell differ only in their implant layers,
with the same size, pins and obstructions, so a cell swapped between them
keeps every wire that touches it. ``ECO_REPAIR=swap`` runs only the
setup repair's threshold swap (``repair_timing -setup -sequence vt_swap``,
8 ps margin, all violating endpoints, four passes) on the extracted route,
checks that no cell moved, changed size or was added, and goes on to the
filler with nothing to route. It adds no hold buffer and aligns no port
flop, so it serves only where the route's hold and port figures already
pass. On run 040's extracted route hold was +0.3 ps at FF and setup
-92.7 ps.

On this run's route (``make eco REVISION=base ECO_REPAIR=swap
THREADS=12``), extracted, the stage read setup -92.7 ps (TNS -3,834.3 ps,
396 endpoints) and hold +0.3 ps at FF, run 040's figures. Its first
session stopped on signal 11 in the swap::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)

since a cell that changes master marks its nets dirty in the global
router, which held no grid; the mode now opens the router's incremental
session around the swap (0ce6e79). The second session swapped, and stopped on the stage's
own check::

    final |  0 | 238 | 0 | 0 | 12 | +0.0% | -31.153 | -62539.9 | -112.6 | 12 | u_search.g_engine\[1\].u_engine.u_reference.window\[2\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 238 instances: 9 up, 0 up match, 0 down, 229 VT
    [INFO RSZ-0043] Swapped pins on 12 instances.
    Error: eco.tcl, 258 eco: the threshold swap moved, resized, added or removed a cell

The sequence ``vt_swap`` still sized 9 cells up and swapped the pins of 12,
and the check caught the sizes (the pins it did not check yet). With all
of that, setup reached -31.2 ps on 12 endpoints, short of zero: the swap
alone does not close this route. The mode now turns pin swaps, the last
gasp, cloning and buffering off and checks the nets' pins as well
(a243ec3).

The third session, threshold swaps alone, ended in order (``status 0``)::

    final |  0 | 278 | 0 | 0 | 0 | +0.0% | -69.463 | -62706.4 | -466.2 | 60 | u_repair.u_gather.dc_part_held\[17\]$_DFF_P_/D
    eco: swapped L to SL       64
    eco: swapped R to SL      214
    eco: ECO_REPAIR is swap: 278 cells swapped between thresholds, no wire to lay again

=================================  =========  ===========  =========  ==========
Point (base, run 043's route)      Setup WNS  Setup TNS    Hold, FF   Endpoints
=================================  =========  ===========  =========  ==========
Extracted route, before the ECO    -92.7 ps   -3,834.3     +0.3 ps    396
Swaps, sizes and pin swaps         -31.2 ps   -112.6       --         12
(second session, stopped)
Threshold swaps alone (third)      -69.5 ps   -466.2       +0.3 ps    60
=================================  =========  ===========  =========  ==========

The swap leaves 60 endpoints, the worst ``u_repair.u_gather.dc_part_held[17]``,
the path that also ended run 040's global route stage worst (-31.7 ps
there). Threshold swaps cannot close this route, so the base still needs
the ECO's full repair and its whole reroute (``ECO_ROUTE_MODE=whole``,
about five hours); the swap's database was not signed off.

4. Final revision: partial placement blockages in two south channels
====================================================================

Run 041 found that the final revision's congestion sits in the channels of
the south tier's reconstructed-CTU pair (x = 139.2 to 176.5 um) and
line-store pair (x = 226.5 to 263.7 um), which fill once the tree's hold
buffers and the repairs land there. Trial E, in a scratch copy of the flow
outside the repository (``make groute REVISION=final THREADS=6``, nice),
put a partial placement blockage of 45% over each of the two channels (y =
2.16 to 48.96 um) for global placement only, and took it out again once
the cells stood. A probe on the base's global placement database first
showed that global placement honours such a blockage: with 20% over the
reconstructed-CTU channel, the cell area in it fell from 729 to 152 um2.

Cell area in the south tier's four pair channels (boxes between the
macros, halos included, from the stages' ``.boxes`` files):

=========================  ============  ============  ============  ============
Database                   16x16 costs   Recon. CTU    Line store    32x32 costs
=========================  ============  ============  ============  ============
Base, placement            39.2%         54.8%         53.6%         37.2%
Base, after the tree       43.3%         59.4%         55.0%         39.7%
Trial E, placement         55.1%         29.5%         30.6%         59.1%
Trial E, after the tree    57.6%         32.4%         32.1%         61.8%
=========================  ============  ============  ============  ============

The placer took its target density from 0.66 to 0.69 for the area the
blockages removed (GPL-0302), and the cells went to the neighbouring pair
channels and the north tier: the north's mean bin density after the tree
was 76.4% (peak 100%), against 66.8% in the base.

===========================================  ==================  ============
Final revision                               Run 040             Trial E
===========================================  ==================  ============
Hold buffers of the tree (before SRAM        5,032 (1,554)       4,309
inputs)                                                          (1,053)
clk spread at SS after the tree              111.2 ps            144.2 ps
clk spread at SS on the first global route   164.8 ps            197.9 ps
First global route                           no overflow at      no overflow
                                             the stage's end     after 12
                                                                 extra rounds
Setup / hold at FF, first global route       -224.9 / -91.3 ps   -311.1 /
                                                                 -70.4 ps
After slew, setup and hold repair on SPEF    -13.1 / +11.2 ps    -10.1 /
                                                                 +9.9 ps
Incremental route of the repaired nets       minutes             not ended
                                                                 after 2 h
                                                                 18 min
===========================================  ==================  ============

The incremental route of the repaired nets ran from 19:58 to 22:16 on one
core and turned off the non-default rules of clock nets to reduce
congestion (GRT-0273) before it was stopped, both to free memory for the
base's detailed route beside it (44 of 47 GB in use) and because it had
not converged. The blockages moved the crowding rather than removing it,
and the tree came out worse, so trial E is not taken into the flow.

Trial F set the final's global placement density from 0.66 to 0.60
(``place_density`` in the revision's settings, scratch copy, 3 threads),
so that every bin keeps more room for the cells that come after
placement. Global placement raised it to 0.64, the least that the free
area allows (GPL-0302). It was judged after the tree, since a global route
beside the base's detailed route would not have fit in memory:

=========================================  ==============  ==============
Final revision, after the tree             Run 040         Trial F
=========================================  ==============  ==============
Recon. CTU / line-store channel            --              60.9% / 62.0%
clk spread at SS                           111.2 ps        159.9 ps
Hold buffers (before SRAM inputs)          5,032 (1,554)   5,061 (1,402)
=========================================  ==============  ==============

Two points of density changed neither channel's fill nor the hold buffers,
and the spread rose, so trial F is not taken either. Both trials point
the same way as run 041: the channels fill with what comes after
placement, mostly hold buffers before the SRAM inputs, whose clocks
arrive late (after trial E's tree, the latest clock pin of ``clk`` at SS
is an SRAM clock, ``u_line_store.u_ram_1.u_macro/clk`` at 474.0 ps,
against a register mean of 373.0 ps, ``cts.clock_tree.rpt``). The next step is at that cause, in
the SRAM clock taps of the tree stage, which the base revision shares.
The final revision's channels remain open.

5. Macro match before routing
=============================

``scripts/macro_match.py`` compared the base revision's placement
database (``3_place.odb`` of section 2) with the final revision's of
section 4::

    MACRO MATCH PASS  16 macros and 15,279 strap shapes equal

Both revisions place their macros and power grid from the same floorplan,
so this shows that the final's frozen floorplan matches the base's at
placement. The match on the two routed revisions, which the hand-off
notes ask for, has not been made.
