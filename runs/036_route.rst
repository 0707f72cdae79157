.. ============================================================================
.. 036_route.rst   Detailed routing of run 035's tree, and its sign-off
.. ============================================================================

==============================
Run 036: Route and Sign-off
==============================

1. Result
=========

Run 036 routed the global route of run 035 (RTL of commit ecac5b1, flow of
branch run032) at 11 threads, with ``ROUTE_ITERATIONS=1``: the router's
first pass and one optimization pass. The first pass took 29 minutes and
left 38,451 violations, and the second took 39 minutes and left 6,209. The
ECO stage repairs only a route with at most 500 violations, so it placed
the filler and wrote the database unchanged, and the finishing stage and
the whole sign-off run followed.

An earlier start of the same route without a last pass was stopped in its
second pass at 40 minutes. The pass was then at 28,690 violations at 30%
of the die, and the session could not have held the passes that remained.

=================================  ==============  ==============
Figure                             Run 028         Run 036
=================================  ==============  ==============
Threads                            12              11
Cells                              124,599         113,676
Utilization at global route        60.75%          58.11%
Violations after the first pass    55,303          38,451
Time of the first pass             38 min          29 min
Violations after the second pass   --              6,209
Time of the second pass            --              39 min
=================================  ==============  ==============

2. Violations
=============

The router's own tables after each pass (5_route.log) are given below. Two
thirds of the first pass's markers lie on M2, most of them end-of-line keep
outs and rechecks beside cell pins. The second pass removed five sixths of
them on every layer::

    first pass, 38,451     M2      M3      M4     V3     V4
    eolKeepOut           8,607   1,240   1,974
    Recheck              6,536   4,405   1,400
    Short                2,432     631   1,020
    Metal Spacing          771   1,650   1,083
    EOL                  1,422     325     430
    CutSpcTbl                                     672    631

    second pass, 6,209     M2      M3      M4     V3     V4
    eolKeepOut           1,422     295     688
    Recheck                608     447      54
    Short                  224     129     176
    Metal Spacing          112     624     226
    EOL                    290      85     169
    CutSpcTbl                                     199    158

Supply-net spacing on M3, 2,160 markers after run 024's first pass, no
longer stands out: M3 metal spacing of every kind counts 1,650 after the
first pass and 624 after the second, with the M5 straps 8.1 um apart.

3. Stream Check
===============

The router now writes a stack of vias as several via names after one
point. flow/stream_gds.py counted only the first via after each point, so
it refused the GDS (VIA12 245,246 counted in the DEF against 334,134 in
the GDS). It now reads every via name outside the coordinates, and the
counts agree on every via layer.

4. Netlist Names
================

The tree's balance, delay and split buffers had nets of the same name as
their instances. The database holds both, but a Verilog netlist cannot, so
the first sign-off run of this layout stopped in every check that reads
the netlist (rtl, equiv, structure, crossings, gatesim, power, ir) and the
own checks scan-shift and reset-sim stopped in Verilator and Icarus. The
finishing stage now renames such nets (1,079 here), and main names them
apart where they are made.

5. Sign-off
===========

The whole sign-off run (``signoff run ... --record``) was made on the GDS
and database of run 036 from main at commit ec435c3, whose RTL equals that
of the layout. Its results against run 024's are given below.

================================  ===========================  ===========================
Check                             Run 024                      Run 036
================================  ===========================  ===========================
rtl                               tool: no partner for 1,724   passed, 7 of 7
equiv, structure, crossings       passed                       passed
gatesim                           24 of 24                     24 of 24
Setup at SS                       -279.5 ps                    -74.6 ps (572 endpoints)
Hold at FF                        -22.1 ps                     -57.2 ps (289 endpoints)
Hold at SS / TT                   -27.1 / -21.4 ps             -23.3 / -45.9 ps
Slew over the limit at SS         779 pins                     513 pins (12 at TT)
Capacitance over the limit        15 to 17 at each corner      8 to 9 at each corner
Port skew at SS (limit 44.4 ps)   38.3 ps                      61.3 ps (pixel port)
Clock pins over 60 ps at TT       23 (107 ps worst)            22 (164 ps worst)
routing (sign-off's own check)    41,635 violations            50,631 markers
lvs                               3,462 shorts                 247 shorts, 16 wires missing
drc                               17 of 20 rule items fail     14 of 16 rule items fail
Static IR drop, VDD / VSS         2.24% / 1.55%                2.64% / 2.13%
================================  ===========================  ===========================

Most of the hold misses at FF lie on paths between flops of different
branches of the tree, scan inputs among them (66 of 289), which the hold
repair at global route judged on its own estimate; the ECO stage would
have repaired them on the extracted wires had the route been clean. The
drc items come from the router's open violations: 35,762 markers of
V1.M2.EN.2 (V1 enclosure by M2) and 2,819 of M3.S.6 on the 110 of 546
windows that the deck ran. The static drop rose by 0.40 and 0.58 points
with the M5 straps 8.1 um apart instead of 5.4 um, and keeps 0.36 points to
the 3% limit.

The run ended SIGNOFF OPEN: 22 checks passed, and routing, drc, lvs,
slack, clocks and electrical stay open, each a row of signoff/pending. It
took 44 minutes at 12 jobs, and its figures were written to
runs/signoff.csv. The last lines of its log are::

    OPEN  clocks       13 of 16 items passed, 2074 s
    OPEN  routing      4 of 43 items passed, 2626 s
    SIGNOFF OPEN ingot_ips_base (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical

The sign-off's routing check counted 26,902 M2 minimum-area markers that
the router's own count did not have. Its note says that no wire has a
patch. The ECO stage extracted the routed wires in its own session before
it wrote its database, and extraction drops the router's patches, so the
database lost them. Main now extracts in a session of its own
(flow/extract.tcl) and writes the ECO's database before any extraction.
The other markers, 13,750 corner spacings on M3 and M4 among them, come
from the violations the router left. The new order was run once on the
route of run 036 in a scratch folder: the ECO's database now has the
route's own size (257 MB), where the run's had grown to 327 MB with the
extraction in it. No sign-off run was made on that database.

6. Not Checked
==============

The route did not converge, so no figure here judges a clean layout. The
balance at global route and the ECO alignment of the port flops on main
were not part of this run.
