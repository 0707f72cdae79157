.. ============================================================================
.. design_review.rst   Review findings against the plan and their tests
.. ============================================================================

==============================
Ingot-IPS Design Review
==============================

1. Result
=========

The plan was reviewed against the requirements alone by working concrete
cases through it: ordinary operation, limits and mode changes, and the timing,
area and power budgets. Every finding below was shown with a failing case and
the plan was changed. Rows R15 to R17 were found while the specification was
written, by the same method. Rows R18 to R22 come from a second reading of the
plan and the requirements, in which nothing was run. The last column names the
test or run that covers each finding. A run listed there whose result is still
open is marked in README.md and signoff/pending.

2. Findings
===========

The findings are listed in the table below, with their severity, the fix taken
and the test or run that covers them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - 7680x4320 has a last CTU row of 32 lines. A 64x64 unit chosen there
       sends decisions for quadrants wholly outside the picture, the transform
       block returns nothing for them and the repair waits forever. 1920x1080
       fails in the same way.
     - High
     - Picture height joins the width in the configuration. Nodes crossing an
       edge are split, nodes outside are dropped, samples outside are
       unavailable (spec 2.3, 4.1).
     - Bench runs ``edges`` (200x136 and smaller odd sizes) and
       ``edges_wide`` (7680x96) against the model.
   * - R2
     - Lambda changes from 8 to 16 during the last CTU of a picture. Its
       compare used 8 and its repair 16, so planar (700 + 4 x 16) beat mode
       26 (670 + 6 x 16) against the model. A width written mid-picture
       wrapped rows at the wrong CTU.
     - High
     - A configuration snapshot travels with each CTU through search, compare
       and repair. Width and height are taken at a picture start only. A
       commit register makes a multi-word update visible at once (spec 6.2,
       7).
     - Bench run ``ring``: commits mid-picture and in the last CTU, pictures
       of different sizes back to back.
   * - R3
     - After two commits the ring toggle is back at 0. A ring reset restores
       defaults without a toggle edge, so the core keeps the old values. A core
       reset clears the core copy, which then matches the toggle, so the core
       runs on defaults until the next commit.
     - High
     - The ring flips its toggle when its reset releases, and the core loads
       the configuration once after its own reset, before its first picture
       (spec 7.3, 8).
     - Bench runs ``core_reset`` and ``ring_reset``: even and odd commit
       counts, each followed by a reset of one domain in mid-traffic.
   * - R4
     - A core reset during repair, while the transform block still holds unit
       8's reconstruction. The first beat after release was taken as the next
       CTU's, so every later unit read neighbours two units out of step.
     - High
     - ``rst_n`` is the core domain's reset and the SoC applies it to the
       fetch unit and the transform block too. Each decision word carries
       picture-start and CTU-start flags (interface 2.3, 5).
     - Bench run ``core_reset``: reset in mid-search and mid-repair, an access
       in the first cycle after release, then a new picture against the model.
   * - R5
     - In an all-8x8 CTU unit 8's newest neighbour is unit 3, but units 4 to 7
       go out first, each waiting 40 cycles for the transform block, so unit 8
       leaves about 190 cycles after that neighbour.
     - High
     - The 24 cycles count from the later of the last neighbour accepted and
       the previous decision accepted, the repair's share of the 64-cycle loop
       (spec 10.2).
     - ``FIGURE repair_cycles`` in every bench run; run ``workload`` with the
       transform stand-in at 40 cycles.
   * - R6
     - Two flat CTUs repair in about 310 cycles, then a detailed CTU still
       needs its search, compare and 3,456-cycle repair, so its interval is
       about 4,760 cycles. Two original buffers cannot hide that.
     - Medium
     - The throughput figure is the mean interval over a sustained run of
       detailed CTUs. The longest interval is measured and stated for
       integration (spec 6.1).
     - Bench runs ``workload`` (``FIGURE ctu_cycles``) and ``flat_detailed``
       (``FIGURE ctu_max_cycles``).
   * - R7
     - In a picture three CTUs wide, the above-right CTU of a column-0 CTU is
       two CTUs back and may still be in repair, so the search read samples of
       row r-2. After a pixel gap of about 850 cycles, the corner taken at
       search start had already been overwritten by the previous CTU's repair.
     - Medium
     - Each search waits until the bottom rows of its above and above-right
       CTUs are written. The corner is kept in a register from the previous
       CTU's own above row (spec 6.3).
     - Bench run ``narrow``: widths 64, 128, 192 and 256, and a 1,000-cycle
       gap in ``pix_valid`` mid-row.
   * - R8
     - With one left-column register set updated in place, CTU n's tile 127
       writes rows 28 to 31 before unit 32 at (0,32) reads the previous CTU's
       sample (63,31) as its corner, changing six of seven modes. The
       in-place reconstructed store has the same exposure.
     - Medium
     - Corners of the left column are kept in a second register set loaded at
       the CTU start. The repair keeps its neighbour registers per CTU parity,
       outside the in-place store (spec 6.4).
     - Bench run ``corner``: the two CTUs' (63,31) differ strongly and the
       unit at (0,32) favours mode 18.
   * - R9
     - The final mode is chosen in the repair, which still added fixed bits.
       With MPMs {26, DC, planar} and candidates 25, 26 and 27 at SATD 790,
       800 and 795, mode 26 should win with the MPM rate, but 25 won.
     - Medium
     - The final revision adds the MPM rate in the repair too, from a map of
       final modes, and the compare tree uses the previous CTU's modes before
       repair across the left edge (spec 4.2, 5.3).
     - Final revision's bench (runs/034): the MPM picture of ``repair_modes``,
       in which the MPM rate changes the repair's choice in 10 units, and
       ``workload``. A model unit test checks the numbers above.
   * - R10
     - One candidate per cycle makes the 8x8 depth alone take 448 cycles in
       the compare, and at 8 lanes the final revision's MPM stalls pushed the
       interval past 4,096.
     - Medium
     - The compare tree reads one unit word a cycle from each depth. Each
       engine's best-candidate register compares and replaces in one cycle
       (spec 3.7, 4).
     - Unit bench of the compare tree, which prints its cycles per CTU, and the
       bench run ``workload``.
   * - R11
     - The SRAMs alone draw 64 mW over 0.035 mm2 (1.8 W/mm2). With one feed
       point per bump at 50 um, a grid of that density read 2.7% with SRAMs
       alone, so this block would read 4.3 to 5.4% with its logic.
     - High
     - Bumps assumed on a 40 um pitch for each rail with 16 um pads over the
       M9 straps, feed points under each pad, the drop derived from measured
       power, and M8 and M9 widened over the north tier where it exceeds 2.5%
       (spec 11).
     - Sign-off power and IR checks with the workload's activity and 4 mW for
       each SRAM, on both rails.
   * - R12
     - ``SDFHx1`` at SS has 77 to 94 ps from clock to QN and 21 to 31 ps setup,
       and 250 ps of unshared clock path costs 25 ps of OCV on each side,
       leaving about 660 ps of logic, not 727.
     - Medium
     - The budget was redone and synthesis targets 540 ps (spec 10.1).
     - STA at SS with scan flops and 5% derates after synthesis and after
       global placement (runs/).
   * - R13
     - The derated SRAM inputs need 63 ps of hold at FF and a wrapper flop
       gives 29 to 37 ps, so clocking SRAMs from the same leaf still needs two
       or three buffers on each of 3,464 pins.
     - Medium
     - Each SRAM clock pin is driven one buffer level ahead of its wrapper
       flops, about 40 to 50 ps early (spec 11).
     - Post-CTS hold at FF on the SRAM pins and the hold-buffer count, which
       should be in the hundreds.
   * - R14
     - Eight 64x256 macros in the north tier take 266 um of the 324 um core,
       leaving 14 um channels for two macros' wrapper flops, the pixel port
       and hold buffers, at over 60% before the tree and repair.
     - Medium
     - Each tier holds three 64x256 pairs and one 256x64 pair, leaving four
       channels of 22.7 um each, in MY and R0 with explicit 2 um halos
       (spec 11).
     - CI floorplan check (orientation, channel widths, pin sides) and the
       placement density map.
   * - R15
     - The transform block returns CTU n-1's last units after the repair of
       CTU n has begun. With one set of reconstructed neighbour registers,
       those beats overwrite corner and left entries that CTU n's units at
       (32,32) and (0,y) read, depending on how long the transform block
       stalls.
     - High
     - The repair keeps one neighbour register set per CTU parity, and a
       block counts as received only for the CTU whose sequence number set it
       (spec 6.4).
     - Bench runs ``stalls`` and ``mixed`` with random back-pressure on the
       rec port.
   * - R16
     - Received-block flags left from CTU n-2 (same parity) made unit 1 of CTU
       n start before unit 0's reconstruction had arrived, whenever the
       transform block was slower than the repair.
     - High
     - The flags of a parity are cleared when the first beat of a CTU of that
       parity arrives, and are read only with a matching sequence number.
     - Bench run ``stalls``; unit bench of the reconstructed port.
   * - R17
     - The corner of a unit at (x,0) is the above row's sample x-1. The
       engine's above-row registers are overwritten by tile (x-4, N-4) before
       the unit starts, so the corner came from row N-1 of the CTU.
     - Medium
     - The corners of the top row of units are saved from the above row at
       the CTU start.
     - Unit bench of the depth engine; bench runs ``mixed`` and ``narrow``.
   * - R18
     - Picture A (1920x1080) ends with 8 rows outside its bottom CTUs, and
       picture B (1920x1088) follows. B's first beat loads height 1088 while
       A's last CTU is still in search. With only lambda and bits carried per
       CTU, A's last CTU counts its bottom 8x8 row as inside, sends unit 42,
       gets no reconstruction for it, and unit 43 waits forever.
     - High
     - Width, height and the CTU position travel in each CTU's snapshot with
       lambda and bits (spec 6.2).
     - Bench run ``ring``: 128x72 followed at once by 128x128.
   * - R19
     - A core reset clears the toggle synchronizer. After release the core
       loads once, unqualified, while a ring commit flips the toggle back to
       the synchronizer's reset value, so a mixed width is loaded and never
       reloaded.
     - Medium
     - The toggle synchronizer is not reset by the core. The core loads once
       after reset, reloads on every later toggle change, and holds
       ``pix_ready`` low for four cycles after each load (spec 7.3).
     - Unit bench of the ring node and configuration crossing; bench run
       ``core_reset``.
   * - R20
     - A depth engine's clock is gated off with a tile in its pipeline when
       ``rst_n`` falls. Its flops get no edge during reset, and the old tile
       is added to the next CTU's costs. At power-up the same flops hold
       random values.
     - Medium
     - Every functional clock-gate enable is forced on while the synchronized
       reset is asserted, and ``rst_n`` must last at least four cycles
       (spec 8).
     - Gate-level bench runs from random and all-ones starts; bench run
       ``core_reset``.
   * - R21
     - Winner 34 has no mode 35 and winner 2 has DC below it, so the two
       adjacent angular modes were undefined, and plus-one arithmetic could
       send the illegal mode 35.
     - Medium
     - The standard's wrap-around: winners 2 and 34 both take modes 3 and 33
       (spec 5.1).
     - Bench run ``repair_modes`` with winners 2 and 34; model unit tests.
   * - R22
     - CTU 5 is one flat 64x64 unit and CTU 6 is detailed. CTU 5's decision
       and reconstruction are done about 1,000 cycles before CTU 6's search
       ends, so CTU 6's first 8x8 unit counted its own search against the
       24-cycle bound.
     - Medium
     - The first unit of a CTU is exempt from the bound only where its
       start comes before the reference end of its CTU's compare, the
       latest end that a design at 16 lanes reaches from the CTU's port
       events (spec 10.2).
     - Bench figure ``repair_cycles`` over every 8x8 unit, each CTU's first
       included unless exempt; the repair's unit bench, which holds every
       unit to the bound from three events, the third being ``ctu_start``.


