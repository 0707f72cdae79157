.. ============================================================================
.. 049_first_unit_rule.rst   Reference end of a CTU's compare for the repair
..                           latency of its first unit
.. ============================================================================

================================================
Run 049: Reference End for a CTU's First Unit
================================================

1. Result
=========

The top-level testbench now holds the first 8x8 unit of a CTU to the
24-cycle repair bound only from the reference end of its CTU's compare, the
cycle at which a design at 16 lanes ends that compare, counted from port
events (specification 10.2). The rule of run 046 counted a bare 1,792-cycle
search from the offer of the CTU's last pixel beat. It left out the drain
and compare that every design runs before the next search can start, and a
beat that the design may not take at once. Under it, the final revision at
16 lanes failed the bound by 829 cycles, and the two revisions at 8 lanes
exceeded the listed 3,706 and 3,971 cycles by far (section 3). No RTL
changed, so the routed runs stand.

The sign-off bench (``make bench`` for each revision, on this run's commit)
gave the figures below in ``clk`` cycles.

==================================================  ======  ======  =====
Figure                                              Base    Final   Bound
==================================================  ======  ======  =====
``bench_repair_cycles`` (``workload``)              399     664     --
``bench_max_repair_cycles``                         1,679   1,805   24
Run of the longest first unit                       narrow  core_reset
``bench_min_repair_cycles``                         17      17      --
Every 8x8 unit but a CTU's first, all runs          17      17      24
``bench_ctu_cycles`` (``workload``)                 3,708   3,973   4,096
``bench_max_ctu_max_cycles`` (``stalls``)           8,214   8,575   --
Simulation time of the twelve runs                  20.7 s  20.5 s  40 s
Design time of the twelve runs                      870 us  922 us  --
==================================================  ======  ======  =====

The goal ``bench_max_repair_cycles`` still fails in both revisions and
stands in signoff/pending with these figures.

2. The Rule
===========

The reference end of a CTU follows the latest of three port events by
1,915 cycles (base) or 2,180 (final): the acceptance of the CTU's last pixel
beat; the previous CTU's reference end, cleared by a core reset; and, below
CTU row 0, 32 cycles after the acceptance of the last reconstructed beat of
the CTUs above whose bottom row the search reads. A first unit whose start
(the later of its last reference beat and the previous decision) comes
before the reference end is exempt.

The cycle counts were read from a trial copy of the bench, built at
``LANES`` 16 and at 8 for both revisions, that printed the search slot's
state changes and the line store copies next to each first unit's port
events (``+trace_first``, new in the bench). In every CTU of all 48 runs:

* the slot took the CTU 3 cycles after its last beat was accepted and began
  the line load one cycle later when no copy was due;
* where the search waited for the CTUs above, the line load began 36 cycles
  after their last beat was accepted, 32 more than after a last pixel beat;
* from the line load to the compare's end took 1,909 cycles (base) and
  2,174 (final) at 16 lanes, and 3,702 and 3,967 at 8 lanes, 1,792 more;
* the first unit, where the compare was the last thing it waited for, came
  21 cycles after the reference end.

So the reference end is the 16-lane compare's end plus 2 cycles. At 8 lanes
the compare ends 1,791 cycles after the reference end, and no first unit
came more than 24 cycles after its CTU's compare ended, so a first unit held
by the rule comes at most 1,815 cycles after its start. The copy takes its 32 cycles only when the reconstructed
store and the line store port are free for it (specification 6.4); the
rule does not cover a copy that waits, and no run has one where the search
waited for it.

Run 052 found cases beyond both statements: a copy that waited 3
cycles made a first unit that the rule held take 1,817 cycles at 8 lanes,
and a first unit at 16 lanes took 25 cycles. The rule now takes the copy at
its bound, and the 16-lane miss is listed (runs/052).

3. The Cases of the Rule
========================

Two pictures were added to existing runs, since the bench has its twelve:

* ``flat_detailed`` now ends with a 192x64 picture of three detailed CTUs at
  lambda 0, pixels in every cycle, ``dec_ready`` at 1 and a 1-cycle
  transform block (new stimulus command ``pace``). Each repair ends long
  before the next CTU's compare.
* ``ring_reset`` now ends with a 128x64 picture of two detailed CTUs in the
  same way, where a 2,000-cycle ring reset starts as CTU 1's last beat is
  offered (new command ``ring_reset_async``). The beat waits for CTU 0's
  compare and then for the reset. CTU intervals that span a ring reset are
  no longer counted, as those that span a core reset were not.

Both rules were evaluated on the same trial logs, the old one from the
printed offers of each CTU's last beat. The longest first unit counted, in
cycles:

==============  =========  =========  =========  =========
Run             Base, 16   Final, 16  Base, 8    Final, 8
==============  =========  =========  =========  =========
Old rule
``edges``       457        1,741      3,706      3,971
``flat_det.``   0          829        3,306      3,571
``ring_reset``  23         142        21,697     21,697
All runs        457        1,741      21,697     21,697
New rule
``workload``    24         24         399        664
All runs        24         24         1,679      1,805
==============  =========  =========  =========  =========

In ``flat_detailed`` (final, 16 lanes) CTU 2's first unit started at the
previous decision, cycle 16,981, after the old rule's search end at 16,624.
Its CTU's last beat was accepted at 15,609 and its decision came at 17,810,
829 cycles after its start and 21 after the new reference end at 17,789.
In ``ring_reset`` (8 lanes) CTU 1's last beat waited from its offer through
the reset and was accepted at 49,262 (base) and 50,861 (final); its first
unit came 3,729 and 3,994 cycles later, 21,697 cycles after its start.
Under the new rule both units are exempt.

The first units counted and exempt under the new rule, at 8 lanes, in each
run, with the longest counted (the same counts at 16 lanes):

==============  ==================  ==================
Run             Base                Final
==============  ==================  ==================
workload        11, 0, 399          11, 0, 664
stalls          3, 2, 1,553         3, 2, 1,550
edges           0, 10, --           0, 10, --
edges_wide      0, 0, --            0, 0, --
ring            1, 5, 1,383         1, 5, 1,648
core_reset      4, 0, 1,582         3, 1, 1,805
ring_reset      4, 3, 1,647         2, 5, 1,374
narrow          2, 6, 1,679         2, 7, 1,799
corner          1, 1, 399           2, 1, 664
flat_detailed   0, 4, --            0, 4, --
repair_modes    2, 1, 715           2, 1, 980
mixed           0, 5, --            0, 4, --
==============  ==================  ==================

At 16 lanes every run passed, with at most 24 cycles for a counted first
unit (``workload`` in both revisions, ``corner`` in the final) and 17 for
every other unit. ``edges_wide`` has no 8x8 first unit.

4. Not Done
===========

* The repair's unit bench and its listed miss (``stalls``, 25 cycles) are
  unchanged.
* Coverage and mutants of the base revision were run again on the new
  bench (``make coverage``, ``make bench-ci``): coverage passed, 99.6% of
  lines and 99.4% of branches by the design's own bench; mutants passed, 29
  of 30 over all and 13 of 20 of the control mutants by the design's own
  bench, as before. ``make bench-broken`` passed. The final revision's
  coverage (``make coverage REVISION=final``) passed, 99.7% of lines and
  99.4% of branches by the design's own bench, and its mutants (``signoff
  run signoff/ingot_ips_final.toml --only lock,design,bench,mutants``)
  passed, 29 of 30 over all and 17 of 20 in control logic (13 by the
  design's own bench), with the survivors of runs/034 (29, 90, 102, 104).
* A fresh clone ran .ci/run to the end: 7 steps passed in 18 min 42 s.
* No case builds a bottom-row copy that waits for the reconstructed store
  or the line store port while the search below waits for it.
