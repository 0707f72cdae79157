.. ============================================================================
.. 009_rtl_timing.rst   Placement after the RTL timing fixes
.. ============================================================================

==============================
Run 009: RTL Timing Fixes
==============================

1. Result
=========

Run 009 took the RTL of commit e6b66ca, the last of six RTL commits from
8b4ac89 on, through ``make place FLOW_BUILD=build/rtl_timing THREADS=4`` with
the flow scripts of commit 599fd55. For comparison the RTL of run 006 (commit
7594766) went through the same flow in a build of its own. It gave -361.4 ps
and -484,802 ps (run 006: -484,946 ps) with two cells fewer.

Setup slack at SS after placement repair improved by 252 ps and total slack
by 75%, but the period is still missed by 109.8 ps::

    [INFO RSZ-0094] Found 3329 endpoints with setup violations.
        final |      23 |    2117 |      219 |     23 |   119 |    +0.1% | -103.383 |   -41488.0 |  -120450.7 |   2315 | u_repair.u_gather.lane_address\[6\]$_DFF_P_/D

The figures of both builds are given below.

==================================  ==================  ==================
Figure                              RTL of run 006      Run 009
==================================  ==================  ==================
RTL commit                          7594766             e6b66ca
Cells after synthesis               99,909              101,045
Cells after repair                  99,856              101,311
Core area                           48,988.8 um2        49,548.7 um2
Utilization at global placement     50.01%              50.00%
Utilization after repair            53.06%              53.15%
Standard-cell area after repair     14,595 um2          14,918 um2
WNS at SS                           -361.4 ps           -109.8 ps
TNS at SS                           -484,802 ps         -120,960 ps
Failing endpoints                   3,761               2,342
==================================  ==================  ==================

The outline follows the synthesized cell area at 50%, so the core grew by
1.1% with the 1,136 cells that the added register stages brought.

2. Causes and Fixes
===================

The repair read its CTU context, the compare map and the map select in its
start cycle, and the first block's parameters and opening line read crossed
the die from ``u_ctu_control`` within that cycle. The same start reached the
line store port and, through the copy grant, the reconstructed store::

    u_ctu_control.repair_ctx[8]$_DFFE_PP_/QN -> u_repair.u_gather.line_left[3]$_SDFFE_PN0P_/D   -361.4
    u_ctu_control.repair_ctx[8]$_DFFE_PP_/QN -> u_recon_in.done_pending$_SDFFE_PN0P_/D          -322.3

The CTU control now forms the picture edge of the repaired CTU (steps to the
right and bottom edges, left and above flags) and registers it with the
context. The repair copies context, edge and first-unit size at
``ctu_start``, forms the first block's parameters from the copies in the
next cycle, and starts from those registers a cycle later. The map select
follows the search context while no repair runs, and the original store and
cost banks take the context parity from copies of their own. Each copy has a
load condition of its own, because synthesis merges flops with the same
input (section 4). The first 8x8 unit of a CTU takes up to two cycles more
from ``ctu_start``.

The pixel port formed ``pix_ready`` after the original store granted the
pair write, through the tile count and the release compare. It now forms
ready as if the write were granted and applies the grant last.

In the search the 32x32 engine's registered store index fanned out to every
group of the store, with about 600 ps of buffering before the select, and
the picture edge and rates came from the search front in the entry and rate
cycles. The store select is now decoded one-hot at entry, and each engine
copies the per-CTU values on its own gated clock, which keeps the three
copies apart.

The compare tree compared and selected a 24-bit cost in one cycle behind a
step decode. It now compares in one step and selects from held copies in the
next, with strobes decoded a step ahead, and takes 78 cycles instead of 75.
The decision port loaded its 64 data flops on ``dec_ready``. Its two entries
now form a ring, read at a pointer. The fractional repair candidates shift
each row as they hold the window, which leaves the interpolation alone in
the cycle before the prediction register.

The failing units before and after are given below (place.units.rpt).

