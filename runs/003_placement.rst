.. ============================================================================
.. 003_placement.rst   First complete placement of the base revision
.. ============================================================================

==============================
Run 003: Placement
==============================

1. Result
=========

Run 003 (commit d3e01b7, with the search store edits then in progress)
placed 154,548 cells in a core of 432.00 x 144.72 um. Utilization was 49.77%
at global placement and 53.51% after repair. At the slow corner with scan
flops, clock gates, derates and uncertainty, the setup slack was -481.0 ps
and the total -1,158,078 ps, over 5,554 endpoints::

    final | 34 | 5305 | 392 | 55 | 243 | +0.2% | -444.307 | -79536.6 | -1141204.0 | 5554 | u_engine32.u_reference.out_b\[25\]$_DFF_P_/
    [WARNING RSZ-0062] Unable to repair all setup violations.

Legalization then cost 37 ps. The stage took 27 minutes at 4 threads, of
which timing repair took 16. ``check_floorplan`` passed every item on the
placed design, the utilization target being judged at global placement.

2. Paths by Unit
================

The worst path of each unit, charged to the unit of its endpoint register, is
given below from place.units.rpt.

=============  =========  ==========  ========================================================================
Unit           Endpoints  WNS (ps)    Worst path
=============  =========  ==========  ========================================================================
u_engine8      369        -481.0      ``u_engine32.entry_tile[4]`` to ``u_engine8.u_reference.out_dc_sum[20]``
u_engine32     418        -479.1      ``u_engine32.entry_tile[4]`` to ``u_engine32.u_reference.out_b[25]``
u_engine16     369        -471.9      ``u_engine32.entry_line`` to ``u_engine16.u_cost.unit_count[1]``
u_repair       2452       -436.6      ``u_repair.y8[0]`` to ``u_repair.u_gather.g_chunk[1].left_value[105]``
u_pixel_in     103        -434.9      ``u_pixel_in.beat_first`` to ``u_pixel_in.pix_ready``
u_recon_in     1639       -385.8      ``u_recon_in.read_pointer[0]`` to ``u_recon_in.done_ctu_x[3]``
u_compare      142        -255.6      ``u_cost32.read_bank_delay[1]`` to ``u_compare.g_fixed_rate.unit32_mode[1]``
u_orig_store   56         -189.5      ``u_repair.span[1]`` to ``u_orig_store.u_ram_b0.address_q[1]``
u_ctu_control  9          -137.3      ``u_ctu_control.search_ctx[20]`` to ``u_ctu_control.search_ctx[2]``
u_line_store   8          -89.2       ``u_ctu_control.repair_ctx[13]`` to ``u_line_store.u_ram_3.address_q[6]``
u_cost8        8          -88.1       ``u_ctu_control.search_ctx[8]`` to ``u_cost8.u_ram_0.address_q[5]``
u_cost16       4          -40.2       ``u_ctu_control.search_ctx[8]`` to ``u_cost16.u_ram_0.address_q[3]``
=============  =========  ==========  ========================================================================

The engine paths start at the tile index of ``u_engine32``, which the other
two engines read across the strip without a register of their own. About
500 ps of the worst path are wire and repeaters to ``u_engine8``, and the
remaining 730 ps are the window select and the DC sum. A register at each
end of that bus and one more stage in the reference sum would remove both
parts. The repair gather, the pixel port's ready and the recon store's
pointers are logic of 15 to 25 levels that the 540 ps synthesis target did
not reach once the wires were placed. These are RTL changes, outside the
flow.

3. Placement Density
====================

The density in 10 um bins is given below. The mean stays near 60% in every
region, and the few bins above 90% lie in the channel of original buffer A
(wrapper flops and the port's repeaters) and in the middle band beside it.

=========  =====  =========  ========  ==========  ========
Region     Bins   Mean, GP   Peak, GP  Mean, DP    Peak, DP
=========  =====  =========  ========  ==========  ========
North      101    52.1%      70.8%     57.1%       99.1%
Middle     215    57.2%      69.9%     61.0%       98.7%
South      104    48.1%      68.8%     51.3%       77.4%
=========  =====  =========  ========  ==========  ========

4. Routing Estimate
===================

``make congestion`` routed the placed design globally on M2 to M7 with 25% of
every layer held back, in 8 minutes. Only 161 gcell edges overflowed, by 2
tracks at most, on M2, M4 and M6::

    M2   1079519   572035   52.99%   2 /  0 / 45
    M4   1158223   557222   48.11%   2 /  0 / 78
    M6   1061385   353797   33.33%   1 /  0 / 38
    Total 7207458  2375730  32.96%   5 /  0 / 161

5. Not Checked
==============

Hold was not analysed, because the fast corner waits for the clock tree. The
clock nets were routed as signals in the estimate. No detailed routing and no
DRC were run. ``signoff run --early`` on the placed database gave SIGNOFF
PARTIAL (lock, placement taps, sdc, constrained and exceptions passed) once
the project's own port budgets that the constraints set were added to a copy
of the sign-off configuration as ``[[timing.port]]`` entries: 0 to 0.4 ns for
the scan ports in the functional mode, and 0 to 4 ns for every port in the
shift mode. Without them the sdc check fails on those ports.
