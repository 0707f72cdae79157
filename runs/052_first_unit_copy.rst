.. ============================================================================
.. 052_first_unit_copy.rst   Bottom-row copy bound in the first unit's rule,
..                           and the first unit at 16 lanes
.. ============================================================================

==========================================================
Run 052: Copy Bound of the First Unit's Rule, and 16 Lanes
==========================================================

1. Result
=========

The rule of specification 10.2 took the bottom-row copy of the CTUs above
at 32 cycles, its length when nothing else uses the reconstructed store or
the line store port. The copy has the lowest priority at both (6.4), so it
can take longer, and a first unit that the rule then held waited longer
than the figure listed for it: 1,817 cycles at 8 lanes against the 1,815
that the rule promised. The rule now takes the copy at 152 cycles, the
longest that the priorities allow (specification 10.2), and the top-level
testbench applies it (``LineCopyBound`` in tb/ingot_ips_tb.sv).

A first unit that the rule holds at 16 lanes takes 25 cycles where one of
its reads of the reconstructed store meets the record write of the
previous CTU's last unit, which goes first. This is listed as a miss at 16
lanes next to the one at 8 lanes (signoff/pending, row
``bench-16-lanes``). The 8-lane figure by the rule rests on the same 25
cycles after the compare's end and is now 1,816 cycles.

No RTL changed, so the routed runs stand. The sign-off bench (``make
bench`` for each revision, on commit 055448f) passes with the figures
of runs/049 unchanged:

==================================================  ======  ======  =====
Figure                                              Base    Final   Bound
==================================================  ======  ======  =====
``bench_repair_cycles`` (``workload``)              399     664     --
``bench_max_repair_cycles``                         1,679   1,805   24
``bench_min_repair_cycles``                         17      17      --
``bench_ctu_cycles`` (``workload``)                 3,708   3,973   4,096
``bench_max_ctu_max_cycles`` (``stalls``)           8,214   8,575   --
Simulation time of the twelve runs                  25.7 s  24.4 s  40 s
==================================================  ======  ======  =====

2. The Copy Bound
=================

The copy moves the edge records of a CTU's eight bottom 8x8 blocks. Each
takes a read step of the reconstructed store, two steps that load its
bottom row, and a write step to the line store: 32 cycles when no step
waits. The read step waits while its macro takes a record write or a repair
read, and the write step while its line store macro takes a search read or
a repair read. The longest run of busy cycles was read from the RTL:

* ``ips_repair_gather`` reads each macro of the reconstructed store through
  one lane (lane 0 reads macro ``swap``, fixed for a prediction block).
  Lane 1 has nine slots and lane 0 eight. A slot lands once, from the
  store, a fresh record or a line word; a store read is dropped only where
  a fresh record lands on its lane in the same cycle, and never for a line
  word, since a read is not issued where a line word would land with it.
  So a lane issues at most nine reads for a block. The block is ready only
  once every slot is held, and the next block's gather starts two cycles
  into the drain of its unit (``gather_start`` in ``ips_repair``), so one
  block's reads end before the next block's begin, with free cycles
  between.
* Beat writes come one for four beats (``beat_write`` on tile 3 of a
  block). Original records of a 64x64 unit come one for four tiles, are
  written before its next block's gather reads (``STEP_GAP``), and are
  written before the unit's decision. While the copy of CTU n runs, every
  beat of CTU n has been accepted, a 64x64 unit of CTU n+1 is the whole of
  that CTU, and one of CTU n+2 waits for the copy (``quiet_ok``), so
  original writes and beat writes never come in the same copy. Writes are
  at least four cycles apart, and a busy run holds at most nine reads and
  four writes: 13 cycles.
* The search reads words 0 to 11 of its CTU's line in twelve cycles in a
  row, and the repair reads consecutive words, one a cycle once granted.
  Each moves on to the next macro every cycle that it reads, so a line
  store macro is busy for at most two cycles in a row.

So the copy ends at most 32 + 8 x 13 + 8 x 2 = 152 cycles after the
acceptance of its CTU's last beat. A trial copy of the bench (section 3)
counted the cycles that each step waited, in all 56 runs: a read step
waited at most 1 cycle at a time and a write step never. The longest copy
of each run, in cycles, among the copies into the line store:

==============  ======  ======  ======  ======
Run             Base 8  Final 8 Base 16 Final 16
==============  ======  ======  ======  ======
``workload``    32      32      32      32
``stalls``      32      33      34      32
``edges``       33      33      33      33
``narrow``      32      32      34      34
``mixed``       32      32      34      32
``copy_wait``   35      35      35      35
Others          32      32      32      32
==============  ======  ======  ======  ======

