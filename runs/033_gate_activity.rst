.. ============================================================================
.. 033_gate_activity.rst   Clock gate and SRAM enable activity checked
.. ============================================================================

==============================
Run 033: Gate Activity
==============================

1. Result
=========

The control mutants of the sign-off now reach 18 of 20 (90%) against a bar
of 14, and the mutants over all modules 29 of 30. The figures come from
commit d89edfd, whose RTL is that of run 027. The bench passes 16 of 16
items and coverage passes with 99.6% of lines and 99.4% of branches. The row
``ingot_ips_base:mutants:control`` is removed from signoff/pending, because
the check asked for it.

The gain rests on an extra bench of the sign-off configuration. The design's
own bench still catches 13 of 20 control mutants, and only the design's own
bench counts at a release, so the control bar would fail at a release
(section 5).

2. Cause
========

Most survivors of run 027 keep a clock gate open or add SRAM reads. They
change the power of the block, not the data at its ports, and the bench
judged only the ports. The specification required clock gating but did not
say when each gate and each macro enable is open, so no test could hold the
design to it.

3. Fix
======

Specification 8.1 and 8.2 now give, for every clock gate group and every SRAM
store, when it is open and its count where the count is fixed. Every gate is
open on each edge of a core reset from the fourth edge at which ``rst_n`` is
low through the third edge after the release. The gates of the search and
the compare open a fixed number of times per CTU searched. The port and
repair gates follow the beats, decisions, reconstructed beats and copied
CTUs. The counts were read from the RTL's runs on the twelve cases and
checked against the RTL of the gates that the survivors mutate. They were not
derived from a schedule of their own.

``tb/ingot_ips_activity.sv`` binds a probe into every ``ICGx1_ASAP7_75t_R``
cell and SRAM macro model, and a checker into ``ingot_ips_tb``, which counts
the port traffic and compares (tb/README.rst, section 9). The design's bench
may not reach inside the design (sign-off item ``design``, part
``bench/inside``), so the file runs as an ``[[extra_bench]]`` of
signoff/ingot_ips_base.toml with the same twelve cases. The cell and macro
names survive flattening, so the same probes serve the RTL and the netlist
that the mutants simulate. In that netlist the simulator hashes the 15
longest flattened names, all sibling-register gates of the 8x8 and 16x16
engines, so those 15 are checked on their sum.

The rules were run in both revisions before the sign-off. The final
revision's cases were written with ``make cases-final`` into the build
folder, and the RTL was built with ``FINAL`` set in a copy of the top level
outside the repository. All 24 runs passed the rules. The counts of the
search, compare, pixel port, cost banks, original buffer writes and line
store writes were equal in the two revisions, and the others followed their
own decisions. The 12 runs also passed on the flattened netlist of the
mutants check, and with a start of all ones.

``make activity-broken`` fails ``workload`` on three broken builds, with
these lines::

    activity check: gate u_ctu_control.u_tile_gate: 28568, expected 2048
    activity check: gate u_recon_in.g_queue[0].u_gate closed on 15 edges of a reset (first at core edge 5)
    activity check: reads of u_line_store: 38929, expected 0 to 512

4. Function
===========

``signoff run signoff/ingot_ips_base.toml --only lock,design,bench,mutants
--out build/signoff/mutants -j 4`` ran on the working tree of d89edfd,
before a comment was changed in the activity file::

    PASS  bench        16 of 16 items passed, 76 s
    FAIL  mutants      2 of 3 items passed, 594 s
            fail pending/control: nothing fails under the pending row ingot_ips_base:mutants:control: remove the row
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 65.0% by the design's own bench alone, which is what binds at a release

Its items read ``96.667 % (at least 85), 29 of 30 caught (1 others proved
equivalent)`` and ``90 % (at least 70), 18 of 20 caught (0 others proved
equivalent)``. The only failed item was the pending row. ``make coverage``
passed with 2,253 of 2,261 lines and 823 of 828 branches.

The mutant figures before and after are given below. Run 027 ran on commit
8e6f1b6, whose RTL is unchanged here, so the draw is the same. Run 027 proved
control mutant 92 equivalent and drew 110 in its place. This run did not
decide that proof before the benches ran, and the activity bench caught 92,
so 110 was not drawn. A trial of the activity bench on the netlist of this
check, with 110 switched on, fails ``workload``.

==================================  ===============  ===============
Figure                              Run 027          Run 033
==================================  ===============  ===============
Mutants over all modules            28 of 30         29 of 30
Of these, by the design's bench     28 of 30         28 of 30
Mutants in control logic            13 of 20         18 of 20
Of these, by the design's bench     13 of 20         13 of 20
Sign-off bench                      16 of 16         16 of 16
Coverage, lines                     --               99.6%
Coverage, branches                  --               99.4%
==================================  ===============  ===============

The activity bench caught each of them in its ``ring_reset`` run, its
shortest, which it runs first. The mutants that it newly catches are listed
below with the rule that fails in ``workload``.

=====  ==========================================  ==================================================
No.    Change                                      Rule broken in ``workload``
=====  ==========================================  ==================================================
26     Line store macro 3 enable, ``repair_hit``   38,929 line store reads, at most 512
       stuck at 1
92     Store column 2 ``segment_load`` with the    16 edges of the column 2 segment gate, 8
       third compare inverted
94     16x16 engine ``first_open`` stuck at 1      38,794 edges of the first-register gate, 6,152
104    16x16 engine ``planar_open`` stuck at 1     38,794 edges of the planar gate, 4,096
106    CTU control tile read in every item         28,568 edges of the tile gate, 2,048
109    32x32 engine ``candidate_open`` without     288 edges of the CTU sum gate, 280
       ``pass_mode != 6``
110    Reconstructed-port reset copy stuck at 0    queue entry 0 gate closed on 15 reset edges (trial
                                                   only, not drawn in this run)
=====  ==========================================  ==================================================

5. Left Open
============

Three survivors remain. None changes a gate count that the rules fix.

=====  =======  ==========================================  ==================================================
No.    Draw     Change                                      Status
=====  =======  ==========================================  ==================================================
29     all      CTU control ``drain_count[2]`` inverted     Shortens the drain guard by up to 4 cycles. The
                                                            compare still waits for the engines' busy flags,
                                                            and every activity count stays the same
90     control  Walk ``take || start``, ``start`` stuck     Block 0 of a CTU always lies inside the picture,
                at 0                                        and ``found`` is already 0 at every start
101    control  ``unit_first`` loaded in every cycle        No unit is pushed between a CTU start and its
                                                            first take, and every activity count stays the
                                                            same
=====  =======  ==========================================  ==================================================

At a release the sign-off counts only the design's own bench, which gives
13 of 20 control mutants, so ``signoff run --release`` would fail the
control bar. The design's bench cannot carry these checks without reaching
inside the design. This is written down here and not as a pending row,
because the normal run passes.

The final revision's sign-off configuration is not in this tree, so the
activity bench was not added to it, and the final revision's mutants were
not run. Its rules held in the 12 final-revision runs of section 3.

6. Not Checked
==============

The gather group and corner gates, the configuration load gate and the
reconstructed store reads have no fixed count and are held only to the reset
rule. The original buffer reads are checked between one and two repair
reads per tile, because up to 7 repeat reads a run (narrow) were seen and not
explained. The line store reads are held to a bound of 64 per CTU, against
at most 24 a CTU on average over a run. An epoch that a core reset cuts short holds every count as
an upper bound only. Gate-level simulation, the physical flow and the power
of the gates were not run, and no ring-domain gate exists to check.
