.. ============================================================================
.. 045_eco_held.rst   The ECO's wires kept through the global router's end,
..                    and a reroute of the touched nets among held wires
.. ============================================================================

=====================================================================
Run 045: ECO Wires Kept, Reroute Among Held Wires
=====================================================================

1. Result
=========

The global router's end of an incremental session takes the detailed
wires out of every net that it holds dirty, those of cells that were only
swapped to another threshold too; that, and not the swap, broke run 044's
trim. The ECO stage now keeps every wire through that step and checks
every wire after it (section 2). The ECO's reroute now holds every net that
the repair did not touch as fixed special wires and lays the touched nets
alone (section 3). On run 043's route the stage
ended clean in 64 minutes, against run 044's 4 h 39 min, and kept every
wire that it did not touch, but the long nets that the repair added came
out in many short pieces among the held wires, and setup at SS fell to
-145.6 ps (section 4). The final revision was built again through global
route at run 040's figures (section 5).

2. The Global Router's End Takes Wires Out
==========================================

Run 044 found that the threshold-swap mode broke the wires of the swapped
cells' nets (runs/044, section 2), without telling whether the swap or the
global router's incremental session did it. A scratch session on run 043's
route (``5_route.odb``, commit 2bf9865) swapped four LVT cells to RVT
inside ``global_route -start_incremental`` and read each of their nets'
shape counts at each step:

====================================  ==================================
Step                                  Wires of the four cells' 8 nets
====================================  ==================================
Before the swap                       37, 73, 53, 106, 52, 92, 65, 111
After ``swapMaster``                  unchanged
After ``global_route -end_incremental``  none on any of the 8 nets
Two cells' wires taken off their nets
before the end and given back after   the two cells' 4 nets as before
====================================  ==================================

So the swap keeps every wire, and the global router's end takes the
detailed wires out of every net that it holds dirty. A cell swapped between
thresholds keeps its place and pins, and its nets need no new wire. The
ECO stage (flow/eco.tcl) now takes every wire off its net for the router's
end and gives it back after it (``end_incremental_keeping_wires`` in
flow/wire_hold.tcl), in the swap mode and in the full repair, where only
the touched nets meet the router's end without their wires.

The stage also writes a checksum of every net's wire when it reads the
route and again after the repair, and it stops if a net that it did not
touch has another wire (``check_kept_wires``). ``make check-wires-fails``
(flow/wire_check_fails.tcl) shows the check failing once on a bad input: on
run 043's route it swaps four cells with the router's plain end, and then
four others the stage's way::

    wire check: the plain swap changed the wires of 8 nets it should have kept, among them _003690_, _004638_, _004639_, _004640_, _035922_
    wire keep: 117335 nets kept their wires through the global router's end
    wire check: the swap that keeps wires kept every other wire; 0 nets have new wires or none
    wire check demonstration: the check stops on the plain swap and passes the swap that keeps wires

Run 044's repair database (``5_3_eco.odb``) held 1,083 nets of two pins or
more without wires, of which the repair had touched 321; the whole reroute
laid them all again in any case. In this run's repair session the same
repair (117 new cells, 24 resized, 321 nets) ended with::

    wire keep: 117139 nets kept their wires through the global router's end
    wire check: the repair kept every other wire; 321 nets have new wires or none

3. A Reroute Among Held Wires
=============================

The detailed router lays every regular net again in each worker of its
first pass, wires that stand included, which is why run 044's whole reroute
and run 041's touched mode both took hours and moved the clock nets. A
special net is no work of the router: its special wires are fixed shapes
that it routes around. The held reroute (``ECO_ROUTE_MODE=held``,
flow/eco_route.tcl; the default from 969c889 until the sign-off of
section 4, then ``whole`` again) holds every net with a wire as a special net, with its
wire's shapes as one special wire; the wire itself is taken off the net and
kept in the block, and its guides are kept aside. After the route each held
net gets its wire and guides back, and every wire but the touched nets' is
compared with the route's.

Trials on run 044's repair database, 11 threads, in scratch sessions:

1. With the held nets' guides left on them, the router stopped before its
   first pass on 1,002 of them: ``[ERROR DRT-0218] Guide is not connected
   to design``. The guides are now kept aside while the nets are held.
