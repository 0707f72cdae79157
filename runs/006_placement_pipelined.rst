.. ============================================================================
.. 006_placement_pipelined.rst   Placement after the first timing fixes
.. ============================================================================

================================
Run 006: Placement, Timing Fixes
================================

1. Result
=========

Run 005 named two causes in the RTL. Commits 326a7aa and 9b963fb put a
register stage into the search engines' reference, prediction and
half-width SATD stages, and commit 7594766 made the repair take a copy of its
CTU context at its start, gave the pixel port a late copy of the parity and
registered the line wait's CTU position. The top-level bench stayed 16/16
with ``repair_cycles`` 17 and ``ctu_cycles`` 3,705.

The RTL of commit 7594766 went through ``make place FLOW_BUILD=build/base_r3``
at 4 threads, with the flow scripts of the working tree at that time (commit
7a12622 with the placement and Makefile changes then in progress). Setup
slack at SS after repair improved by 96 ps and total slack by 43%, but is
still far from the aim::

    [INFO RSZ-0094] Found 4052 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 810 out of 4052 (20.00%) violating endpoints...
        final |       6 |    2079 |      125 |      7 |    83 |    +0.1% | -358.093 |  -128292.4 |  -476750.7 |   3697 | u_repair.u_gather.line_left\[3\]$_SDFFE_PN0P_/D

2. Remaining Paths
==================

The failing endpoints by unit are given below (place.units.rpt).

==============  =========  ==========  ========  ==============================================================================
Unit            Endpoints  TNS (ps)    WNS (ps)  Worst path
==============  =========  ==========  ========  ==============================================================================
u_repair        2,586      -339,520    -361.4    u_ctu_control.repair_ctx[8] -> u_repair.u_gather.line_left[3]
u_pixel_in      32         -4,027      -346.0    u_ctu_control.search_ctx[8] -> u_pixel_in.pix_ready
u_recon_in      30         -3,668      -322.3    u_ctu_control.repair_ctx[8] -> u_recon_in.done_pending
u_search        899        -117,163    -285.3    engine 32 address_store_index[3] -> engine 8 resolve_zero_top[23]
u_compare       99         -11,195     -238.9    children32[0] -> cost32[16]
u_line_store    41         -6,460      -219.4    u_ctu_control.repair_ctx[8] -> u_ram_0.address_q[7]
u_ctu_control   7          -413        -130.9    done_tag[1] -> done_y[6]
top             2          -135        -118.7    a search store group -> scan_out[4]
u_decision_out  64         -2,153      -92.9     dec_ready -> dec_data[63]
u_cost8         4          -212        -54.2     u_ctu_control.search_ctx[8] -> u_ram_0.address_q[2]
==============  =========  ==========  ========  ==============================================================================

The repair still reads the context directly in its start cycle, for the
first block's parameters and the opening line read, and those paths still
cross the die from ips_ctu_control. The per-CTU edge values can be computed
in ips_ctu_control and handed over registered with the context. In the
search, the engines' entry decode and availability counts share one stage,
and the compare tree adds and decides in back-to-back steps. These are the
next RTL changes.

3. Figures
==========

The figures of runs 005 and 006 are given below.

==================================  ==================  ==================
Figure                              Run 005             Run 006
==================================  ==================  ==================
RTL commit                          190823d             7594766
Cells after synthesis               97,251              99,909
Cells after repair                  97,328              99,858
Core                                373.68 x 127.44 um  378.00 x 129.60 um
Utilization at global placement     49.97%              50.01%
Utilization after repair            53.17%              53.06%
WNS at SS                           -457.4 ps           -361.4 ps
TNS at SS                           -850,513 ps         -484,946 ps
Peak density, north/middle/south    96.0, 88.1, 70.4%   91.1, 78.0, 74.9%
==================================  ==================  ==================

Hold, routing overflow and DRC are not measured at this stage.