3. Status
=========

The state of each finding's test or run is given below. Bench runs are
those of the sign-off bench on the RTL of the sign-off run of run 037 (16
of 16 items passing), unit benches those of ``make unit`` on the same RTL.

=====  ========  ==============================================================
No.    State     Result
=====  ========  ==============================================================
R1     passed    bench runs ``edges`` and ``edges_wide``
R2     passed    bench run ``ring``
R3     passed    bench runs ``core_reset`` and ``ring_reset``
R4     passed    bench run ``core_reset``
R5     passed    17 cycles for every 8x8 unit but the first of a CTU, in
                 every run, 40-cycle transform in ``workload`` (runs/046)
R6     passed    ``ctu_cycles`` 3,708 in ``workload``; longest interval 8,214
                 cycles, stated
R7     passed    bench run ``narrow``
R8     passed    bench run ``corner``
R9     passed    final revision's sign-off bench, 12 of 12 runs (runs/034):
                 ``repair_modes`` with 10 repairs decided by the MPM rate,
                 ``ctu_cycles`` 3,973 in ``workload``
R10    passed    compare tree unit bench (78 cycles a CTU) and ``workload``
R11    passed    static drop 2.64% in the sign-off run of run 037, with the
                 M5 straps 8.1 um apart (2.24% on VDD at 5.4 um in runs/024)