2. With the guides aside, 116,376 nets were held (2,250,150 shapes) and
   1,083 laid. Pin access took 8 min 17 s, and the passes went as below;
   the 16 violations left were all on M2 (12 shorts, 3 end-of-line keep-outs,
   1 spacing), and the session was stopped by hand at pass 11. The router's
   peak was 35.7 GB.

====  ===========  ===========
Pass  Violations   Time
====  ===========  ===========
0     3,838        12 min 26 s
1     715          11 min 23 s
2     522          2 min 17 s
3     67           2 min 04 s
4     28           43 s
5     28           30 s
6     16           9 min 19 s
7-10  16           up to 4 min 40 s
====  ===========  ===========

A held wire cannot give way, and the repair places and sizes cells under
wires that stand: a new cell's pins can lie under a held M2 wire of another
net. The first routing session therefore also lays again every net whose
M1 or M2 wires, or vias from them, cross a changed cell's area bloated by
0.1 um (``nets_over_cells``). Violations that the router still cannot
clear name their nets in its report; those nets lose their wires, and
another session lays them (``marker_nets``, status 3 to the stage's
recipe, up to ``ECO_ROUTE_SESSIONS``).

The stage's first run with these (``make eco REVISION=base THREADS=4``)
laid 956 nets: the 321 touched and 635 nets over the 141 changed cells,
with 116,504 nets held. Pin access took 8 min 54 s, and the passes went
3,201, 448, 352, 37, 17, 13, 13 and 0 in 31 min 35 s at a peak of 32.0 GB.
The router then stopped on signal 11 as it wrote its result::

    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The database holds the access points that the route stored. A scratch
session on that repair database took the 23,495 stored points out first,
held the other nets and laid the 321 touched nets for two passes (1,240,
then 123 violations) at 6 threads: it ended and wrote its result, and
every held net got its wire back. The routing session now takes the
stored points out before it holds the nets; pin access finds them again.

4. The ECO Stage on Run 043's Route
===================================

``make eco REVISION=base THREADS=4`` (commit 969c889, the router at its
pinned 11 threads) on run 043's route, then ``make signoff REVISION=base
THREADS=12 SIGNOFF_FLAGS=--record``:

=====================================  ===============  ===============
Figure                                 Run 044 (whole)  Run 045 (held)
=====================================  ===============  ===============
ECO stage, wall clock                  4 h 39 min       64 min
Repair session                         10 min           15 min
Nets laid by the router                every net        956
Router: pin access and passes          4 h 29 min       42 min
Router's first pass                    39,396           3,201
Router's peak memory                   39.8 GB          32.0 GB
Violations after the route             0                0
Setup at SS, finishing stage           -62.8 ps (SO)    -145.6 ps
Hold, finishing stage                  -1.2 ps (SO)     -1.3 ps
Port flops from the mean at SS         +53.8 ps         +55.3 ps
=====================================  ===============  ===============

(SO: the sign-off's figure; the finishing stage's own figures of run 044
were within a picosecond of it.) The repair was run 044's to the cell
(117 new, 24 resized, 321 nets, +2.7 ps setup and +1.9 ps hold in its own
session), and the wire checks passed at each step::

    eco route: 635 nets over 141 changed cells laid again too
    eco route: 23495 stored access points taken out
    wire hold: 116504 nets held as special wires, 2255577 shapes
    eco route: mode held, 956 touched nets to lay
    wire release: 116504 nets have their own wires again
    wire check: the held reroute kept every other wire; 955 nets have new wires or none
    wire check: the ECO stage kept every other wire; 902 nets have new wires or none
    eco route: 0 violations after routing

