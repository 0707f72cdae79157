.. ============================================================================
.. 013_route.rst   Global and detailed routing of the base revision
.. ============================================================================

==============================
Run 013: Routing
==============================

1. Result
=========

Run 013 took the clock tree database of run 012 (RTL of commit 7dfa1c3)
through global routing with flow/global_route.tcl of commit d1e0cce and then
through detailed routing at 8 threads. Both stages were started with the
environment of their make targets but outside make, for the reason given in
run 012. Global routing ended without overflow. The figures are given below,
at the slow corner for setup and the fast corner for hold.

=============================  ==============  ==============  ==============
Figure                         Clock tree      Global route,   Global route,
                                               first           after repair
=============================  ==============  ==============  ==============
Parasitics                     placement       routing         routing
Setup WNS                      -343.8 ps       -399.9 ps       -342.0 ps
Setup TNS                      -449,435 ps     -589,706 ps     -433,041 ps
Hold WNS at FF                 -122.9 ps       -141.4 ps       -17.7 ps
SRAM-input hold WNS at FF      +6.1 ps         --              -9.0 ps
Port flops from the mean, SS   -22 to +44 ps   --              -23 to +40 ps
Cells                          120,425         120,425         125,973
Standard-cell area             16,450 um2      16,450 um2      16,884 um2
Utilization                    59.80%          59.80%          61.38%
=============================  ==============  ==============  ==============

2. Global Routing
=================

The placement estimate held back 25% of every layer, as the platform does.
On a copy of the tree before repair that setting needed 23 extra passes of
overflow repair, while the final congestion map left M5 and M7 nearly empty.
The upper layers were then held back 10% and M3 20%, and M2 kept 25% for
pin access. Both settings were judged on the same database at 4 threads::

    [INFO GRT-0303] Global routing runtime = 00:23:13
    [INFO GRT-0303] Global routing runtime = 00:01:37

The figures of both are given below.

===========================  ====================  ====================
Figure                       25% on M2 to M7       25%, 20%, 10% (kept)
===========================  ====================  ====================
Runtime                      23 min 13 s           1 min 37 s
Overflow at the end          0                     0
Wire                         1,177 mm              1,087 mm
Vias                         897,992               859,137
Setup WNS on its parasitics  -864.7 ps             -585.4 ps
===========================  ====================  ====================

The repaired tree of run 012 routed in 1 minute 48 seconds with no overflow,
1,144 mm of wire and 944,986 vias. The use of each layer is given below.

=====  ========  ========
Layer  Held      Used
=====  ========  ========
M2     25%       50.6%
M3     20%       38.8%
M4     10%       44.0%
M5     10%       13.6%
M6     10%       28.8%
M7     10%       2.0%
=====  ========  ========

``check_antennas`` found nothing, which it cannot on this kit, since the
ASAP7 technology LEF has no antenna rules.

3. Repair at Global Routing
===========================

``repair_design`` fixed 136 slew and 1 load violation with 189 buffers.
Setup repair in two passes took the worst slack from -399.9 to -341.9 ps in
about 15 minutes.

Hold repair on routing parasitics reroutes every net that it changes, and it
ran at about ten endpoints a minute on 1,997 failing endpoints. It was
stopped twice, once unbounded and once with ``-max_iterations 150``, which
did not bound it. The stage now repairs hold on placement estimates with
the 10 ps margin, inside an incremental route. There 1,445 endpoints failed,
and repair took 5,169 buffers and about 3 minutes::

    final |       0 |    5169 |            0 |    +1.0% |  10.005 |   0.000 | u_repair.g_candidate[1].u_candidate.u_satd.magnitude[2][41]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 5169 hold buffers.

On routing parasitics the worst hold slack after it is -17.7 ps, and 6 SRAM
inputs miss by up to 9.0 ps. Together with the tree stage the design now
holds 22,964 hold buffers. Traced from each chain of hold buffers to its
last load, 9,721 of the 17,795 of run 012 end at a scan input.

The worst setup paths by unit are given below (groute.units.rpt).

==============  =========  ========  ==================================================================================
Unit            Endpoints  WNS (ps)  Worst path
==============  =========  ========  ==================================================================================
u_repair        2,763      -342.0    ``u_ctu_control.repair_ctx[8]`` to ``u_repair.u_gather.left_rows[6]``
u_pixel_in      70         -333.5    ``u_ctu_control.tile[0]`` to ``u_pixel_in.pix_ready``
u_search        1,065      -308.3    ``u_core_reset.u_sync.stage_second`` to the engine 1 clock gate enable
u_recon_in      43         -299.2    ``u_ctu_control.repair_start`` to ``u_recon_in.done_pending``
u_orig_store    67         -193.9    ``u_pixel_in.even_data[94]`` to ``u_orig_store.u_ram_a0.write_data_q[94]``
u_compare       96         -187.2    ``u_compare.g_fixed_rate.step[1]`` to ``children32[11]``
==============  =========  ========  ==================================================================================

4. Detailed Routing
===================

Decap and filler filled every row first (105,365 instances), since the
decap cells carry M1 obstructions. Pin access and the first pass of
``detailed_route`` at 8 threads took about an hour, and the first pass left
60,687 violations, most of them on M2 to M4::

    [INFO DRT-0199]   Number of violations = 60687.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      141      0   1572      0   3578      0   1838      0    361      0     83      0      8
    Short                0      2   6183    286   1984     47   2270     79    437     46    481     10     14
    eolKeepOut           0      0  12816      0   3502      0   4636      0    714      0    221      0     18
    [INFO DRT-0267] cpu time = 06:29:04, elapsed time = 00:51:29, memory = 35193.17 (MB), peak = 36991.82 (MB)

The second pass reached 20% in 14 minutes with no fewer violations, so it
was heading for about 70 minutes, and the route could not end within the
session at that pace. It was stopped at 11:42, and the stage was run again
with ``ROUTE_ITERATIONS=1``, so that the whole flow reaches a layout however
dirty. The router takes this as its last pass, counted from 0, so the new
run makes two passes. Its first pass repeated the stopped run's exactly
(60,687 violations after 48 minutes). Its second pass had just started when
the router's process ended at 12:45 together with the shell session that had
started it, before any database was written. The router held 37 GB of the
machine's 47 GB throughout. The RTL of this run was frozen out by then
(runs/023), so the route was not started again on it, and the build of runs
012 and 013 is kept aside for reference.

The first pass laid 1,025 mm of wire (M2 184 mm, M3 260 mm, M4 268 mm, M5
104 mm, M6 189 mm, M7 21 mm) and 1.40 million vias. Where the violations
lie was not mapped. The placement they sit on is dense: utilization rose
from 53.1% after placement to 61.4% with the tree and 22,964 hold buffers,
and the north channels reached 100% in 10 um bins after the tree.

5. Not Checked
==============

The figures use placement estimates at the tree and global-routing
parasitics after it. No extracted timing and no sign-off check had run on
this routing, since no routed database was written. The shift mode was timed only
with the functional period. The unbounded route was stopped in its second
pass, so whether it would have converged is not known.
