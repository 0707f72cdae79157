.. ============================================================================
.. 038_final_tree.rst   The final revision in the base outline, up to the tree
.. ============================================================================

=================================================
Run 038: Final Revision, Floorplan to Clock Tree
=================================================

1. Result
=========

Run 038 took the final revision (``IPS_FINAL``, commit fdf8b89) through
synthesis, the frozen floorplan, placement and the clock tree stage,
beside the base revision's run 037, with ``make synth``, ``make place``
and ``make cts`` with ``REVISION=final`` at 2 to 3 threads. The frozen
floorplan files were written by ``make frozen-floorplan
FROZEN_STAGE=3_1_gplace`` from run 037's global placement, since pins,
macros and outline do not move after the floorplan stage. They are not committed: they are written again from the
signed-off base.

Placement met its targets. The clock tree did not: it came out much worse
than the base revision's tree from the same flow, and the run stopped
there. Two trials on the same placement followed (sections 3 and 4).
No global or detailed route was made.

=================================  ==============  ==============
Figure                             Base, run 037   Final, run 038
=================================  ==============  ==============
Cells after synthesis              101,973         109,327
Utilization at global placement    50.39%          53.39%
Setup WNS after placement (SS)     --              -2.4 ps
Registers on ``clk``               17,039          17,773
Unit means before balancing        --              305 to 557 ps
Units moved up the tree            21, 88          126, 158
Units delayed                      350, 202        259, 80
Clock mean at SS after the tree    383.1 ps        414.5 ps
Clock spread at SS after the tree  144.4 ps        284.8 ps
Port flops from the mean (SS)      -20.1, +19.6    -20.2, +72.2
Hold buffers                       4,693           11,101
Utilization after the tree         57.08%          62.36%
=================================  ==============  ==============

``make utilization REVISION=final`` reads 53.39% on the final revision's
global placement, against the requirement's figure of near 54% (target
54%, tolerance 2%, set in flow/ingot_ips_final.tcl by ad73521)::

    PASS  utilization  53.39%, target 54 +- 2%
    INFO  utilization  57.31%, target 54 +- 2%, judged at global placement only
    INFO  utilization  62.36%, target 54 +- 2%, judged at global placement only

``make check-floorplan REVISION=final`` passes on the same database (pins
on their planned edges and layers, signals on M1 to M7, eight chains).

2. Diagnosis
============

A copy of the tree stage stopped before branch balancing (the built tree
as the builder left it) gives the unit means at SS on placement
estimates. The six largest gates come last::

    clock units: late 485.9 ps, 839 registers behind u_repair.g_candidate\[1\].u_candidate.u_gate.u_cell
    clock units: late 489.6 ps, 839 registers behind u_repair.g_candidate\[2\].u_candidate.u_gate.u_cell
    clock units: late 492.2 ps, 998 registers behind u_repair.g_candidate\[0\].u_candidate.u_gate.u_cell
    clock units: late 523.5 ps, 650 registers behind u_search.g_engine\[1\].u_engine.u_clock_gate.u_cell
    clock units: late 524.0 ps, 741 registers behind u_search.g_engine\[2\].u_engine.u_clock_gate.u_cell
    clock units: late 557.2 ps, 626 registers behind u_search.g_engine\[0\].u_engine.u_clock_gate.u_cell
    clock units: 640 units, 17757 registers, weighted mean 423.1 ps, unit means 305.4 to 557.2 ps

Every gate's input arrives at 310 to 370 ps. Behind the engines' gates
the registers spread over 250 to 316 um of the strip's 382 um, and arrive
195 to 228 ps after the gate's input; behind the repair candidates' gates,
over 185 to 208 um, 167 to 174 ps. The other gates' registers lie within
about 100 um and arrive 80 to 120 ps after the gate.

The balance then moves a late unit to a tree net higher up through a new
buffer placed at the unit. The weighted mean starts 53 ps over the 370 ps
target, so most units are late, and 284 moves hung 180 buffers and their
long wires on the builder's 16 upper nets: ``clknet_3_7_0_clk`` carries 62
of them, ``clknet_3_4_0_clk`` 46. The base revision's tree, whose means
started nearer the target, moved 109 units and carries at most 36 on one
net. A register behind one of the recon port's gates shows the cost at SS::

     fanout  cap    slew   delay  time
     34      82.6   88.3   57.0   1101.3 ^ clkbuf_2_2_0_clk/Y (BUFx12_ASAP7_75t_L)
     51      81.2   83.9   98.8   1200.1 ^ clkbuf_3_4_0_clk/Y (BUFx12_ASAP7_75t_L)
      1       1.6   27.4  156.7   1356.8 ^ clock_balance_2_52/Y (BUFx4_ASAP7_75t_L)
      1       1.1   10.4   21.9   1378.7 ^ u_recon_in.u_row_gate.u_cell/GCLK (ICGx4_ASAP7_75t_L)

Each move slows every other load of the upper net, so the second pass
found more late units than the first (158 against 126), and the recon
port's four gates ended at 537 to 545 ps.