So the held reroute keeps every other wire and ends clean in about an
hour, but it gave back the repair in another way than the whole reroute.
The worst path after it (``resolve_window[0]`` to ``window[0]`` in engine
1, -145.6 ps) runs through a repeater that the repair added
(``wire15084``, ``BUFx2``) halfway along an 80 um net. Both halves were
laid among the held wires and came out in many short pieces: the first
half (``_087274_``) went from 17 shapes on the route to 207, and the
second, a new net, has 261; its driver, an ``OAI21x1``, now sees 21.9 fF
and a slew of 348 ps at SS. Of the 839 laid nets that had wires before,
57 came out with more than twice their shapes and 11 with more than three
times; the six longest new nets, all repeater nets of the repair, have 252
to 317 shapes. The port-flop feeds that the repair added are new clock
nets too, laid the same way, and the flop of ``dec_data[49]`` came out
55.3 ps after the mean at SS, against 31.6 ps at most in the repair's
session. The held wires fill the tracks that a long new net needs, and the
router goes round them. The reroute keeps what stands but does not yet
give long new nets the path that the repair assumed; section 6 gives the
next step.

The sign-off of this block (``make signoff REVISION=base THREADS=12
SIGNOFF_FLAGS=--record``, 62 min, peak 11.4 GB) ended SIGNOFF FAIL: 23
items pass, lvs, ir, gatesim, equiv and rtl among them; routing and drc
fail; slack, clocks and electrical stay open (runs/signoff.csv renewed):

==============  =========================================================
Item            Run 045's block
==============  =========================================================
routing         FAIL: 472 markers, corner spacing on M2 to M5 (366),
                end-of-line keep-out and spacing on M2, M4, M5 (100),
                spacing on M4 (6)
drc             FAIL: M2.S.6 (26), M3.S.6 (120), M4.S.2 (14), M5.S.2 (4),
                in 110 of the die's 546 windows
slack           setup -145.6 ps at SS, 64 endpoints, -952.8 ps in all;
                hold -1.9 ps at SS (1 endpoint), -6.6 ps at FF (6)
clocks          port skew 55.3 ps at SS against 44.4 ps, 28 of 326
electrical      41 slew pins at SS, 21 at TT, 19 at FF (worst
                ``_151048_/A`` 577.8 ps at SS); no capacitance miss
==============  =========================================================

Every one of the 472 routing markers lies between a net that the router
laid and a held net: the router keeps its spacing and end-of-line rules
toward its own wires but not, it seems, toward the fixed special wires, so
it saw none of these (its own count was 0). The held reroute is therefore
not clean as it stands, whatever its timing. The project's own checks
pass but the clock tree's port flops (29 of 333 outside 30 ps, worst
``dec_data[49]`` at +55.3 ps).

5. The Final Revision Through Global Route Again
================================================

``make groute REVISION=final THREADS=4`` rebuilt the final revision's tree
and global route stages in the build cache, beside the base's ECO; the
placement stage's outputs came from a scratch build of commit 4c17f76,
whose inputs carry the same content stamp. The figures equal run 040's
(runs/040, section 4):

============================================  ======================
Final revision                                Figure
============================================  ======================
After the tree: clk at SS, mean and spread    375.6 ps, 111.2 ps
After the tree: clk at FF, spread             86.6 ps
Hold buffers of the tree stage                5,032 (1,554 before SRAM inputs)
Global route: overflow                        none
End of the stage: setup at SS, TNS            -271.3 ps, -4,015.1 ps
End of the stage: hold at FF                  -60.5 ps
Cells, utilization                            122,670, 62.15%
============================================  ======================

So the final revision's tree and global route are as run 040 left them:
the long balance wire of ``clock_move_at_tap`` (runs/040, section 4) still
stands, and the final revision was not routed.

6. Left Open
============

- The held reroute leaves violations toward the held wires that the
  router does not see (472 in the sign-off's routing check, all between a
  laid and a held net), and it lays long new nets in many short pieces
  among the held wires (section 4). Its nets' neighbours must take part in
  the route as regular nets, so that the router keeps its rules toward
  them and can move them. The next step is to let the router make room where a
  touched net needs it: release the held nets, other than clock nets,
  whose wires lie inside the guides of the touched nets that are longer
  than a few gcells, and check after the route each touched net's length
  against its guide, releasing its neighbours for another session where it
  came out much longer. The port-flop feeds are new clock nets and need
  the same.
- The trim round (``make trim``) and the swap mode now keep every wire and
  check it, but neither has run on a routed block since the fix; the
  demonstration ran on run 043's route only.
- The tree's spread (191.1 ps at SS on this run's block), the hold
  buffers (4,762 after run 043's tree) and the router's first pass of the
  whole route stay where runs 043 and 044 left them.
