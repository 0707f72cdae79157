.. ============================================================================
.. 035_clock_tree.rst   Clock tree rebuilt from its cause
.. ============================================================================

==============================
Run 035: Clock Tree
==============================

1. Cause
========

The tree of run 031 reached the registers at 443 to 678 ps at SS, a spread
of 236 ps around a mean of 519 ps, and hold repair then added about 16,000
buffers. The tree builder's log names the structure. It split the root net
into a tree for the 144 clock gates (``clk``, 145 sinks) and one for the
free registers (``clk_regs``, 3,641 sinks), and balanced them by putting
the free registers behind a chain of delay buffers. The free registers sat
behind 10 to 17 buffer stages. Each gated branch was tight in itself, but
the branches' means lay between 457 and 675 ps, since the estimate of each
branch's latency missed. The scan chains, stitched by location before the
tree existed, crossed between branches every few flops.

2. Trials on the Placement of Run 031
=====================================

The tree stage alone was run on the placement of run 031 with the builder's
options changed one at a time (scratch copies of flow/cts.tcl, not
committed). The figures are at SS on placement parasitics, with the count of
endpoints under 10 ps of hold slack at FF before repair.

=======================================================  ===============  =====  ==========
Trial                                                    Arrival, ps      Mean   Hold < 10
=======================================================  ===============  =====  ==========
Run 031's settings                                       443 to 678       519    4,534
Larger clusters (16 sinks, 40 um)                        455 to 672       525    4,712
No insertion delay                                       288 to 597       434    5,846
BUFx24 root, BUFx16f and BUFx24 in the list              429 to 674       530    5,310
The same without insertion delay                         235 to 617       425    7,857
Gates sized to ICGx4 LVT, no insertion delay             288 to 548       418    5,093
Gates sized to ICGx4 LVT, with insertion delay           433 to 640       509    4,111
The previous with branch balancing, target 370 ps        339 to 451       397    3,147
=======================================================  ===============  =====  ==========

``-balance_levels`` is obsolete in this OpenROAD and changed nothing.
Without the builder's insertion delay the free registers arrive at about
320 ps and the gated ones 80 to 240 ps later, by the size of the branch
behind the gate. That order can be corrected by moving late branches up the
tree and delaying early ones, while the builder's own balancing cannot be
undone. The ``ICGx1`` RVT gates of the RTL drive whole branches, and sizing
them to ``ICGx4`` LVT took 48 ps off the latest arrival. Ordering the scan
chains by clock leaf on the balanced tree took the endpoints under 10 ps at
FF from 6,156 to 3,612, of which 468 are scan inputs against 2,960 before.

3. Fix
======

The tree stage (flow/cts.tcl, with flow/clock_balance.tcl) now sizes the
gates, builds the tree without insertion delay, balances the branches to a
target of 370 ps (two rounds of moves up the tree, two of delay buffers),
taps each SRAM clock where it leads its wrapper flops by 30 ps at FF,
stitches the scan chains again by clock leaf, and then aligns the port
flops. doc/floorplan.rst, section 8, describes the steps.

4. Result
=========

Run 035 took the RTL of commit ecac5b1 (the write registers in the parents
and the reset synchronizer) through the flow at 8 threads, on branch run032
for its ECO stage. The figures at SS are given below against run 031 and its
tree (run 027's flow).

==================================  ==================  ==================
Figure                              Run 031             Run 035
==================================  ==================  ==================
Arrival after the tree              443 to 678 ps       328 to 479 ps
Mean insertion after the tree       519 ps              389 ps
Spread after the tree               236 ps              150 ps
Spread after the tree, FF           125 ps              112 ps
Port flops from the mean, SS        up to 55 ps         -18 to +60 ps
Hold buffers after the tree         16,196              7,202
Hold buffers before SRAM inputs     761                 1,180
Cells after the tree and repair     120,777             112,918
Utilization after the tree          59.8%               55.8%
Setup after the tree                -39.8 ps            -1.0 ps
Arrival at global route             --                  353 to 591 ps
Cells at global route               124,041             113,676
Utilization at global route         60.8%               58.1%
Setup at global route               -109.1 ps           -39.4 ps
Hold at FF at global route          -33.0 ps            -69.6 ps
==================================  ==================  ==================

The tree stage's log ends with these lines::

    clock units: 561 units, 17023 registers, weighted mean 387.1 ps, unit means 350.0 to 446.4 ps
    port flops: clk       slow     326     389.0       -17.8       +59.8  u_pixel_in.beat_data[11]$_DFF_P_/CLK
    cts: hold buffers 7202, 1180 of them before SRAM inputs

5. Open
=======

The tree misses the figures asked of it in three ways. The spread after the
tree is 150 ps against 80, and the routed wires widen it to 238 ps at global
route, because the balance was made on placement estimates of M5 wire. The
unit means moved from 350-446 ps to 380-510 ps there. Six small gated
units, the pixel port's beat gate among them, stayed 70 to 76 ps late after
their one move, and the pixel flops behind that gate are 60 ps from the
mean. Hold buffers number 7,202, against a goal of fewer than 3,000.

6. Tree Stage after Run 035
===========================

Five changes followed on main once run 035 had passed its tree stage. A
unit still more than 40 ps late may move again. Leaf buffers more than
15 um from their loads move to the loads' centre (one sat 80 um away at the
core's edge and gave its 13 registers 154 ps of slew at TT). Leaf nets over
40 um are split into groups of 25 um. A leaf buffer that drives registers
and also gates gives the gates a buffer of their own, since delaying the
registers had delayed the pixel port's beat gate with them. Global routing
balances the branches once more on routed wires and aligns the port flops.

The tree stage of main (commit e846979) was run alone on
the placement of the same RTL, built to the tree in a scratch folder at
commit 069baed. The figures at SS are given below, the TT slew from an
OpenSTA session at TT on placement parasitics. The balance at global route
has not been run yet.

=================================  ============  ============
Figure                             Run 035       Main
=================================  ============  ============
Arrival after the tree             328 to 479    329 to 474
Mean insertion                     389 ps        383 ps
Spread, SS / FF                    150 / 112 ps  144 / 102 ps
Port flops from the mean, SS       -18 to +60    -20 to +20
Clock pins over 60 ps at TT        13            0 (worst 54 ps)
Hold buffers                       7,202         4,693
Hold buffers before SRAM inputs    1,180         1,408
Cells after the tree and repair    112,918       110,376
Setup / hold after the tree        -1.0 / -46.7  -1.7 / +9.7
=================================  ============  ============
