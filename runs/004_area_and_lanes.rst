.. ============================================================================
.. 004_area_and_lanes.rst   Area pass on the search and repair, and LANES
.. ============================================================================

==============================
Run 004: Area and Lanes
==============================

1. Result
=========

The first complete netlist (run 001) held three times the planned 48,000
cells. A hierarchical synthesis of the whole chip at 8 lanes showed where the
cells went, and the search engines, the repair candidates and the
reconstructed port were rebuilt without any change of function. ``LANES`` was
then set to 8, which comes nearest the planned count. Every count below is
from yosys with the flow's own synthesis script (flow/synth.tcl), flattened
unless marked, on the commit given.

2. Cause
========

The hierarchical count of commit 22a3470 at 8 lanes gave these local counts
(cells / flops) for the largest modules::

    ips_repair_candidate  slot 0  15,941 / 553   slot 1  11,079 / 547   slot 2  10,634 / 547
    ips_engine_reference  32x32   14,089 / 2,071 16x16   11,975 / 1,705 8x8     10,297 / 1,617
    ips_repair_gather             11,118 / 1,859
    ips_recon_in                  10,433 / 3,226
    ips_satd4x4           each     5,950 / 639

Each engine kept its own copy of the neighbour registers, each repair
candidate built a 98-entry main reference through per-winner source
multiplexers, and the reconstructed port kept two parity sets of neighbour
registers while its SRAMs were written and almost never read (synthesis
removed one of them).

3. Fix
======

* The three engines share one search neighbour store, from which each takes
  its unit's references, and select their copy windows on 4-sample groups.
* The SATD forms its last butterfly level by the identity ``|a+b| + |a-b| =
  2 max(|a|, |b|)`` and keeps narrower stage registers, with its five-cycle
  latency unchanged.
* Each repair candidate selects one 8-sample window of the reference line per
  tile and shifts it per row, with one interpolation per sample.
* The reconstructed store keeps the bottom row and right column of every 8x8
  block for both CTU parities, the repair reads its neighbours from it, and
  only the block still being received bypasses the SRAM. Both macros are
  read.

The top-level bench passed all twelve runs after each step, with
``repair_cycles`` at 17.

4. Figures
==========

The synthesized cell counts before and after the pass are given below.

=========================  ==========  ==========  =================
Netlist                    Commit      LANES 8     LANES 16
=========================  ==========  ==========  =================
Before (all cells)         387dc5f     --          159,796
After (all cells)          db804fd     96,827      111,675
After, without buffers     db804fd     92,134      106,040
=========================  ==========  ==========  =================

The first netlist was synthesized at 16 lanes only (run 001). A synthesis of
the tree of that time at both widths, without the Kogge-Stone carry map, gave
142,973 cells at 8 lanes and 153,061 at 16.

At 8 lanes the sustained workload runs at 3,702 cycles a CTU (bench run
``workload``, commit f126df8), within the 4,096-cycle interval, because the
search (3,584 cycles) and the repair of a detailed CTU (about 3,340 cycles)
both fit. ``LANES`` is 8.

5. Open
=======

The netlist still holds about twice the planned 48,000 cells. Six SATDs
(three half-width in the engines, three full in the repair) take about
30,000 cells, and 16 samples a cycle in each of three repair candidates
about 26,000. Serial planar bases in the engines (about 2,500 cells) were not
tried.