R12    run       STA at SS after synthesis, placement, tree and global route
                 (runs/009 to 040), and in the sign-off run of run 037's
                 clean route without the ECO's repair: setup -105.9 ps at
                 SS. On run 040's clean route, extracted: -92.7 ps, and
                 the ECO's repair reached +2.7 ps in its own session
                 (runs/041). Run 044 rerouted that repair's result and
                 signed it off: setup -62.8 ps at SS and hold -1.2 ps at
                 SS, since the whole reroute gave back what the repair had
                 gained (runs/044), so routed timing is not met
R13    run       SRAM-input hold at FF after the tree +9.8 ps with 1,408
                 hold buffers before SRAM inputs (run 037), each SRAM clock
                 tapped to lead its wrapper flops by 30 ps at FF, which the
                 taps miss: on run 043's tree the pins came 35.1 ps after to
                 13.4 ps ahead of their earliest flops, with 1,103 hold
                 buffers before SRAM inputs (runs/044, section 4); on run 037's
                 route no SRAM input is among the ten worst hold endpoints
                 at FF, and hold as a whole is not met (-82.1 ps). On run
                 040's extracted route the worst hold endpoint of the
                 block is an SRAM address pin, at +0.3 ps over FF, TT and
                 SS in the ECO stage's session (runs/040, section 7)
