.. ============================================================================
.. 034_final_bench.rst   Final revision through the sign-off bench
.. ============================================================================

==============================
Run 034: Final Revision Bench
==============================

1. Result
=========

The final revision was built for the first time at the top level, from
``designs/ingot_ips_final.json`` and ``signoff/ingot_ips_final.toml``. The
design file defines ``IPS_FINAL``, which sets the top's ``FINAL`` parameter,
because neither the sign-off command nor the flow overrides a parameter of
the top. Its twelve bench runs replay the stimulus of the base revision's
cases with ``+revision=final``, which makes the bench read the final
revision's expected files from each case's ``final/`` folder.

The lock, design and bench checks pass, with every run passing against the
model and both bench goals met. Coverage passes. Of the mutants, 27 of 30 are
caught over all modules and 13 of 20 in control logic, one short of the bar,
as in the base revision. The seven control survivors change no output at
the ports, and they stand in signoff/pending. With the extended
``repair_modes`` case the base revision's bench still passes, and its
coverage and mutants give the figures of runs/027 again, with the same
survivors.

The final revision's bench and coverage ran on the content of commit
c334a06, and its mutants on commit 6f301c4 and again on bcbf0f8, which adds
the pending row. The second mutant run drew the same mutants with the same
verdicts and ended with ``OPEN  mutants``. The base revision's bench,
coverage and mutants ran on the content of bcbf0f8. The commands were::

    make bench REVISION=final
    make coverage REVISION=final THREADS=4
    signoff run signoff/ingot_ips_final.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mutants_final
    make bench
    make coverage THREADS=4
    signoff run signoff/ingot_ips_base.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mutants_base

2. MPM Cases
============

The MPM picture of ``repair_modes`` (128x128 natural content at lambda 32,
two CTU rows and two CTU columns) was added after its repair picture,
because the bench may have no more than twelve runs. The generator counts
its MPM situations with the final revision's model and fails when one is
missing, and it builds the case again with nine deliberate errors in the
MPM rules and fails unless each changes the final revision's expected
files. ``tests/cases/README.rst`` (section 3) gives the counts and the
faults. The two figures that show the rate deciding a unit are given below.

========================================================  =====
Measure of the MPM picture                                Units
========================================================  =====
Compare winners that differ from the base revision's      21
Repair choices that the base bit estimates would change   10
========================================================  =====

The bench also fails when one revision's RTL is run against the other's
expected files. ``make bench-broken REVISION=final`` built the final RTL and
showed it::

    cycle 4701: decision 0 of 219 differs
      expected 00000e5b0000c000 (mode 0 size 0 x8 0 y8 0 ctu 0,0 ctu_first 1 pic_first 1 cost 3675)
      received 00000e550000c000 (mode 0 size 0 x8 0 y8 0 ctu 0,0 ctu_first 1 pic_first 1 cost 3669)
    BENCH FAIL

3. Figures
==========

The figures of the sign-off bench in both revisions are compared below.
Simulation time is the sign-off's ``rtl_simulation_s`` on a shared machine.

==============================  ============  ============  ========
Figure                          Base          Final         Goal
==============================  ============  ============  ========
Bench runs passing              12 of 12      12 of 12      all
``ctu_cycles`` (``workload``)   3,708         3,973         4,096
``repair_cycles``, every run    17            17            24
Longest CTU interval, any run   8,214         8,575         stated
Simulation of the twelve runs   23.6 s        27.7 s        40 s
Lines covered                   99.65%        99.67%        90%
Branches covered                99.40%        99.44%        90%
Mutants, all modules            28 of 30      27 of 30      26
Mutants, control                13 of 20      13 of 20      14
==============================  ============  ============  ========

The sustained interval rises by 265 cycles a CTU (7.1%), since the final
compare tree rates one unit every four cycles, and keeps 123 cycles of the
budget. Coverage counts 2,394 of 2,402 lines and 881 of 886 branches. The
points left uncovered are those of the base revision in ``ips_recon_in`` and
``ips_repair_gather`` (tb/README.rst, section 7).

4. Mutant Survivors
===================

The check's own lines in the first run were::

    FAIL  mutants      1 of 2 items passed, 714 s
            fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The draw differs from the base revision's, because the final RTL elaborates
other logic. The survivors are listed below with the base revision's mutant
of the same kind (runs/027, section 4).

=====  =======  ==============================================  ====
No.    Draw     Change                                          Base
=====  =======  ==============================================  ====
11     all      ``u_config_sync.cfg_bits_angular[1]``           none
                inverted
26     all      Line store macro 3 enable, ``repair_hit``       26
                stuck at 1
29     all      CTU control ``drain_count[2]`` inverted         29
90     control  Walk ``take || start``, ``start`` stuck at 0    90
95     control  16x16 engine ``first_open`` stuck at 1, by      94
                its reset term
102    control  ``unit_first`` loaded in every cycle            101
104    control  Snapshot of the angular bit estimate loaded     none
                on every pixel beat
105    control  16x16 engine ``planar_open`` stuck at 1         104
107    control  CTU control tile read in every item             106
110    control  32x32 engine ``candidate_open`` without         109
                ``pass_mode != 6``
=====  =======  ==============================================  ====

Mutants 11 and 104 are new. Both change only the angular bit estimate that
the search engines use, and in the final revision that estimate reaches
only the best-mode and best-J fields of the cost words (bits 168 to 195).
The final compare tree reads bits 0 to 167 alone, and the repair takes its
rate from the MPMs, so no output can show either mutant. The sign-off proof
left both undecided. The other eight have the reasons of the base revision.

5. Synthesis
============

Both revisions were synthesized on commit bcbf0f8 with ``make synth`` and
``make synth REVISION=final`` (THREADS=4), to see that the flow takes the
design file's define. The final netlist holds the compare tree's
``g_mpm_rate`` logic and none of ``g_fixed_rate``, and the base netlist the
reverse. The cell counts of the synthesis reports are compared below.

=========================  =========  =========  ========
Cells                      Base       Final      Planned
=========================  =========  =========  ========
All                        101,654    109,209    110,000
Without buffers            96,711     103,576    --
=========================  =========  =========  ========

The final revision adds 7,555 cells (7.4%), within the 8% of the locked
limits.

6. Not Checked
==============

The final revision was not placed or routed, so its timing and every layout
check are unknown. The frozen check of ``signoff/ingot_ips_final.toml``
compares pins, pin order and outline with ``build/ingot_ips_base/6_final.odb``,
and fails until the base revision is built to its final stage in the same
build folder. Gate simulation, equivalence and the rtl check were not run.

``make rtl-lint`` and ``make rtl-proof`` read the design file's sources
without its defines, so with ``REVISION=final`` they would check the base
RTL. The final RTL was linted once by hand with ``+define+IPS_FINAL`` and
gave no warning.

The numbers of review finding R9 (MPMs {26, DC, planar}, SATD 790, 800 and
795) are checked by a model unit test, not by a bench case.
