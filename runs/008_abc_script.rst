.. ============================================================================
.. 008_abc_script.rst   Synthesis script compared at placement
.. ============================================================================

==============================
Run 008: ABC Script
==============================

1. Result
=========

Run 008 took the RTL and flow of run 007 (commit 8485343) and changed one
line of flow/synth.tcl in a scratch copy: ABC ran its default script for a
liberty with the same 540 ps target, in place of the flow's delay-mapping
script (``strash; dch; map -B 0.9``, then buffering and sizing). Every other
stage ran unchanged, with the same settings, at 4 threads.

The default script mapped 7% fewer cells and 2% less area, but the placed
design was 330 ps further from the period. The figures of both runs are
given below.

==================================  ==================  ==================
Figure                              Run 007, delay map  Run 008, default
==================================  ==================  ==================
Cells after synthesis               99,909              93,087
Cells without buffers and ties      94,889              87,662
Synthesis time                      265 s               203 s
Standard-cell area at GP            13,757 um2          13,470 um2
Utilization at global placement     50.01%              49.95%
WNS at SS after repair_design       -978.3 ps           -1008.4 ps
WNS at SS after timing repair       -358.1 ps           -675.6 ps
WNS at SS after legalization        -361.4 ps           -691.0 ps
TNS at SS after legalization        -484,946 ps         -824,374 ps
==================================  ==================  ==================

Both runs fail worst on the same path, from the repair's CTU context in
``u_ctu_control`` to the repair gather::

    u_repair  2716  -673463.9  -691.0  u_ctu_control.repair_ctx[8]$_DFFE_PP_/QN -> u_repair.u_gather.line_left[2]$_SDFFE_PN0P_/D

2. Decision
===========

The flow keeps the delay-mapping script. Its larger count stays within the
1.5 times 96,000 that sign-off allows a synthesized netlist.

3. Not Checked
==============

Only the slow corner was timed, before the clock tree. The scratch copy of
the flow was not committed.
