.. ============================================================================
.. 053_base_moves_at_tap.rst   Base revision rebuilt with balance moves at
..                             the tap; extracted timing of that route
.. ============================================================================

=====================================================
Run 053: Base Revision With Balance Moves at the Tap
=====================================================

1. Result
=========

The base revision now sets ``clock_move_at_tap`` and
``clock_move_repeat_um 50`` (flow/ingot_ips_base.tcl, commit fce020b), the
settings that run 051 tried in a scratch copy of flow/cts.tcl. The block
was built again from its floorplan with the committed files (``make route
REVISION=base THREADS=8 ECO_ROUTE_MODE=whole``, the route at its pinned 11
threads). Every stage gave the figures of run 051's trial:

==========================================  ===========  ===========
Base revision                               Run 051      This run
==========================================  ===========  ===========
Placement: setup WNS / TNS (ps)             -3.2/-24.4   -3.2/-24.4
Tree stage: setup / hold at FF (ps)         -2.7/+5.3    -2.7/+5.3
Tree stage: cells                           110,940      110,940
Tree: hold buffers                          4,783        4,783
Global route stage: setup WNS / TNS (ps)    -2.0/-4.5    -2.0/-4.5
Global route stage: hold at FF (ps)         -36.7        -36.7
Global route: cells, overflow               115,608, 0   115,608, 0
Detailed route: violations after pass 0     37,937       37,937
==========================================  ===========  ===========

The detailed route ended clean (``drc_markers 0``) after 17 passes in
4 h 13 min at 11 threads, peak 39.6 GB: 37,937, 6,298, 5,210, 413, 145, 81,
78, 64, 21, 21, 7, 5, 5, then 1, 1, 1 and 0. Run 051's trial took the same
counts to pass 13 and then 1 and 0, so the two routes are not the same in
their last passes, though their databases have the same size; section 2
was read on the trial's route.

2. Extracted Timing of the Trial Route
======================================

Run 051's scratch route, whose stages gave the figures above to the
detailed route's pass 13, was extracted (flow/extract.tcl) and timed as the ECO stage reads it first:
the three corners, the SPEF in each, and the constraints read again on the
extracted wires (scratch script, a session of its own).

===============================  ===========  ===========
clk, extracted route             Run 048      Run 051
===============================  ===========  ===========
Setup WNS at SS (ps)             -92.7        -81.3
Setup TNS at SS (ps)             -3,834.3     -5,160.6
Setup WNS at TT (ps)             --           +124.1
Hold WNS at FF (ps)              +0.3         -1.4
Hold WNS at TT / SS (ps)         --           +7.2 / +6.7
===============================  ===========  ===========

The worst setup endpoints are the window registers of the repair's second
candidate (``u_repair.g_candidate[1].u_candidate.window[*]``, -81.3 to
-40 ps) and the search's data gate enable (-71.3 ps). The worst hold
endpoint is ``u_search.g_engine[1].u_engine.u_predict.out_mode[2]``
(-1.4 ps at FF).

So the tap moves take the global route stage from -31.7 to -2.0 ps, but on
the extracted wires the route is only 11.4 ps better than run 048's, with
more endpoints failing.

3. Where the Estimate Misses
============================

Every ``clk`` endpoint (36,728) was timed at SS twice on run 051's trial:
on a fresh global route of its 5_1_grt.odb with the stage's estimate
(``estimate_parasitics -global_routing``), and on the extracted route. The
extracted figure less the estimated one, in ps:

=============  ======  =========  ======  ======  ======
Figure         Mean    Deviation  5%      Median  95%
=============  ======  =========  ======  ======  ======
Required time  -26.0   9.2        -37.7   -28.5   -11.1
Arrival time   -24.5   20.5       -50.7   -28.8   +17.4
Slack          -1.5    19.1       -40.7   +1.4    +22.3
=============  ======  =========  ======  ======  ======

The clocks arrive about 26 ps earlier on the extracted wires, at launch and
capture alike, and slack moves little on average. The failing endpoints
are a tail: on the worst 25, the extracted arrival is 20 to 150 ps later
than the estimate. On the worst path, the net of ``_126156_`` (an
``AND2x4`` driving 16 loads of the candidate's window logic) spans 82.3 um
but was routed in 171.8 um with 161 vias (M4 55.5 um, M5 83.8 um), and
carries 37.1 fF of wire; the next cell's delay is 229 ps. The fresh
global route's own estimate is not the stage's (-133.2 ps there, on a
search reference window), since the stage routes incrementally after its
repair.

The wire itself is estimated fairly. Over the 64,340 signal and clock
nets with at least 1 um of wire, a fit of each net's extracted capacitance
and summed resistance on its routed length per layer and its vias per cut
layer gives the kit's estimate (read by ``set_parasitics`` in
flow/common.tcl) 11% low on capacitance (M3 to M7 8% to 28% low, M2 4%
high) and 8% high on resistance, so per um the delay is within a few
percent. What the
estimate leaves out is the route's own detours and vias on nets such as
the one above, which the repair on the extracted wires (the ECO stage) is
for.

4. Not Done
===========

* This run's own route was not extracted, and the ECO stage has not run on
  it; both are next.
* No setting of the estimate was changed.
