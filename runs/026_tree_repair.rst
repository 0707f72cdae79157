.. ============================================================================
.. 026_tree_repair.rst   Clock tree stage with SLVT repair
.. ============================================================================

==============================
Run 026: Tree With SLVT Repair
==============================

1. Result
=========

Run 026 took the placement of run 025 through ``make cts THREADS=6`` in two
states. State A is the flow of commit 1760495, whose only change at this
stage is SLVT in the repair. State B, commit b53c30e, repairs setup once
more after the hold buffers are legalized. Both start from the same tree.
All figures use placement parasitics, setup at SS and hold at FF.

=================================  ==============  ==============  ==============
Figure                             Run 024         State A         State B
=================================  ==============  ==============  ==============
Setup WNS, tree before repair      -472.2 ps       -332.8 ps       -332.8 ps
Setup TNS, tree before repair      --              -141,210 ps     -141,210 ps
Hold WNS at FF, tree               --              -111.4 ps       -111.4 ps
Setup WNS after repair             -274.2 ps       -208.6 ps       -158.5 ps
Setup TNS after repair             -282,037 ps     -79,385 ps      -28,920 ps
Hold WNS at FF after repair        -93.7 ps        -90.6 ps        -90.9 ps
Hold buffers (before SRAM inputs)  16,614 (427)    15,859 (389)    15,859 (389)
Cells                              121,047         120,167         120,271
Utilization                        59.53%          59.45%          59.51%
=================================  ==============  ==============  ==============

State B became the main build and went on to global routing.

2. Clock Tree
=============

The tree of both states is the one below (cts.clock_tree.rpt). The
register spread comes from the gated branches, whose gates hang on the
clock port's own tree while the free registers sit behind a chain of nine
delay buffers of about 250 ps::

    clock     corner   sinks    min_ps   mean_ps    max_ps spread_ps
    clk       slow    16939     387.7     488.4     637.6     249.9
    clk       fast    16939     237.8     299.4     401.9     164.1
    ring_clk  slow      150     124.9     126.9     129.4       4.6

Port flops lie from -30.5 to +48.7 ps of the mean at SS
(``u_recon_in.beat_data[113]`` the furthest). The SRAM inputs meet hold at
FF by 9.1 ps.

3. Remaining Paths
==================

The failing endpoints of state B by unit (cts.units.rpt) are given below.
The worst are the clock-gate enables of runs/020 and 021, whose gates the
tree clocks about 400 ps ahead of the flops that launch their enables::

    u_search       173    -3478.8   -158.5  u_core_reset.u_sync.stage_second -> u_search.g_engine[1].u_engine.u_clock_gate.u_cell/ENA
    u_repair      1185   -24605.5   -154.7  u_repair.u_walk.found -> u_repair.g_candidate[2].u_candidate.u_gate.u_cell/ENA
    u_recon_in       9     -513.9    -82.7  u_repair.u_walk.found -> u_recon_in.copy_index[1]
    u_pixel_in      21     -200.1    -27.9  u_pixel_in.tile[4] -> u_pixel_in.snapshot_bits_angular[0]
    u_ctu_control    1      -27.7    -27.7  u_core_reset.u_sync.stage_second -> u_ctu_control.u_tile_gate.u_cell/ENA

4. Gate Clones
==============

A third state cloned every clock gate with more than 32 sinks before the
tree, one clone for each cluster of nearby sinks, so that the tree would
clock the gates nearer the leaf level. The 144 gates got 314 clones. The
clones' clock pins came about 100 ps later, but the enables now had to reach
clones spread over each unit, and placement repair strung up to five
BUFx16f on them. The worst enable check before repair was -456.3 ps (a
repair candidate's clone, from ``u_repair.u_walk.found``), against -332.8 ps
without clones, so the state was stopped in repair and not kept.

5. Not Checked
==============

Only the tree stage was run in states A and B and the clone state, with
placement parasitics. The enable paths need the RTL change of runs/021,
which is not in the frozen RTL.
