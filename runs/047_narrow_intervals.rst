.. ============================================================================
.. 047_narrow_intervals.rst   CTU intervals in pictures one to three CTUs wide
.. ============================================================================

==============================
Run 047: Narrow Pictures
==============================

1. Result
=========

Detailed pictures one and two CTUs wide were run through the top-level
testbench in both revisions at 8 lanes. From the second CTU row on, a picture
one CTU wide gives one CTU every 7,112 cycles (base) and 7,377 (final). A
picture two CTUs wide alternates between the same figures for the first CTU
of a row and 3,709 and 3,974 for the second, 5,411 and 5,676 on average. A
picture three CTUs wide gives 3,708 and 3,973, the figures of the
``workload`` case of that commit, a picture four CTUs wide. The sustained interval of 4,096
cycles therefore holds only in pictures at least three CTUs wide.

The cause is the line store wait of spec 6.3. The search of CTU (0, cy)
needs the bottom row of CTU (1, cy-1), or of (0, cy-1) in a picture one CTU
wide. That is the last CTU of the row above, and it has only just entered
its repair when the search could start, so the search waits for the whole
repair and the bottom-row copy. In a picture three CTUs wide the CTU needed
is (1, cy-1), whose repair has ended by then, and no interval shows a wait.

The run also measured the compare from its start to its result, for the
phase table of spec 1.

2. Cases and Settings
=====================

The pictures were generated outside the repository with the model of commit
ffbe362, in the way that ``model/cases.py`` writes the ``workload`` case.
Each takes ``content.detailed`` with ``numpy.random.default_rng(seed)``, at
the first seed from 100 on whose every CTU splits to 8x8 in both revisions
at lambda 4. The stimulus is ``Stimulus(rec_latency=40, seed=11)`` with no
pixel gaps and no stalls, so pixels are offered back to back and
``dec_ready`` is held at 1. The transform block returns each unit's last
beat 40 cycles after its decision. Each case was configured to its picture
size at lambda 4, given one picture and drained, and its expected files
were written for both revisions as ``generate()`` writes them.

=============  ===========  ====  ====  =========
Case           Picture      CTUs  Seed  Decisions
=============  ===========  ====  ====  =========
one wide       64x256       1x4   100   256
two wide       128x256      2x4   101   512
three wide     192x192      3x3   100   576
=============  ===========  ====  ====  =========

The bench was built with Verilator as ``make bench-broken`` builds it, with
``-j 4``, once per revision, the final revision with ``+define+IPS_FINAL``.
It ran on the RTL of commit ffbe362 from a copy of ``tb/ingot_ips_tb.sv``
that also prints each CTU's interval with the CTU's position. The runs were
of the form::

    bench +case=NAME +case_root=DIR              (base)
    bench +case=NAME +case_root=DIR +revision=final

Every run ended with ``BENCH PASS`` and a repair latency of 17 cycles.

3. Intervals
============

The bench counts a CTU's interval from the acceptance of the previous CTU's
first decision to that of its own. Its ``ctu_cycles`` is the mean over every
CTU after the first, and the figure from the second row on is the mean over
the CTUs of rows 1 and later, rounded as the bench rounds. Both are given
below in ``clk`` cycles at 8 lanes.

=============  ==========  ==========  ==========  ==========
Case           Base        Base        Final       Final
               ctu_cycles  from row 1  ctu_cycles  from row 1
=============  ==========  ==========  ==========  ==========
one wide       7,112       7,112       7,377       7,377
two wide       5,168       5,411       5,433       5,676
three wide     3,708       3,708       3,973       3,973
``workload``   3,708       3,708       3,973       3,973
=============  ==========  ==========  ==========  ==========

No interval in a picture three or four CTUs wide exceeded 3,710 (base) or
3,975 (final). The base revision's two wide run printed::

    INTERVAL ctu_x 1 ctu_y 0 cycles 3710
    INTERVAL ctu_x 0 ctu_y 1 cycles 7112
    INTERVAL ctu_x 1 ctu_y 1 cycles 3709
    INTERVAL ctu_x 0 ctu_y 2 cycles 7112
    INTERVAL ctu_x 1 ctu_y 2 cycles 3709
    INTERVAL ctu_x 0 ctu_y 3 cycles 7112
    INTERVAL ctu_x 1 ctu_y 3 cycles 3709
    FIGURE repair_cycles 17
    FIGURE ctu_cycles 5168
    FIGURE ctu_max_cycles 7112
    BENCH PASS

The same cases were run once more from a second copy of the bench, which
sets the top's ``LANES`` parameter. At 8 lanes it gave the figures above
again. At 16 lanes, from the second row on, one wide gave 5,319 (base) and
5,584 (final), two wide 4,327 and 4,460, and three wide 3,335 in both.
Narrow pictures miss 4,096 at 16 lanes too.

4. Compare Length
=================

The second copy of the bench also counted the cycles from ``compare_start``
to ``compare_done`` of ``u_compare`` in the ``workload`` case. Every CTU's
compare took 78 cycles in the base revision and 343 in the final, at 8 and
at 16 lanes. The first decision of the first CTU followed the last pixel
beat of that CTU by 3,729 cycles (base) and 3,994 (final) at 8 lanes, and by
1,936 and 2,201 at 16 lanes.

5. Not Run
==========

The pictures were not added to tests/cases, and the committed testbench was
not changed. No picture with pixel gaps or stalls at the ports was run, and
no picture narrower than four CTUs was run with flat or mixed content. The
16-lane figures come from a bench whose top overrides ``LANES``, which no
design file does.
