.. ============================================================================
.. 046_first_unit_latency.rst   Repair latency of each CTU's first unit
.. ============================================================================

========================================
Run 046: Repair Latency of a First Unit
========================================

1. Result
=========

The top-level testbench now counts the repair latency of every 8x8 unit, the
first of each CTU included, from the two events that the ports show: the
acceptance of the last reconstructed beat holding one of its reference
samples, and the acceptance of the previous decision. Until this run it left
every CTU's first decision out of ``repair_cycles``, on the ground that it
also waits for its CTU's compare, and the repair's unit bench showed the
first units under stress without holding them to the bound. Counted, the
first unit of a CTU misses the 24-cycle bound at 8 lanes in both revisions,
in sustained operation too. No RTL changed, so the routed runs stand.

The figures of the sign-off bench (``signoff run ... --only
lock,design,bench,goals``, content of this run's commit) are given below in
``clk`` cycles.

==================================================  ======  ======  =====
Figure                                              Base    Final   Bound
==================================================  ======  ======  =====
``bench_repair_cycles`` (``workload``)              399     664     --
``bench_max_repair_cycles`` (``edges``)             3,706   3,971   24
``bench_min_repair_cycles``                         17      17      --
Every 8x8 unit but a CTU's first, all runs          17      17      24
``bench_ctu_cycles`` (``workload``)                 3,708   3,973   4,096
``bench_max_ctu_max_cycles`` (``stalls``)           8,214   8,575   --
==================================================  ======  ======  =====

The goal ``bench_max_repair_cycles`` fails in both revisions and stands in
signoff/pending. The repair's unit bench now holds the first unit of a CTU
under stress to the bound, and its case ``stalls`` fails at 25 cycles
(decision 51), which tests/unit/ips_repair/misses.txt lists as a miss.

2. Cause
========

At 8 lanes the search of a CTU takes 3,584 cycles, its drain about 25, and
the compare 78 (base) or 343 (final), about 3,690 and 3,950 cycles in all.
The repair of a detailed CTU, with the transform block returning each unit's
last beat 40 cycles after it took the decision, takes about 3,330. The
repair of a CTU starts only when its compare is done (``ips_ctu_control``,
states ``SLOT_COMPARE`` and ``SLOT_HOLD``), so the repair of every CTU idles
at its first unit, in a sustained stream of detailed CTUs as well. After a
CTU with a short repair (few units, flat content, or CTUs at a picture's
edge) the first unit of the next CTU waits for most of a search, which gives
the largest figures (``edges``, ``flat_detailed`` 3,306 and 3,571,
``mixed`` 2,884 and 2,908).

The transform block's turnaround and the CTU interval fix the bound, so
any idle gap of the repair at a unit whose neighbours are in shows up as
latency. The gap closes only when the search and compare of a CTU end
within the repair of the previous one.

3. Counting Rule
================

The first unit of a CTU needs its CTU's search and compare, and no design
can give it before they end. The bench therefore exempts a first unit only
where no design that the specification allows could have ended the search
in time. It keeps, for each CTU in decision order, the earliest end of a
1,792-cycle search (16 lanes, the shortest that the specification allows),
one CTU at a time, started no earlier than the first offer of the CTU's last
pixel beat, the previous CTU's earliest search end and the acceptance of the
last reconstructed beat of each CTU above whose bottom row the search reads.
A first unit whose two-event start comes before that cycle is exempt. The
rule ignores the compare and the drain, so it exempts fewer units than a
real design would need. Specification 10.2 and tb/README.rst (section 5)
state it.

The counts per bench run at 8 lanes are given below (first units counted
and exempt, longest counted first unit, in cycles).

================  ===================  ===================
Run               Base                 Final
================  ===================  ===================
``workload``      11, 0, 399           11, 0, 664
``stalls``        4, 1, 2,308          4, 1, 2,253
``edges``         10, 0, 3,706         10, 0, 3,971
``edges_wide``    0, 0, --             0, 0, --
``ring``          4, 2, 3,307          4, 2, 3,572
``core_reset``    4, 0, 1,582          4, 0, 1,847
``ring_reset``    5, 0, 2,096          5, 0, 2,361
``narrow``        7, 1, 2,719          8, 1, 2,692
``corner``        1, 1, 399            2, 1, 664
``flat_detailed`` 1, 0, 3,306          1, 0, 3,571
``repair_modes``  2, 1, 715            2, 1, 980
``mixed``         4, 1, 2,884          3, 1, 2,908
================  ===================  ===================

4. Sustained Case
=================

The bench run ``workload`` is now the sustained case of this miss: power-up,
a commit of lambda 0 and a 384x128 picture, a wait until the commit is
loaded, then 12 CTUs of detailed content (two CTU rows of six), every CTU
split to 8x8, with ``pix_valid`` high and the next beat ready in every
cycle, ``dec_ready`` held at 1, and the transform stand-in returning each
unit's last beat 40 cycles after it took the decision. It replaces the
256x128 picture at lambda 4, which showed the same miss (399 and 820 cycles
for a first unit in the old bench's extra line) but not at six CTUs a row.
From the second CTU on, the first unit of each CTU took 399 cycles (base)
and 664 (final). Every other unit took at most 17.

5. Trial at 16 Lanes
====================

The same bench, built with ``LANES`` 16 through a local copy whose only
change is the parameter of the design under test (not committed), gave the
figures below.

================  =========================  =========================
Run               Base, 16 lanes             Final, 16 lanes
================  =========================  =========================
``workload``      24 (``ctu_cycles`` 3,334)  24 (``ctu_cycles`` 3,334)
All runs, most    457 (``edges``)            1,741 (``edges``)
================  =========================  =========================

At 16 lanes the sustained workload meets the bound, since the repair then
sets the interval. Runs with short repairs still miss it, because the compare
(343 cycles in the final revision) and the drain follow the search before
the next search starts, which the counting rule does not allow for. The
cell estimate and the utilization targets set ``LANES`` to 8 (runs/004), so
16 lanes were not built further.

6. Not Done
===========

No RTL, constraint or flow changed. The miss is not mended: meeting the bound
in sustained operation needs the search, drain and compare of a CTU to end
within the repair of a detailed CTU, which 8 lanes do not give, and 16 lanes
add about 15% to the synthesized cells (runs/004), over the base revision's
50% utilization in the frozen outline. The line store port's priority for
the search, which adds the unit bench's 25th cycle, was not changed either.

With the new bench and workload, coverage and mutants of the base revision
passed again (``signoff run signoff/ingot_ips_base.toml --only
lock,design,bench,mutants,coverage -j 4``): lines 99.6% and branches 99.4%,
29 of 30 mutants and 18 of 20 control mutants with the activity bench, 13 of
20 control mutants (65.0%) by the design's own bench, the figures of
runs/033. Coverage and mutants of the final revision, and the gate-level
runs of the new workload, were not run.
