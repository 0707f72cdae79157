.. ============================================================================
.. 028_route_attempt.rst   Global and detailed routing of run 026
.. ============================================================================

==============================
Run 028: Route Attempt
==============================

1. Result
=========

Run 028 took the tree of run 026 (commit b53c30e, frozen RTL) through
``make groute THREADS=12`` and then ``make route ROUTE_ITERATIONS=39
THREADS=11``. Global routing ended in 25 minutes with no overflow. The
detailed router's first pass took 38 minutes and left 55,303 violations,
and its second pass ran at about 45 minutes, so the run was stopped 14
minutes into that pass. No routed database was written.

=================================  ==============  ==============
Figure                             Run 024         Run 028
=================================  ==============  ==============
Setup WNS at global route          -277.6 ps       -164.8 ps
Setup TNS at global route          -340,049 ps     -116,125 ps
Hold WNS at FF at global route     -17.5 ps        -11.7 ps
Overflow                           0               0
Cells                              125,274         124,599
Utilization                        60.76%          60.75%
Router violations, first pass      56,592          55,303
=================================  ==============  ==============

Global routing used 51.5% of M2, 39.6% of M3, 45.9% of M4, 14.2% of M5,
28.8% of M6 and 2.0% of M7. The second pass of the router had brought the
count to 43,674 at 30% of the die.

2. Cause
========

The first pass of run 024 left markers of the kinds below (route.drc.rpt of
run 024, 43,640 markers, counted by type, layer and whether a supply net is
one of the two sources). Half of them lie on M2 between signal nets, beside
the cells' pins, and about a tenth involve VDD or VSS::

    6352  Lef58EolKeepOut        M2  signal
    5116  Recheck                M2  signal
    4910  Short                  M2  signal
    3532  Recheck                M3  signal
    2348  Lef58SpacingEndOfLine  M2  signal
    2160  Metal Spacing          M3  supply

Placement packs the channels between the SRAM tiers to 100% of a 10 um bin
after the tree (cts.density.rpt, north region), against means of 62 to 70%,
so the pins of neighbouring cells crowd M2.

3. Next
=======

The next trial keeps one free site on each side of every cell in global
placement and in every legalization, so that the router has room for pin
access, and is judged by the first pass of the router.

4. Not Checked
==============

No routed database, extraction or sign-off run came from this run. The
global-route timing uses estimated parasitics.
