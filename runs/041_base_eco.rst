.. ============================================================================
.. 041_base_eco.rst   The base revision's ECO on run 040's route; final
..                    revision trials at the tree and global route
.. ============================================================================

=====================================================================
Run 041: Base Revision ECO on Run 040's Route, Final Revision Trials
=====================================================================

1. Result
=========

Run 041 takes run 040's clean route of the base revision through
extraction, the ECO stage and its reroute, with ``make signoff
REVISION=base THREADS=12 SIGNOFF_FLAGS=--record`` from the build cache
(the stamps are by content, so synthesis to detailed route stood). Three
faults of the ECO stage came to light and were fixed in the flow:

=====================================  ===========================================  ==========
Fault                                  Fix                                          Commit
=====================================  ===========================================  ==========
The route's SPEF named three SRAM      Extraction, ECO and finishing rename nets    c1d7421
clock feed nets as their buffers, so   that share an instance's name
the ECO read them without wires        (flow/net_names.tcl)
(STA-1652)
A port flop group's feed net was       Each group's feed is tried on the timer      ac6d021
picked by the old leaf's stage, which  (flow/port_align.tcl)
put ``dec_data[18]`` 127.5 ps early
The router stopped with DRT-1231 on    The nets of those pins lose their wires      3db3bdc
two untouched flop pins, 10 minutes    and the router starts again, up to
into its first pass                    ECO_ROUTE_SESSIONS sessions
=====================================  ===========================================  ==========

The ECO's repair on the extracted route, in its own session:

=================================  =========  ===========  =========  ========
Point                              Setup WNS  Setup TNS    Hold       Cells
=================================  =========  ===========  =========  ========
Extracted route, before the ECO    -92.7 ps   -3,834.3     +0.3 ps    115,520
After the ECO's repair             +2.7 ps    0.0          +1.9 ps    115,637
=================================  =========  ===========  =========  ========

With the port flops aligned on the timer, the repair needed 117 new cells
(92 BUFx2, 20 BUFx8, 5 BUFx3) and 24 resized, and 321 nets to route again,
against 324 cells and 559 nets in run 040's ECO, whose port flop moves had
left hold paths to repair.

2. Net names in the route's SPEF
================================

The tree stage names an SRAM clock feed buffer and its net alike
(``sram_clock_feed_8``, ``_13``, ``_14``, flow/cts.tcl). OpenSTA reads such
a net's nodes in the SPEF as pins of the instance, and run 040's ECO
session read those three nets without their wire (1,001 warnings
STA-1652). The finishing stage already renamed such nets before the
netlist is written; the rename is now one procedure
(``rename_nets_like_instances``, flow/net_names.tcl) that extraction runs
before it writes the SPEF, the ECO runs before it reads it, and the
finishing stage runs as before. In this run::

    extract: 3 nets renamed apart from instances
    eco: 3 nets renamed apart from instances

and 5_eco.log holds no STA-1652. The ECO's figures came out as run 040's
(+2.7 ps setup, +1.9 ps hold), so the three feeds' wires had not moved
the result.

3. Port flops aligned on the timer
==================================

``align_port_flops`` (flow/clock_balance.tcl) feeds a group of port flops
from the ancestor net whose arrival plus the group's present leaf stage
lands nearest the mean. Behind a slow leaf net that stage is long, and a
BUFx8 beside a few flops is a short one, so ten groups of decision-port
flops went to ``clknet_3_6_0_clk`` and came out up to 127.5 ps before the
mean. The ECO now runs ``align_port_flops_measured`` (flow/port_align.tcl):
each new buffer is fed from the old leaf net and each net above it in
turn, and keeps the one whose flops land nearest the mean at SS on the
timer; where none is nearer than the flops stood, they return to their
leaf. On run 040's extracted route, in a session of its own at SS and FF
(29 s for 19 groups):

==========================  =================  =================
Port flops of ``clk``       At SS, from mean   At FF, from mean
==========================  =================  =================
Before the ECO              -41.6 / +51.0 ps   -25.5 / +49.2 ps
By leaf stage (run 040)     -127.5 / +14.8 ps  -85.3 / +8.6 ps
On the timer (this run)     -19.4 / +30.7 ps   -18.5 / +31.6 ps
==========================  =================  =================

The ten decision-port groups land 28.3 to 30.9 ps from the mean, the
closest of their ancestry's levels; the other nine within 19.2 ps. The
project's clock-tree check asks 30 ps of every port flop, so these stay
just over it.

4. The ECO's reroute
====================

