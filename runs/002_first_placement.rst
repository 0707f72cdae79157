.. ============================================================================
.. 002_first_placement.rst   First placement, stopped in timing repair
.. ============================================================================

==============================
Run 002: First Placement
==============================

1. Result
=========

The first pass through ``make place`` (commit 8f0964e, repair units in
progress) sized the core at 438.48 x 149.04 um for 21,814 um2 of cells and
reached 49.80% utilization at global placement. The floorplan report showed
-160.9 ps before any wire was estimated, and timing repair after placement
started from a far worse point::

    [INFO RSZ-0038] Inserted 3944 buffers in 1318 nets.
    [INFO RSZ-0094] Found 6635 endpoints with setup violations.
       0* | ... | -1447.692 |  -221963.8 | -4447369.0 |   6635 | u_engine16.u_reference.out_a\[1\]$_DFF_P_/D

The run was stopped there.

2. Cause and Fix
================

The worst path at the floorplan ran through ten ``BUFx2`` in series, each
with a fanout of ten, into an ``AO21x1`` driving 63 loads. ABC had buffered
the high-fanout nets of the engines as chains, and repair kept their
structure. The floorplan now removes every synthesis buffer (8,281 on the
next netlist), and repair builds the buffer trees again from placed
locations.

The floorplan check also found cells of the global placement inside the
2 um macro halos, because cut rows bind only the legalizer. A hard placement
blockage now covers each macro and its halo, and the check holds rows and
blockages to the keep-out, and legal cells as well once they are legal.

The stage had run 21 minutes, most of them in ``repair_design``, when it was
stopped at the first line of timing repair. Once the synthesis buffers were
gone, ``repair_design`` did not end within 60 minutes. A stack trace showed
it in ``updateParasitics`` after each repaired net, and the netlist holds 169
nets of more than 100 loads, the largest being the scan enable with 22,898.
Every buffer added to such a net makes the estimator build its Steiner tree
again. Nets above 100 loads now get a tree of ``BUFx6f`` over clusters of 24
nearby loads before ``repair_design``. In run 003 the trees over 143 nets
took 2 s and ``repair_design`` under 3 minutes. The trees must be built
before the first parasitic estimate, or every insertion estimates the whole
net again. Timing repair works on the worst 20% of the violating endpoints,
and the placement stage loads the slow corner alone, since hold waits for
the clock tree.

3. Figures
==========

The figures of the stopped run are given below; run 003 has those after the
fixes.

==================================  ==================
Figure                              Run 002
==================================  ==================
Core                                438.48 x 149.04 um
Utilization at global placement     49.80%
Peak density, north/middle/south    72.3, 70.1, 69.8%
WNS after repair_design             -1447.7 ps
TNS after repair_design             -4,447,369 ps
Violating endpoints                 6,635
==================================  ==================
