.. ============================================================================
.. 007_clean_build.rst   The flow from a clean build, with CI timing
.. ============================================================================

==============================
Run 007: Clean Build
==============================

1. Result
=========

Run 007 built commit 8485343 from synthesis to detailed placement through
make alone, with the flow of that commit: ``make ci-flow`` and then ``make
place`` and ``make congestion``. Its RTL is that of run 006, and it gave the
same netlist and the same timing, so the flow repeats from a clean build. It
is the first run with the scan port buffers kept through stitching, and no
cell without a load was left. The CI part (synthesis, floorplan, global placement, the
constraint check of both modes, the floorplan check and its damaged copy)
took 12 minutes 33 seconds at 4 threads::

    check_sdc: constraints/ingot_ips_func.sdc matches the design and leaves no endpoint unconstrained
    check_sdc: constraints/ingot_ips_shift.sdc matches the design; its endpoints are left to the early sign-off run
    PASS  utilization    50.01% of 27507 um2 outside macros, target 50 +- 2%
    PASS  chains         8 chains over 16545 flops, per clock {'clk': 7, 'ring_clk': 1}
    FAIL  pins           pix_data[0] on the west edge, planned north; pix_data[0] at x 0.0 um is outside its macros' span
    check_floorplan rejects the damaged layout

The placement stage then took 18 minutes. At the slow corner the setup slack
was -361.4 ps and the total -484,946 ps::

    final | 6 | 2079 | 125 | 7 | 83 | +0.1% | -358.093 | -128292.4 | -476750.7 | 3697 | u_repair.u_gather.line_left\[3\]$_SDFFE_PN0

2. Paths by Unit
================

The worst path of each unit is given below (place.units.rpt).

==============  =========  ========  =====================================================================
Unit            Endpoints  WNS (ps)  Worst path
==============  =========  ========  =====================================================================
u_repair        2586       -361.4    ``u_ctu_control.repair_ctx[8]`` to ``u_repair.u_gather.line_left[3]``
u_pixel_in      32         -346.0    ``u_ctu_control.search_ctx[8]`` to ``u_pixel_in.pix_ready``
u_recon_in      30         -322.3    ``u_ctu_control.repair_ctx[8]`` to ``u_recon_in.done_pending``
u_search        899        -285.3    engine 2 ``address_store_index[3]`` to engine 0 ``resolve_zero_top[23]``
u_compare       99         -238.9    ``children32[0]`` to ``cost32[16]``
u_line_store    41         -219.4    ``u_ctu_control.repair_ctx[8]`` to ``u_ram_0.address_q[7]``
u_ctu_control   7          -130.9    ``done_tag[1]`` to ``done_y[6]``
top             2          -118.7    ``u_search.u_store.g_column[1].groups[143]`` to ``scan_out[4]``
u_decision_out  64         -92.9     ``dec_ready`` to ``dec_data[63]``
u_cost8         4          -54.2     ``u_ctu_control.search_ctx[8]`` to ``u_ram_0.address_q[2]``
==============  =========  ========  =====================================================================

The paths are those of run 006. The worst leaves the CTU context register
in ``u_ctu_control`` and spends about 250 ps in wire, repeaters and a
fan-out tree before some 40 levels of address and select logic in the
repair gather.

The ``scan_out[4]`` path misses the functional mode's 400 ps budget because
the port buffer stayed where global placement had put it for the chain's
provisional end, and it drives 47 fF of wire to the pin (172 ps). The
stitcher now moves a kept port buffer beside its pin, for the next run.

3. Density and Routing
======================

Utilization was 50.01% at global placement and 53.06% after repair. The
density in 10 um bins is given below.

=========  ========  ========  ========  ========
Region     Mean, GP  Peak, GP  Mean, DP  Peak, DP
=========  ========  ========  ========  ========
North      55.2%     70.9%     59.3%     91.1%
Middle     60.4%     68.9%     63.1%     78.0%
South      48.2%     64.3%     51.4%     74.9%
=========  ========  ========  ========  ========

``make congestion`` overflowed on 3 gcell edges of M6, by one track, with
30.5% of the derated resources in use and 1,105 mm of wire.

4. Not Checked
==============

Hold was not analysed, because the fast corner waits for the clock tree. No
detailed routing and no DRC were run. ``make early`` on the placed database
gave SIGNOFF PARTIAL, with lock, placement taps, sdc, constrained and
exceptions passed in both modes.