The ECO's router session (flow/eco_route.tcl, 11 threads) stopped in its
first pass on two flop pins whose nets the ECO had not touched::

    [ERROR DRT-1231] Pin u_search.g_engine\[1\].u_engine.u_reference.left_latch\[14\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_search.g_engine\[0\].u_engine.u_reference.g_siblings.g_group\[1\].second\[23\]$_DFF_P_/D does not have access point

Both nets (``net1288``, a scan-enable fan-out, and ``net2886``) still had
their wires and their pins, and neither flop had moved. The router reroutes
every worker of the die in its first pass, untouched nets too, and these
two pins had no access point in that pass. The session now catches the
error, takes the wires out of the named pins' nets, writes the database
again and ends with status 3, and the stage's recipe starts the router
again on it, up to ``ECO_ROUTE_SESSIONS`` (8) sessions::

    eco route: DRT-1231 on 2 pins; wires taken out of 2 nets: net1288, net2886
    eco route: session 2

The second session passed the same point. Its first pass, over the whole
die, ended at 7,529 violations after 55 minutes, at 30 to 40 GB (the
full route's first pass had ended at 38,383, runs/040), and its second at
1,424 after 50 minutes. In its third pass it stopped the same way on a
third flop pin::

    [ERROR DRT-1231] Pin u_search.g_engine\[1\].u_engine.u_reference.planar_column_step\[35\]$_DFF_P_/D does not have access point
    eco route: DRT-1231 on 1 pins; wires taken out of 1 nets: u_search.g_engine\[1\].u_engine.u_reference.term_column_step\[35\]
    eco route: session 3

The router's pin access in each session reports every standard-cell pin
with an access point (``#stdCellPinNoAp = 0``), so the pins lack one only
in the workers of a later pass. The three flops' neighbours within 1.5 um
are the same cells at the same places in the route's and the ECO's
databases, so no ECO cell was placed against them; the cause inside the
router is not known. Each session starts over from the first
pass, so a stop late in a session costs the whole session: about two
hours here. The third session started at 06:01, ran the same passes to
the same counts (7,529, then 1,424) and stopped in its third pass on two
more pins (nets ``_005372_`` and ``net1328``); the fourth, started at
08:20, was stopped by hand, since it could not end within the session.

The guides of the five nets named so far are the same in the route's and
the ECO's databases: of 119,272 nets, 134 have new guides, and each of
those is a net that the ECO took the wires out of. So the ECO's global
route did not move the failing nets' guides away from their wires.

5. Final revision: trials at the tree and the global route
==========================================================

Run 040 left the final revision's global route stage at -271.3 ps setup,
-60.5 ps hold and a clock spread of 229.8 ps at SS (runs/040, section 4).
Four scratch trials ran beside the base's ECO at 3 or 4 threads, on copies of
the flow outside the repository; none of them is in the flow.

Where the spread rose. Between the stage's first global route and its end,
the guides of 57 of the 3,555 clock nets changed, and two of them grew by
about 130 um: the balance move's net ``clock_balance_net_1_45`` (from
242.8 to 373.9 um of guides over all layers) and the builder's leaf net
``clknet_6_32__leaf_clk`` (251.4 to 386.5 um). Neither net's pins, cells
or places changed between the tree and the end of the stage, so the
incremental routes ripped them up and laid them around congestion. Both
run from about x = 230 um west to x = 145 to 167 um in the lower part of
the strip. 21 of the tree's 118 balance moves drive wires over 80 um (up
to 127 um). The worst setup path at the end of the stage has the same
cause on a data net: the SRAM output ``u_cost32.u_ram_1.u_macro/rd_out[110]``
drives 96.0 fF and reaches its gate 800 ps later at SS.

============================================  ==============  ==========  ==========  ===========
Trial (final revision)                        Spread at SS    Setup WNS   Hold WNS    Overflow
============================================  ==============  ==========  ==========  ===========
Run 040: tree, then global route stage        229.8 ps        -271.3 ps   -60.5 ps    0
A: a move taps the nearest free tree pin      164.6 ps after  --          --          --
   of the wanted arrival (tree stage only)    the tree
B: clock nets on M5 to M7 at global route     --              --          --          589 after
                                                                                      30 rounds
C: a whole global route again on run 040's    180.5 ps        -120.9 ps   -88.8 ps    0
   stage result
============================================  ==============  ==========  ==========  ===========

- A. A late unit took its clock from the free tree pin nearest to it among
  those that arrive within 10 ps of the wanted arrival, instead of from its
  own ancestor. 143 of 154 moves found such a pin, but the tree came out at
  a spread of 164.6 ps and a latest unit at 469.7 ps, against 111.2 ps and
  425.4 ps with the ancestor's pin: the added loads slowed the tap nets'
  own branches. It was stopped after the tree.
- B. With the clock nets' bottom layer raised from M4 to M5, the first
  global route of the stage still had 589 overflow after its 30 rounds
  (none with M4), so it was stopped there.
- C. A whole global route of run 040's stage result (no repair) laid the
  two clock nets straight again and gave -120.9 ps setup, but hold fell to
  -88.8 ps, a port flop (``u_recon_in.beat_data[99]``) lies 128.2 ps after
  the mean, and the latest register is still at 533.3 ps.

Cell area in 10 um bins of the tree stage's databases (``4_cts.boxes``)
shows where the final's extra cells went: into the vertical channels
between the SRAM columns in the lower half of the strip, where bins at x
= 140 to 170 um and 220 to 260 um, y = 0 to 50 um, hold 59 to 87% cell
area, up to 39 points over the base's same bins; the rows between the
SRAM tiers differ by a few points only.

A fourth trial (D) placed the final revision with routability-driven
global placement (``global_placement -density 0.66 -routability_driven``,
scratch copy of the flow, 3 threads) and judged it at placement with the
flow's congestion estimate (flow/congestion.tcl, 25% of each layer held
back): 7 overflow against 8 for the flow's own placement, 57.29%
utilization after placement repair, and the same bins in the lower
channels within a few points (59 to 78% against 59 to 80%). In the
lower channels' bins (x = 140 to 170 and 220 to 270 um, y = 0 to 50 um)
the final revision places 2,012 um2 of cells against the base's 1,850
(+9%), and its tree stage adds 7% more (the base's 5%), up to 87% in one
bin. At placement the channels are not yet over their room by the
estimate, so the placer has nothing to spread; they overflow once the
tree's hold buffers and the repairs after it land there.

The final revision's trouble is therefore congestion in those channels,
which the incremental routes meet by detours, on clock and data nets
alike, at 62.15% utilization against the base's 58.65%. The cells that
fill them come after placement (hold buffers of the tree, repair at global
route), so the next step is to bound what lands in those channels after
the tree, judged at global route. It is not routed.

6. Sign-off
===========

No sign-off of the ECO's result was made: the reroute did not end in
four router sessions (section 4). The build cache keeps run 040's
route and its SPEF.