R14    passed    ``make check-floorplan`` and the density map (runs/007)
R15    passed    bench runs ``stalls`` and ``mixed``
R16    passed    bench run ``stalls`` and the reconstructed port's unit bench
R17    passed    depth engine unit bench; bench runs ``mixed`` and ``narrow``
R18    passed    bench run ``ring``
R19    passed    ring node unit bench; bench run ``core_reset``
R20    passed    sign-off gate simulation of the synthesized and final
                 netlists of run 037 (RTL of fdf8b89, whose base logic is
                 ecac5b1's, with the gate enables from flops, the ring reset
                 synchronizer and the write registers in the parents) from
                 random and all-ones starts, 24 of 24, and again 24 of 24
                 on the netlists of run 044's ECO block (runs/044)
R21    passed    bench run ``repair_modes``; model unit tests
R22    open      The first unit of a CTU misses the bound at 8 lanes:
                 ``repair_cycles`` 399 (base) and 664 (final) in
                 ``workload``, 1,679 in ``narrow`` (base) and 1,805 in
                 ``core_reset`` (final), up to 1,816 by the rule; 25
                 cycles at 16 lanes in a trial case (runs/052) and 25 in
                 the repair unit bench's ``stalls``, listed misses
                 (runs/049, signoff/pending)
=====  ========  ==============================================================