==============  ===========  =========  =========  =========  ==================================================
Unit            Run 006 RTL  Endpoints  Run 009    Endpoints  Worst path in run 009
==============  ===========  =========  =========  =========  ==================================================
u_repair        -361.4 ps    2,586      -109.8 ps  1,726      ``u_walk.position[6]`` to ``g_group[1].top_group``
u_search        -285.3 ps    898        -102.0 ps  539        ``u_cost.finished_valid`` to ``candidate_rate``
u_recon_in      -322.3 ps    30         -99.2 ps   18         ``u_walk.position[6]`` to ``done_pending``
u_pixel_in      -346.0 ps    32         -66.8 ps   20         ``u_ctu_control.step[3]`` to ``tile[7]``
u_line_store    -219.4 ps    41         -64.9 ps   22         ``u_walk.position[6]`` to ``u_ram_1.address_q``
u_decision_out  -92.9 ps     64         -52.9 ps   1          ``u_walk.position[6]`` to ``entry_word[1]``
u_compare       -238.9 ps    99         -30.3 ps   9          ``step[1]`` to ``cost8[7]``
u_cost32        met          --         -21.7 ps   2          compare ``step[1]`` to ``u_ram_0.address_q[0]``
top             met          --         -15.2 ps   5          ``read_pointer`` to ``dec_data[21]``
u_ctu_control   -130.9 ps    7          met        --
u_cost8         -54.2 ps     4          met        --
==============  ===========  =========  =========  =========  ==================================================

3. Remaining Paths
==================

The largest group left starts at the repair walk. Its end of CTU sets
``push``, which takes the next unit, starts the gather and writes the
decision port, all in one cycle (1,130 endpoints, -74,262 ps). Behind it come
the rate select of the 32x32 engine, whose wires inside the engine take
430 ps, and some 30 groups between -100 and -60 ps in the candidate
interpolation and planar steps, the engines' parent chain into the window and
DC fills, and the gather's DC sum. None of these was changed here.

4. Working States
=================

Three placements of uncommitted working states came before run 009 and one
after it, all with the flow and settings above. They are given below for
what they showed.

================================================  ==========  ============  =========
State                                             WNS (ps)    TNS (ps)      Cells
================================================  ==========  ============  =========
Context copy and edge only                        -236.3      -316,221      100,337
All units, rate added ahead of the compare        -341.9      -349,910      100,653
As above, two-stage repair start                  -360.3      -456,618      100,889
Run 009 RTL, gather start without the decision    -244.3      -117,196      100,551
================================================  ==========  ============  =========

In the first state the map select, the pixel port's release parity and the
original store's delayed parity were three flops with the same input, and
synthesis merged them into one, in the original store, so the repair's worst
path started there. The second and third states added the rate in the cycle
before the best-candidate compare. That brought the search front's rate
wires and two adders into one cycle (-360.3 ps, ``tag_mode`` to
``unit_rated``), so the engine kept its registered rate and the per-engine
copies were added instead.

The last state started the gather of a unit taken after its predecessor's
decision from the drain alone, which is equivalent because the decision
always comes later. The walk group stayed at -146.8 ps (``u_walk.found`` to
``top_group``), so the change was not kept. The 32x32 engine's rate select,
the same RTL as in run 009, went from -102.0 ps to -244.3 ps. Single groups
of paths move by 50 to 150 ps between placements, so a fix was judged by its
group over several states, and the WNS of run 009 is one draw of that
spread.

5. Function
===========

The top-level bench passes 16 of 16 with ``repair_cycles`` 17 and
``ctu_cycles`` 3,708 (3,705 before, the compare tree's three cycles), the
longest CTU 3,710 cycles. The repair's unit bench measures the first 8x8 unit
of a CTU at 23 cycles at most (21 before), within the 24 of spec 10.2. The
unit benches and ``make rtl-lint`` pass.

The sign-off mutant check of commit e6b66ca passed with 27 of 30 mutants
caught over all modules and 15 of 20 in control logic, one more drawn mutant
being equivalent. The survivors enable a line store macro while idle, invert
a clock gate's clock, change the drain guard count, drop the reset term of an
engine's latch load, leave the walk's found flag or the unit's first flag to
other events, read an extra tile, and miss a prefetch flag of the 16x16
engine.

6. Not Checked
==============

Only setup at the slow corner was timed, before the clock tree. Hold,
routing, the shift mode's own paths and the final revision were not built or
timed with this RTL, and no gate-level simulation was run.
