.. ============================================================================
.. 010_rtl_timing_spread.rst   Placement of two more fixes, and its spread
.. ============================================================================

==============================
Run 010: Placement Spread
==============================

1. Result
=========

Run 010 took the RTL of commit 599566e through ``make place
FLOW_BUILD=build/rtl_timing THREADS=4`` with the flow scripts of commit
599fd55, as run 009 did. It adds two fixes to run 009's RTL. The 32x32
engine decodes the start of its 64x64 replay a cycle ahead from the SATD tags
and registers it, and the decision port's free entry takes the repair's word
in every cycle with space, so ``push`` leaves the load enable. The paths
that they address no longer fail::

    run 009   u_search.g_engine[2].u_engine.u_cost.finished_valid -> candidate_rate[11]     -102.0
    run 009   u_repair.u_walk.position[6] -> u_decision_out.entry_word[1]                      -52.9
    run 010   no failing endpoint at candidate_rate or entry_word

The design as a whole came out worse than in run 009::

    [INFO RSZ-0094] Found 3445 endpoints with setup violations.
        final |      19 |    1609 |      160 |     21 |    87 |    +0.1% | -177.291 |   -55849.9 |  -287225.0 |   2781 | u_repair.u_gather.g_group\[3\].left_group\[43\]$_DFF_

2. Spread
=========

Three placements of nearly the same RTL are given below. The second is run
009's RTL with the gather of a taken unit started from the drain alone, which
is equivalent (run 009, section 4).

===============================  ===========  ===========  ===========
Figure                           Run 009      Variant      Run 010
===============================  ===========  ===========  ===========
RTL commit                       e6b66ca      --           599566e
Cells after repair               101,311      100,551      101,085
Utilization after repair         53.15%       52.90%       53.05%
WNS at SS                        -109.8 ps    -244.3 ps    -214.8 ps
TNS at SS                        -120,960 ps  -117,196 ps  -294,423 ps
Failing endpoints                2,342        2,424        2,812
Walk to gather groups            -109.8 ps    -146.8 ps    -182.7 ps
===============================  ===========  ===========  ===========

No change between run 009 and run 010 touches the groups that moved most.
The walk to the gather's group registers (1,119 endpoints) went from -109.8
to -182.7 ps, and the candidate window shift from -62.4 ps to -214.8 ps.
A placement of this design therefore moves single groups of paths by up to
150 ps and the total by a factor of two. Run 009's -109.8 ps is the best of
three draws. A fix is judged by the group of paths it addresses, and the
design by several placements.

3. Remaining Paths
==================

The worst groups of run 010 are given below.

================================================================  =========  =========
Group                                                             WNS (ps)   Endpoints
================================================================  =========  =========
Candidate ``shift`` to ``window`` (repair)                        -214.8     135
Walk ``position`` to gather group registers                       -182.7     1,119
Candidate ``sum`` to ``result_cost``                              -173.8     27
Engine ``address_child`` to ``dc_top_fill`` (search)              -172.2     124
``entry_line`` to the engines' ``row_rest``                       -170.9     61
Repair ``step`` to ``u_recon_in.line_done_tag``                   -170.7     42
Engine ``resolve_second_side`` to ``window``                      -170.4     93
``u_decision_out.read_pointer`` to ``dec_data``                   -76.7      1
================================================================  =========  =========

4. Function
===========

The top-level bench passes 16 of 16 with ``repair_cycles`` 17 and
``ctu_cycles`` 3,708, as in run 009. The sign-off mutant check of commit
599566e passed with 26 of 30 mutants caught over all modules and 15 of 20 in
control logic. Among the survivors is bit 11 of the 8x8 engine's DC rate
copy held at 0, which changes the rate only where lambda times the DC
estimate reaches 2,048. The others hold two SRAM enables on, invert a clock
gate's clock, leave the walk's found flag or the unit's first flag to other
events, read an extra tile, take a ring word without its valid, and invert a
condition of the 32x32 engine's left column check.

5. Not Checked
==============

Only setup at the slow corner was timed, before the clock tree. The spread
was measured on three placements only, each after a change of RTL, so the
flow's own repeatability at fixed RTL was not measured here.