3. Trial: gates copied by region
================================

A trial copied each gate whose loads spread over more than 120 um, one
copy for each 100 um of spread with the same clock, enable and test
enable, placed at its group's centre, before the tree was built (11 copies
of the six gates above). It did not help: the balance made more moves
(136 and 179), and the tree after balancing had a mean of 433.0 ps and a
spread of 248.3 ps at SS. The trial's code was not kept.

4. Trial: moves beside the upper net, at most eight on a net
============================================================

A second trial changed how a late unit moves up, behind two flow settings
that only the final revision sets (flow/ingot_ips_final.tcl): the new
buffer, a BUFx8, stands beside the upper net's pin nearest the unit, so
the upper net gains a short stub and one input, and the buffer drives the
long wire; and an upper net takes at most eight moves, the next best level
taking the rest. The whole tree stage ran on the same placement::

    clock balance: pass 1, 106 units moved up the tree, 0 delayed, target 370 ps
    clock balance: pass 2, 12 units moved up the tree, 0 delayed, target 370 ps
    clock balance: pass 3, 0 units moved up the tree, 389 delayed, target 370 ps
    clock balance: pass 4, 0 units moved up the tree, 92 delayed, target 370 ps
    clock units: 640 units, 17757 registers, weighted mean 375.3 ps, unit means 349.4 to 425.4 ps
    clock tree: clk       slow    17773     340.3     376.2     451.5     111.2

=================================  ==============  ==============
Figure, final revision             Run 038         Second trial
=================================  ==============  ==============
Clock mean at SS after the tree    414.5 ps        376.2 ps
Clock spread at SS after the tree  284.8 ps        111.2 ps
Clock spread at FF after the tree  220.9 ps        86.6 ps
Port flops from the mean (SS)      -20.2, +72.2    -19.8, +32.2
Hold buffers                       11,101          5,159
Utilization after the tree         62.36%          60.79%
Setup WNS after the tree (SS)      -26.1 ps        -1.7 ps
Hold WNS after the tree (FF)       +6.4 ps         -44.8 ps
=================================  ==============  ==============

The spread fell to below the base revision's (144.4 ps in run 037). Hold
repair, however, stopped on one scan input with -45 ps left, after 3,400
iterations on the same endpoint, and four more scan inputs of the same
engine stayed between -27 and -39 ps::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    u_search.g_engine[0].u_engine.g_half_satd.u_satd.row_done[0][42]$_DFF_P_/SI  311.02  266.18  -44.85 (VIOLATED)

The path, read again on the trial's database at FF, crosses in its scan
chain from a free register of the SRAM wrapper, clocked at 200.9 ps, to a
register behind engine 0's gate, clocked at 302.1 ps. Of that, 96.1 ps is
the last stage alone: the leaf buffer hangs at the end of a long wire from
an upper net of the gated subtree (15 loads, 45.2 fF)::

    15   45.2   11.8   24.6  205.6 ^ clkbuf_3_3__f_u_search.g_engine[0].u_engine.g_half_satd.u_satd.clk/Y (BUFx12_ASAP7_75t_L)
     9    6.3   15.5   96.1  301.7 ^ clkbuf_leaf_21_u_search.g_engine[0].u_engine.g_half_satd.u_satd.clk/Y (BUFx8_ASAP7_75t_L)

Three hold buffers were already on the path; why the repair added no more
is not yet traced.

The two settings were committed for the final revision (1f82657). The
base revision keeps the balance of run 037.

5. Global route with the second trial's settings
=================================================

Commit 1f82657 took the final revision from its floorplan through global
route in a worktree of its own (``make groute REVISION=final THREADS=3``),
since the settings file changed. The tree stage repeated the second trial
exactly, and global routing ended with no overflow:

=================================  ==============  ==============
Figure at global route             Base, run 037   Final, 1f82657
=================================  ==============  ==============
Utilization                        57.40%          61.11%
Cells                              111,031         118,920
M2 / M3 / M4 usage                 59.0 / 44.4 /   63.0 / 47.0 /
                                   52.9%           56.3%
Overflow                           0               0
Clock mean at SS                   421.8 ps        399.1 ps
Clock spread at SS                 198.4 ps        177.5 ps
Port flops from the mean (SS)      -33.2, +55.2    -31.3, +112.0
Setup WNS (SS)                     -56.0 ps        -45.8 ps
Hold WNS (FF)                      -91.7 ps        -104.8 ps
=================================  ==============  ==============

The recon port's data flops (``u_recon_in.beat_data``) arrive 112 ps after
the mean on global-route wires; the ECO stage aligns port flops on the
extracted wires. No detailed route was started: the base revision's route
held the memory (about 38 GB) until it ended.

6. What follows
===============

The final revision's next run starts from this global route: the late
leaf above and the recon port's flops are looked at first, then the
detailed route follows at the pinned 11 threads, and the ECO stage. The
outline, pins and macros stay as frozen.
