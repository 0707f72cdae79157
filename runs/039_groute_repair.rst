.. ============================================================================
.. 039_groute_repair.rst   Repair at global route on its own parasitics
.. ============================================================================

==================================================
Run 039: Repair at Global Route on Its Parasitics
==================================================

1. Result
=========

Run 039 rebuilt both revisions from the committed files (commit d064a12)
in an empty build folder, since the machine of run 037 had been replaced
and its build folder was gone, and reworked the global route stage so that
the ECO after detailed routing is left with little to do. The ECO of run
037 had to touch 2,250 cells and 4,780 nets on the clean route, and its
reroute did not converge within a session (runs/037, section 5).

The stages up to the clock tree repeat run 037 exactly on the base
revision: 101,973 cells after synthesis, a clock mean of 383.1 ps and a
spread of 144.1 ps at SS after the tree, port flops within 20.1 ps, and
4,693 hold buffers. The stage times were 4 minutes for synthesis, 2 for
the floorplan, 5 for global placement, 16 for placement, 20 for the tree
and 25 for the global route itself, with the final revision's stages
running beside them.

No detailed route was made. The global route stage took three tries, each
stopped or failed on something that the next fixed (sections 3 to 5). The
whole stage then ran on both revisions (section 6). Repair on the global
route's SPEF now reaches setup within -11.4 to -35.4 ps and hold above
+9.9 ps at FF in minutes, but once the repaired nets are routed setup falls
to -200 to -330 ps, which a second round of repair did not mend (section
7). A feed buffer for far SRAM clock taps took the tree's spread on the
global route from 237.6 to 168.8 ps (section 8).

2. The stage's new repair
=========================

The stage now writes the global route's parasitics as SPEF and reads them
back at SS, FF and TT, so that repair sees the routed clock wires, which
differ from the tree's estimate by up to 100 ps (runs/037, section 3). On
those parasitics it repairs, in this order (2d2e35f):

- slews and loads, 20% under their limits (run 037 had 512 pins over the
  slew limit at SS once extracted, signed off without the ECO);
- setup, 25 ps over zero, on the worst 20% of the endpoints, two passes;
- hold at FF, TT and SS, 15 ps over zero;
- then the endpoint buffers and capture clock buffers of flow/repair.tcl.

The margins aim at the step from global route to extracted wires, so that
the routed block needs only threshold swaps, which keep every wire, and a
few buffers. The typical corner is loaded because sign-off checks hold at
TT too (run 037: -73.9 ps at TT against -82.1 ps at FF).

3. Repair ran with the router in the loop
=========================================

The first try read the SPEF back over parasitics whose source was the
global route. Every change that repair made then went through the
incremental global router, and repair crawled. On the base revision::

    [INFO RSZ-0034] Found 994 slew violations.
    [INFO RSZ-0036] Found 33 capacitance violations.
    [INFO RSZ-0039] Resized 357 instances.
    [INFO RSZ-0038] Inserted 1862 buffers in 761 nets.
    [INFO RSZ-0094] Found 2074 endpoints with setup violations.

