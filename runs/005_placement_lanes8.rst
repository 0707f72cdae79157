.. ============================================================================
.. 005_placement_lanes8.rst   Placement of the reduced netlist at 8 lanes
.. ============================================================================

==============================
Run 005: Placement at 8 Lanes
==============================

1. Result
=========

The netlist of run 004 (RTL of commit 190823d with ``LANES`` = 8, flow
scripts of commit 7a12622 with the Makefile change then in progress) went
through synthesis, floorplan, global placement, repair and detailed
placement with ``make place FLOW_BUILD=build/base_r2`` at 4 threads. The
outline came out at 47,622 um2 of core for 13,038 um2 of cells at global
placement (49.97%), and every cell was placed legally. Timing at SS after
repair is 457 ps short of the 888.8 ps period, far from the -44 ps aimed at
for this stage::

    [INFO RSZ-0038] Inserted 3161 buffers in 1369 nets.
    [INFO RSZ-0094] Found 4327 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 865 out of 4327 (20.00%) violating endpoints...
        final |       2 |    1921 |       65 |      3 |    44 |    +0.0% | -431.642 |  -195129.4 |  -834191.7 |   4251 | u_repair.u_gather.line_left\[2\]$_SDFFE_PN0P_/D

2. Diagnosis
============

The failing endpoints grouped by unit are given below (place.units.rpt).

=============  =========  ============  ========  =================================================================
Unit           Endpoints  TNS (ps)      WNS (ps)  Worst path
=============  =========  ============  ========  =================================================================
u_repair       2,718      -580,365      -457.4    u_ctu_control.repair_ctx[8] -> u_repair.u_gather.line_left[2]
u_recon_in     46         -7,446        -450.0    u_ctu_control.repair_ctx[8] -> u_recon_in.line_done_tag[1]
u_search       1,185      -235,004      -429.3    window_phase[0] -> u_predict.out_residual[43] (8x8 engine)
u_pixel_in     72         -6,141        -372.4    u_ctu_control.repair_ctx[8] -> u_pixel_in.pix_ready
u_line_store   41         -9,627        -310.3    u_ctu_control.repair_ctx[8] -> u_ram_1.address_q[5]
u_ctu_control  10         -1,777        -228.9    search_ctx[20] -> search_ctx[4]
u_compare      144        -9,473        -166.2    children16[0] -> cost16[21]
u_orig_store   14         -591          -97.3     u_ctu_control.tile[0] -> u_ram_a1.address_q[5]
u_cost32       2          -90           -44.9     u_compare step[0] -> u_cost32.u_ram_0.enable_q
=============  =========  ============  ========  =================================================================

The worst paths of five units start at the parity bit of the repair's CTU
context in ips_ctu_control. It crosses the die through about 230 ps of wire
buffers and a fan-out tree and then feeds address and select arithmetic in
the same cycle. The context is constant for a whole CTU, so each consumer can
take a registered copy of what it derives from it. In the search the window
selection, the prediction and the residual share one stage. Both are RTL
changes.

Peak placement density stayed below the channels' limit except in two north
channels, where the density map reached 96% in the bins beside the original
buffers.

=============  ==========  ==========
Region         Mean (%)    Peak (%)
=============  ==========  ==========
North tier     58.9        96.0
Middle band    63.4        88.1
South tier     53.6        70.4
=============  ==========  ==========

3. Figures
==========

==================================  ==================
Figure                              Run 005
==================================  ==================
Cells after synthesis               97,251
Cells at global placement           92,667
Cells after repair                  97,328
Core area                           47,621.8 um2
Utilization at global placement     49.97%
Utilization after repair            53.17%
WNS at SS                           -457.4 ps
TNS at SS                           -850,513 ps
==================================  ==================

Hold, routing overflow and DRC are not measured at this stage.
