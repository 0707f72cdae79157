.. ============================================================================
.. runs.rst   Flow runs of the base revision
.. ============================================================================

==============================
Ingot-IPS Runs
==============================

1. Table
========

Each run of the physical flow that decided something is listed below, with a
record of its own in this folder. Times are at the slow corner (SS, 0.63 V,
100 C) with scan flops, clock gates, 5% derates and the setup uncertainty,
and ideal clocks before the tree. Area is the standard-cell area without
taps, and cells count every standard cell but taps. A dash marks a figure
that the stage reached does not give.

=====  =======  ===============  ==========  ================  ========  ========  =====  ==========  ========
Run    Commit   Stage reached    WNS (ps)    TNS (ps)          Hold      Overflow  DRC    Area (um2)  Cells
=====  =======  ===============  ==========  ================  ========  ========  =====  ==========  ========
001    387dc5f  synthesis        --          --                --        --        --     18,079      159,796
002    8f0964e  placement        -1447.7     -4,447,369        --        --        --     21,844      157,968
003    d3e01b7  placement        -481.0      -1,158,078        --        --        --     --          154,548
004    db804fd  synthesis        --          --                --        --        --     --          96,827
005    190823d  placement        -457.4      -850,513          --        --        --     13,900      97,328
=====  =======  ===============  ==========  ================  ========  ========  =====  ==========  ========

Run 002 stopped in timing repair, and its timing figures are those after
``repair_design``.