Slew and load repair took about 16 minutes. A first setup repair by
threshold swap alone on all 2,074 endpoints under the margin ran at about
55 endpoints a minute, 40 minutes a pass, and was stopped; setup repair
was cut to the worst 20% (414 endpoints), which took 24 minutes::

    final | 0 | 2828 | 84 | 4 | 73 | +0.0% | -60.014 | ... | 1312 | u_repair.u_gather.dc_part_held\[17\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 2828 instances: 180 up, 0 up match, 0 down, 2648 VT

Setup went from -369.1 ps (the routed wires before any repair) to -60.0
ps, with 2,648 threshold swaps. Hold repair then ran at about 20 endpoints
a minute, with or without a setup margin (560 of 3,009 endpoints in 25
minutes with one, 150 in 7 minutes without), and was stopped.

The fix (f35c8e7): after the SPEF is written, the parasitics are estimated
once by placement and the SPEF is read over them, so that repair
estimates only the nets it changes, by placement. Resumed from the
database that the stage writes after setup repair (5_1_grt_setup.odb),
with a scratch copy of the stage's tail, hold repair went through 3,031
endpoints at the three corners in about four minutes.

4. Hold stops at clock skew
===========================

Hold repair on the resumed database ended short of its margin::

    final | 0 | 98 | 0 | +1.2% | -75.170 | -1203.830 | u_line_store.copy_data_q[3]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    groute: 91 hold buffers on endpoint pins, 0 capture clock pins delayed

=================================  ==============  ==============
Figure at global route             Before hold     After hold
=================================  ==============  ==============
Setup WNS at SS                    -57.2 ps        -47.7 ps
Setup TNS at SS                    -1,040.5 ps     -8,396.1 ps
Hold WNS at FF                     -111.0 ps       -41.5 ps
Hold WNS at TT                     -107.3 ps       -10.4 ps
Hold WNS at SS                     -107.9 ps       +16.0 ps
=================================  ==============  ==============

The endpoint buffers stopped where setup had no room left: the decision
port's cost registers held -25.1 to -3.0 ps of hold with 2.6 to 11.6 ps
of setup. The worst hold paths before repair all run from a register
behind a clock gate to a register on the free tree, and the difference is
the tree's. At FF, from 5_1_grt_setup.odb on the global route's SPEF::

    clkbuf_3_6_0_clk/Y            42.92   150.20   (both paths)
    clock_balance_2_7/Y           63.86   214.06   launch: balance buffer
    u_recon_in.u_copy_gate/GCLK   12.54   226.60   launch: clock gate
    ...copy_inverse[3]/CLK                270.21   launch register
    clkbuf_4_12_0_clk/Y           66.55   235.44   capture
    clkbuf_6_50_0_clk/Y          144.63   380.07   capture
    clkbuf_leaf_376_clk/Y         36.43   416.50   capture
    slack                                -110.75   copy_data_q[3]/D

The capture clock is 147 ps later than the launch clock. Most of it is
one upper net of the free tree, ``clknet_6_50_0_clk``: a BUFx12 at
(232.9, 51.2) um drives six leaf buffers 34 to 48 um below it, 144.6 ps
at FF on the global route's wires (guides of 20 um on M4 and 60 um on
M5). Its parent net ``clknet_4_12_0_clk`` also feeds two SRAM clock
buffers, one 180 um away, with guides of 162 um on M6 and 224 um on M7.
The same pattern holds for the decision port's registers (skid_word,
dec_data) and the line store's SRAM inputs (u_ram_2 wd_in), all -103 to
-111 ps. Hold at this size is the tree's to fix, not repair's: the spread
of 144 ps after the tree becomes about 200 ps on routed wires.

5. Two more faults
==================

