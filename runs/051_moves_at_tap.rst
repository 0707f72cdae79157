.. ============================================================================
.. 051_moves_at_tap.rst   Balance moves at the tap with a repeater, base
..                        revision to a clean route; final revision's tree
.. ============================================================================

==========================================================
Run 051: Balance Moves at the Tap With a Repeater
==========================================================

1. Result
=========

Following run 050, the balance's moves were made to leave the upper net
with a stub: a late unit's new buffer (``BUFx12``) stands beside the upper
net's pin nearest the unit, and a ``BUFx8`` repeater stands midway on a
wire over 50 um, which counts as one more tree stage when the move's level
is chosen. The code is in flow/clock_balance.tcl behind the setting
``clock_move_repeat_um`` (with ``clock_move_at_tap``); neither revision
sets it, so the committed flow builds as before. The trial set both in a
scratch copy of flow/cts.tcl, ahead of the balance::

    set ::clock_move_at_tap 1
    set ::clock_move_repeat_um 50

on run 048's placement (scratch branch of commit 4a6f26b). The base
revision's global route stage ended at -2.0 ps setup, against run 048's
-31.7 ps, and its detailed route ended clean. Its extracted timing was not
read: the route ended after the session's landing time, and no ECO or
sign-off was run on it.

2. Base Revision
================

==========================================  ===========  ===========
Base revision, clk at SS                    Run 048      This run
==========================================  ===========  ===========
Tree: units' means (ps)                     350.0-447.3  349.9-403.7
Tree: registers' mean / spread (ps)         382.9/144.1  373.2/123.7
Tree: moves up (with a repeater), delays    109, 552     35 (11), 804
Tree: hold buffers                          4,762        4,783
Tree: port flops from the mean (ps)         19.9         20.7
Global route: registers' mean / spread      417.5/168.8  404.0/196.6
Global route stage end: setup WNS / TNS     -31.7/-77.0  -2.0/-4.5
Global route stage end: hold at FF          -2.9         -36.7
Global route overflow                       0            0
Cells at global route                       115,520      115,608
Detailed route: violations after pass 0     38,383       37,937
Detailed route: passes to clean, time       9, 2 h 35    15, 3 h 28
==========================================  ===========  ===========

The hold misses at the global route's end are five inputs of one SRAM
(``u_line_store.u_ram_1``, -36.7 ps at FF), whose clock tap arrives late;
every register endpoint meets hold there. The router's passes:
37,937, 6,298, 5,210, 413, 145, 81, 78, 64, 21, 21, 7, 5, 5, then 1 and 0,
at 11 threads with a peak of 40.3 GB; 1,034,007 um of wire.

3. Final Revision
=================

The same settings in the final revision's tree stage (which already sets
``clock_move_at_tap`` and eight moves a net) gave, after the tree at SS, a
mean of 380.4 ps and a spread of 149.0 ps, 121 moves (53 with a repeater),
5,428 hold buffers and a port flop 40.9 ps from the mean, against 111.2 ps
and 5,032 hold buffers in run 040. Its global route was not run, since the
base's detailed route held 40 GB of the machine's 47.

4. Next
=======

Extract the clean route (5_route.odb of the scratch build, rebuilt from the
committed flow with the two settings above in flow/ingot_ips_base.tcl), read
its setup and hold at SS and FF against run 048's -92.7 ps, and run the ECO
on it if it is better.
