.. ============================================================================
.. 030_padding.rst   Cell padding with the gate enables, to the first route pass
.. ============================================================================

==============================
Run 030: Cell Padding
==============================

1. Result
=========

Run 030 took the RTL with the gate enables from flops (runs/027) and the
flow of commit 3427e8a, which keeps one free site beside every cell in
global placement and in every legalization, from synthesis towards
``make route ROUTE_ITERATIONS=0 THREADS=12``, and was stopped in the last
step of global routing. Its figures are given below
beside runs 025 to 028, with setup at SS and hold at FF on placement
parasitics up to the tree and on global-route parasitics after it.

=================================  ==============  ==============  ==============
Figure                             Runs 025, 026   Run 027         Run 030
=================================  ==============  ==============  ==============
Setup WNS at placement             -2.6 ps         -4.5 ps         -4.7 ps
Setup TNS at placement             -35 ps          -70 ps          -351 ps
Placed density, peak of a region   95.3%           --              85.2%
Utilization at placement           53.45%          --              54.02%
Setup WNS, tree before repair      -332.8 ps       -205.4 ps       -195.7 ps
Setup WNS after tree repair        -158.5 ps       -39.8 ps        -80.6 ps
Setup TNS after tree repair        -28,920 ps      -251 ps         -1,761 ps
Hold WNS at FF after tree repair   -90.9 ps        -105.1 ps       -86.1 ps
Hold buffers (before SRAM inputs)  15,859 (389)    16,196 (761)    15,683 (575)
Port flops from the mean at SS     -30.5 to +48.7  -51.7 to +159.8 -44.7 to +138.0
Utilization after the tree         59.51%          59.82%          60.14%
=================================  ==============  ==============  ==============

2. Tree Stage
=============

The failing endpoints after the tree by unit (cts.units.rpt) are given
below. No clock-gate enable is among them. The worst is the decision port's
``dec_ready`` into ``offer``, whose input budget counts from the mean clock
arrival::

    u_decision_out   18   -302.5   -80.6  dec_ready -> u_decision_out.offer
    u_search         67   -639.0   -59.0  u_search.g_engine[1].u_engine.u_reference.next_half -> ...term_row_product[24]
    u_repair        115   -683.4   -35.1  u_repair.u_walk.position[6] -> u_repair.u_gather.g_group[6].top_group[12]
    u_recon_in       12   -128.7   -25.3  rec_data[114] -> u_recon_in.beat_data[114]
    u_pixel_in        1     -7.8    -7.8  u_repair.span[0] -> u_pixel_in.pix_ready

The pixel port's data flops sit behind a gate of their own since the gate
enables from flops, and their branch runs late, up to +138.0 ps from the
mean at SS (``u_pixel_in.beat_data[3]``). The port-flop step of the tree
stage moves a flop only below its own gate, so it cannot pull them in.

3. Leaf Diameter
================

A first state of this run also limited the tree's leaf clusters to 30 um
across, to lower the slew of the 23 clock pins over the limit in run 024,
which hang on leaf nets up to 82 um wide. After repair it ended at
-114.0 ps and -31,389 ps with 17,690 hold buffers, and clock pins still
read up to 153 ps of slew at SS (116 ps on the leaf nets of run 024's
pins), so the limit was dropped and the state is not kept.

4. Global Route
===============

The first global route ended with no overflow, at -82.8 ps and -27,140 ps
with 120,778 cells. It used 1,413,328 um of wire and 34.3% of the
resources. The tree of run 027, the same RTL without the padding, started
global routing later that day and used 1,186,463 um and 28.2%, with no
overflow and -91.4 ps at its first route, so the padding costs 19% more
wire::

    M2   57.25%   M3   46.26%   M4   51.23%   M5   20.47%   M6   35.91%   M7   5.99%

Setup repair at global route ended at -53.4 ps, and hold repair added 2,254
buffers. The incremental global route that follows them had not ended
after 60 minutes, with warnings that non-default rules of clock nets were
dropped to reduce congestion, so the run was stopped there. The whole stage
of run 028 took 25 minutes, and that of run 031, the same RTL without the
padding, 15.

5. Decision
===========

The padding was committed to main as 3427e8a and taken out again in
7ae83a9, because the tree stage ended 40.8 ps worse than run 027 without it,
global routing used more wire and did not finish its incremental step, and
the router's first pass, by which the padding was to be judged, was never
reached. It stays on branch ``route-pad``.

6. Not Checked
==============

The router's first pass, the final views and sign-off were not reached.