- The capture clock buffers of flow/repair.tcl: on the final revision's
  global route, insert_buffer declined the fifth buffer without an error,
  and the stage stopped when it looked for it to take it out again. The
  buffer is now looked up first (3d0562a). On the resumed base, it
  declined 30 of the 50 endpoints that the step looked at ("no buffer
  inserted on its clock pin"), and the other 20 were kept from it by their
  hold or launch room, so that none was kept; why it declines is not yet
  known.
- The incremental global route after the resumed repair stopped::

      [ERROR GRT-0183] Net net16702: heap underflow during 3D maze routing.

  The resumed session had started the incremental mode on a database read
  from disk, not on the stage's own route; whether the whole stage meets
  it too is what section 6 shows.

6. The whole stage
==================

The whole stage then ran by ``make groute`` with the flow of f35c8e7 on
both revisions, the base from 16:22 to 17:05 at 8 threads (25 minutes of
global routing, 18 of repair and legalization). Repair now took minutes
instead of hours. On the base revision::

    [INFO RSZ-0039] Resized 355 instances.
    [INFO RSZ-0038] Inserted 1447 buffers in 755 nets.
    [INFO RSZ-0094] Found 2013 endpoints with setup violations.
    final | 0 | 2551 | 65 | 3 | 80 | +0.0% | -50.673 | -65755.2 | -155.7 | 560 | u_repair.u_gather.dc_part_held\[1...
    [INFO RSZ-0051] Resized 2551 instances: 197 up, 0 up match, 0 down, 2354 VT
    [INFO RSZ-0046] Found 3011 endpoints with hold violations.
    final | 0 | 320 | 0 | +1.2% | 15.001 | 0.000 | u_search.g_engine[1]...dc_left_term[8]$_DFFE_PP_/D
    hold mend: round 1, 0 endpoints under 5 ps

Within the stage's session, hold repair reached its margin with 320
buffers, where the resumed session of section 4 stopped at -75.2 ps. The
two sessions differ in where the parasitics of the nets that slew and
setup repair had made came from (estimated by placement here, by the
global route in the resumed session); why that decides the worst hold
paths was not found in this run.

=================================  ==============  ==============  ==============
Base revision, SS unless named     Before repair   After repair    End of stage
=================================  ==============  ==============  ==============
Parasitics                         global route    its SPEF, new   global route
                                                   nets by
                                                   placement
Setup WNS                          -369.1 ps       -35.4 ps        -200.2 ps
Setup TNS                          -51,310.8 ps    -1,816.8 ps     -18,541.4 ps
Hold WNS at FF                     -111.0 ps       +9.9 ps         +10.2 ps
Hold WNS at TT / SS                --              --              +18.3 / +16.2 ps
Cells                              --              --              118,060
Utilization                        --              --              59.30%
=================================  ==============  ==============  ==============

Hold holds on the routed wires; setup does not. Once the repaired nets
have wires of their own, setup falls from -35.4 to -200.2 ps. The worst
path ends at the search's data clock gate, through a net that repair made
and estimated by placement::

    1   24.96  297.36   98.69 1140.90 ^ _174223_/Y (OAI21x1_ASAP7_75t_SL)
    1   27.50   69.53   96.66 1237.56 ^ wire10055/Y (BUFx6f_ASAP7_75t_L)
               148.32   45.27 1282.83 ^ u_search.u_data_gate.u_cell/ENA (ICGx4_ASAP7_75t_L)
                                     -200.23   slack (VIOLATED)

An x1 gate drives 25 fF at 297 ps of slew, over the slew limit less its
margin, which repair would not have left had it seen that wire. The next
worst endpoints (-143.6 ps at ``u_ctu_control.tile[1]``, -140.5 ps at
``u_pixel_in.beat_valid``, -115.3 ps at the line store's SRAM inputs)
were not traced in this run. Legalization moved no clock cell and
only 320 others, by at most 7.1 um, 44 of them cells whose threshold
alone had changed (the stage's lock compares masters, not footprints as
the ECO does).

The tree on the global route's wires, before any repair, read a mean of
431.1 ps and a spread of 237.6 ps at SS, and port flops from -43.1 to
+146.2 ps of the mean (``u_decision_out.dec_data[51]``), against 382.9,
144.1 and 19.9 ps on the tree stage's estimates.

On the final revision the same stage gave, after repair on its SPEF,
setup -18.1 ps and hold +9.8 ps at FF, +18.0 at TT and +24.6 at SS, with
1,207 slew buffers, 2,538 resized cells (2,341 of them by threshold) and
1,263 hold buffers. Its incremental route after legalization was still
running 35 minutes later, against three minutes on the base revision,
with the router giving up the clock nets' wider rules to relieve
congestion (GRT-0273 on ``clknet_0_u_recon_in.orig_row_clk``).

7. A second round of repair
===========================

A scratch copy of the stage ran two rounds of repair, each on the SPEF of
the global route as it stood, each followed by legalization and an
incremental route, on the tree of section 8. Cells whose threshold alone
had changed were kept in place in both rounds. Figures at SS, hold at FF:

=================================  ==========  ============  ==========
Step                               Setup WNS   Setup TNS     Hold WNS
=================================  ==========  ============  ==========
Round 1, global route's SPEF       -478.0 ps   -60,424.0 ps  -47.9 ps
Round 1, after repair              -20.2 ps    -123.4 ps     +9.9 ps
Round 1, routed                    -327.8 ps   -11,061.6 ps  +7.6 ps
Round 2, after repair              -11.4 ps    -33.0 ps      +15.0 ps
Round 2, routed (end of stage)     -246.4 ps   -17,637.2 ps  +13.8 ps
=================================  ==========  ============  ==========

The second round found 39 slew and 3 load violations on the routed nets,
swapped or sized 895 cells and added 35 buffers and 56 hold buffers, and
reached -11.4 ps; its incremental route took setup back to -246.4 ps. So
the fall does not come from a few new nets that a second look mends: each
incremental route after repair gives the critical nets wires much slower
than those they were repaired on. The same one-round stage, differing only
in which cells legalization could move, ended at -214.7 and at -327.8 ps
after its first route. The worst path at the end of the second round::

    10   60.43   20.12   41.64  501.01 v wire4806/Y (BUFx16f_ASAP7_75t_SL)
     2    1.48   45.79  422.94  923.95 v _094990_/Y (OR3x1_ASAP7_75t_SL)

The wire from the buffer that slew repair put at the driver of
``u_search.entry_half`` to one of its ten loads, 130 um away, costs about 380
ps: the net's guides run 29 um on M2, 67 on M3, 70 on M4, 101 on M5, 41 on
M6 and 5 on M7, in 289 pieces. Two rounds gave nothing over one, so the
stage keeps one round (f35c8e7); the two-round script was not committed.

8. A feed buffer for far SRAM taps
===================================

The tree stage hangs each SRAM's clock buffer on a tree net two levels
above the SRAM's write registers (flow/cts.tcl). Since the write registers
moved into the parents (runs/032), a register group can sit 200 um from
one of the macros it drives, and the tap then hangs that distance of wire
on an upper net of the tree, whose other branches it slows (section 4).
A tap more than 60 um from its net's driver now gets a feed buffer beside
that driver, which alone drives the long wire, and the tap may climb one
more level to keep its lead of 30 ps at FF (af31297). On the base revision
three taps got one: ``u_line_store.u_ram_1``, ``u_orig_store.u_ram_b0`` and
``u_orig_store.u_ram_b1``.

The tree stage and the global route stage (the flow of f35c8e7 with this
change) ran in a scratch build folder from the base revision's placement:

=====================================  ==============  ==============
Base revision                          Section 6       Feed buffers
=====================================  ==============  ==============
Tree (estimate): mean, spread at SS    382.9, 144.1    382.9, 144.1
Hold buffers of the tree stage         4,693           4,762
  of them before SRAM inputs           1,408           1,103
SRAM input hold at FF before repair    -40.9 ps        -11.3 ps
Tree on global route: mean, spread     431.1, 237.6    417.5, 168.8
Hold at FF on global route, before     -111.0 ps       -47.9 ps
Setup at SS after repair               -35.4 ps        -20.2 ps
Hold at FF / TT / SS after repair      +9.9 / -- / --  +9.9 / +17.8
                                                       / +26.6 ps
Hold buffers of global route           320             2,207
=====================================  ==============  ==============

The spread on the global route's wires fell from 237.6 to 168.8 ps, and
the hold before repair from -111.0 to -47.9 ps. At the end of the stage,
on the global route's wires, setup fell again, to -214.7 ps (TNS
-17,373.8 ps), with hold +7.7 ps at FF, 115,519 cells and a utilization of
58.64%. The worst path again ends at the search's data clock gate; the
next ones at the search engine's reference address registers (-208.4 to
-188.0 ps). The feed buffers mend the tree, not the estimate of the nets
that repair makes, which section 7 takes up.

A last trial read the one-round stage's database of section 8 in a
session of its own and routed it again with the whole global router (30
congestion passes, 25 minutes), instead of the incremental one:

=================================  ==========  ============  ==========
Global route parasitics            Setup WNS   Setup TNS     Hold at FF
=================================  ==========  ============  ==========
Stage's own end report             -214.7 ps   -17,373.8 ps  +7.7 ps
Database read again, same routes   -214.7 ps   -19,172.7 ps  -34.0 ps
Whole global route again           -207.2 ps   -11,478.0 ps  -38.7 ps
=================================  ==========  ============  ==========

The whole router laid ``u_search.entry_half``'s net in 60 guides instead
of 289, and setup stayed within 7.5 ps of the incremental route. So the
fall is not the incremental router's: the nets that repair makes and
estimates by placement are much slower on the global route's layers than
their estimate, and repair must see them routed.

The same database read again gives hold at FF of -34.0 ps where the
stage's own report gave +7.7 ps, with the same setup. The stage's report
runs in the session that had read the SPEF before repair, and the
incremental route had laid some clock nets again without their wider rule
(GRT-0273); which parasitics that report used for the clock nets is not
settled, so the stage's hold figures after repair stand only for that
session, not for the database.

A trial after that, on the same database read again: setup repair with
the global route as the parasitics source, so that each change is routed
at once (the router in the loop), on the worst 5% of the endpoints under
a 10 ps margin, one pass::

    [INFO RSZ-0094] Found 800 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 40 out of 800 (5.00%) violating endpoints...
    final | 0 | 1134 | 2 | 0 | 56 | +0.0% | -24.923 | -70234.0 | -61.6 | 14 | u_repair.u_gather.dc_pa...
    [INFO RSZ-0051] Resized 1134 instances: 123 up, 0 up match, 0 down, 1011 VT

In about five minutes setup went from -214.7 to -24.9 ps, with 1,011
threshold swaps, 123 larger cells and two buffers, so with hardly a new
net. The incremental route that followed stopped as in section 5
(GRT-0183, heap underflow in the 3D maze routing); both times the session
had started the incremental mode on a database read from disk, not on
its own route.

9. What follows
===============

- Setup at the end of the global route stage is decided by the global
  router's routes of the nets that repair changed, not by repair: on the
  SPEF the stage reaches -11.4 to -35.4 ps, and on the routed nets -200 to
  -330 ps, and the whole global router gives the same (-207.2 ps). A
  setup repair with the router in the loop, after the routed nets exist,
  took -214.7 to -24.9 ps in five minutes with almost only threshold swaps
  (section 8). The stage is to end so: the bulk of the repair on the SPEF
  as now, the incremental route, then a last setup repair with the router
  in the loop on the worst endpoints, all in the stage's own session, whose
  incremental mode has not failed.
- The stage's hold figures after repair must be read from the database in
  a session of their own (section 8: +7.7 ps in the stage, -34.0 ps read
  again).
- The tree's spread on routed wires is 168.8 ps with the feed buffers,
  against 80 ps. The gated branches against the free ones, and the upper
  nets' wire, are the next causes to take up at the tree stage.
- The final revision's incremental route after repair ran for over 50
  minutes at 62% utilization, where the base revision's took three.
- No detailed route: the base revision's build folder holds the tree of
  af31297 (4_cts.odb), from which the next global route starts.