``core_reset``, ``ring_reset`` and ``flat_detailed`` make no copy into
the line store (their pictures are one CTU row high, and the copy of a
picture's last row writes nothing), and are counted among the others.

3. The Trial
============

A trial copy of the top-level testbench, not committed, set ``LANES`` on
the design, printed the search slot's states, each copy's start and end and
each first unit's events (``+trace_first``), and held ``dec_ready`` at 0
from plusargs: from the acceptance of a given decision until a given
cycle, or for a given number of cycles after the acceptance of each CTU's
first decision. It was built for both revisions at 8 and 16 lanes, with the
rule of 32 cycles (commit 679e98c) and with the new rule, and ran the
twelve bench cases and two cases made for this run. The two were written
by the reference model into a scratch folder, as the bench's cases are:
``Stimulus(rec_latency=4, seed=31)``, lambda 0, and detailed content from
``fully_split_detail`` (seed 600 for ``copy_wait``, 640 for ``first16``),
so that every CTU splits to 8x8. The transform block returns each unit's
four beats in the four cycles after it accepts the decision, and a pixel
beat is offered in every cycle.

``copy_wait``, a 192x192 picture: ``dec_ready`` is 0 from the acceptance of
decision 126 (CTU 1's 63rd) until cycle 12,152 (base) or 12,947 (final),
and from the acceptance of decision 190 (CTU 2's 63rd) until cycle 14,104
(base) or 15,164 (final). CTU 2's repair then starts as CTU 1's copy
starts, and CTU 1's last decision comes at the reference end of CTU 3,
(0,1). At 8 lanes:

==============================================  ======  ======
Event (cycle)                                   Base    Final
==============================================  ======  ======
CTU 1's last beat accepted                      12,158  12,953
CTU 1's copy ends (line store written)          12,194  12,989
Copy length                                     35      35
CTU 3's reference end, copy at 32               14,105  15,165
CTU 3's reference end, copy at 152              14,225  15,285
CTU 3's first unit: start                       14,105  15,165
CTU 3's first unit: decision valid              15,922  16,982
Cycles                                          1,817   1,817
==============================================  ======  ======

Under the old rule the unit was held and counted 1,817 cycles, more than
the 1,815 that the rule allowed; under the new rule it is exempt. At 16
lanes the same unit took 24 cycles under the old rule.

``first16``, a 192x128 picture: ``dec_ready`` is 0 for 1,200 cycles after
the acceptance of each CTU's first decision, so that each CTU's repair
outlasts the next CTU's search and compare. At 16 lanes CTUs 4 (1,1) and
5 (2,1) take 25 cycles for their first unit in both revisions, under both
rules; CTU 4's starts at the acceptance of CTU 3's last decision (cycle
12,832 base, 13,097 final) and its decision is valid 25 cycles later.
In the base revision the four beats of CTU 3's last unit are accepted in
cycles 12,834 to 12,837, and the record write of its block, in cycle
12,838, takes the macro that one of the first unit's two edge-record reads
asks for in that cycle; the write goes first and the read goes in 12,839
(a window trace of the trial bench, read from the gather's store requests
and the store's writes).
CTUs 1 to 3 take 23. At 8 lanes the first units wait for their compare
(1,180 cycles base, 1,445 final).

The first units counted and exempt, with the longest counted, changed only
in these runs between the two rules (the twelve bench runs otherwise gave
the counts of runs/049, section 3, at both lane counts):

================================  ==================  ==================
Run                               Old rule            New rule
================================  ==================  ==================
``narrow``, final, 16 lanes       2, 7, 23            1, 8, 21
``copy_wait``, either, 8 lanes    2, 6, 1,817         1, 7, 1
``copy_wait``, either, 16 lanes   2, 6, 24            1, 7, 1
================================  ==================  ==================

``workload`` counts all 11 first units and exempts none under both rules,
at both lane counts: in sustained operation the rule still holds every
first unit.

4. Timing Variants
==================

The trial bench at 16 lanes also ran 3,000 timing variants, half in each
revision on average: copies of the cases ``stalls``, ``mixed``, ``narrow``,
``corner``, ``first16`` and ``copy_wait`` (about 500 of each) with the
expected files unchanged and the first line of ``stim.txt`` drawn at
random: transform latency 1 to 40 cycles, pixel gaps 0 to 25%,
reconstructed stalls 0 to 30%, ``dec_ready`` low 0 to 95%, a new seed,
and for the last two cases ``dec_ready`` held for 300 to 2,500 cycles
after each CTU's first decision. Every run passed.

=================================================  ========
Figure, over the 3,000 runs at 16 lanes            Cycles
=================================================  ========
Longest copy into the line store                   37
Longest wait of a copy's read step                 2
Longest wait of a copy's write step                2
First unit held by the rule, longest               25
Runs with a held first unit of 24 / 25 cycles      255 / 11
Every other 8x8 unit, longest                      17
=================================================  ========

The copies took 32 cycles in 2,694 runs, 33 in 116, 34 in 182, 35 in 6,
36 in one and 37 in one. 3,127 first units were held and 13,489 exempt.

3,000 more variants, drawn in the same way, ran at 8 lanes and all passed.
The longest first unit that the rule held took 1,814 cycles (``narrow``,
final revision), within the 1,816 of specification 10.2, and the next
longest 1,813 and 1,811 (``mixed``, base). The longest copy took 34 cycles;
its read steps waited at most 2 cycles and its write steps never. Every
other 8x8 unit took at most 17 cycles. 3,647 first units were held and
13,202 exempt.

5. Not Done
===========

* The two cases are not in the bench: it has its twelve runs, and its
  stimulus has no command that holds ``dec_ready`` from a given decision.
  The 16-lane miss is seen only in the trial.
* The 152 cycles come from the argument of section 2; no case was built
  that makes a copy wait that long, and the longest seen is 37 cycles.
* The 25 cycles after the compare's end, on which the 8-lane figure of
  1,816 rests, are the most that any run gave, the 3,000 variants of
  section 4 included; no argument bounds them.
* Coverage and mutants were not run again: the bench changed only in the
  constant of the rule, which no pass or fail of a run depends on. CI runs
  the base revision's mutants on the landed commit.
