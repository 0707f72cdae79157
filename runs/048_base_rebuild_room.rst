.. ============================================================================
.. 048_base_rebuild_room.rst   Base revision built again; held reroute with
..                             room for long nets, not finished
.. ============================================================================

=====================================================================
Run 048: Base Revision Rebuilt, Held Reroute With Room (Not Finished)
=====================================================================

1. Result
=========

The build cache was empty, so the base revision was built again from the
committed files of ffbe362 (``make route REVISION=base THREADS=8``, the
route at its pinned 11 threads), on a machine about twice as fast as that
of run 043. Every stage reproduced run 040: the global route stage ended at
-31.7 ps setup (TNS -77.0 ps) and -2.9 ps hold, and the detailed route
ended with no violation, pass for pass at run 040's counts, in 2 h 35 min.

====  ===========  ===========
Pass  Violations   Time
====  ===========  ===========
0     38,383       25.2 min
1     6,312        37.5 min
2     5,309        27.3 min
3     276          18.5 min
4     39           8.1 min
5     14           7.8 min
6     11           5.8 min
7     11           5.3 min
8     0            19.8 min
====  ===========  ===========

The ECO stage then ran with the held reroute changed as runs/045 (section
6) proposed, on branch ``eco-room`` (1cc921b, with the check's two fixes
in badb86c). Its route ended clean by the router's count, but the router's
checker found about 3,300 violations toward held wires, so the stage was
not continued. No finishing stage or sign-off ran on it. ``ECO_ROUTE_MODE``
on main stays ``whole``, and the branch is not merged.

2. The Change
=============

Two steps were added to the held mode:

- Room: before the route, every signal net other than a clock net that has
  a wire segment inside a guide of the same layer of a touched net whose
  guides span 20 um or more (``ECO_ROOM_UM``) loses its wire and is laid
  again too, so that the router can move it for the long net.
- Check: after each clean routing session, a session of its own runs the
  router's checker (``drt::check_drc``) over the touched nets' area on the
  block with every net regular again, and each marker between a touched
  net and a held one sends both nets to another routing session.

3. What Ran
===========

The repair session gave run 044's figures again: +2.7 ps setup and +1.9 ps
hold in its own session, 117 new cells and 24 resized. The routing session
then read:

.. code-block:: text

   eco route: 635 nets over 141 changed cells laid again too
   eco route: 30005 nets beside 271 touched nets of 20 um or more laid again too
   wire hold: 86499 nets held as special wires, 1272214 shapes
   eco route: mode held, 30961 touched nets to lay

So 271 of the touched nets span 20 um or more, and their guides hold about
110 other nets each, a quarter of the block. The router's passes ran as
below, the first 5 min 10 s after pin access.

====  ===========  ===========
Pass  Violations   Time
====  ===========  ===========
0     27,828       11.5 min
1     7,692        13.3 min
2     7,481        8.8 min
3     483          5.0 min
4     50           1.0 min
5-7   17, 16, 16   under 0.5 min each
8     3            4.1 min
9-63  1 to 5       5 s to about 1 min each
====  ===========  ===========

From pass 8 on the router held at one to five violations, among them
shorts against held wires (on M2 and M4) and a spacing to VSS on M3, which
it cannot clear because it does not move held wires. Without a bound on
its passes it went on to its 64th (59 min in all, 1 violation left, a short
on M4 between ``net3722`` and ``net3713``). The wire checks passed: every
other wire stood as the route had left it, and 25,024 nets had new wires.
The stage's marker loop took the named net out, and a second session (19
min, pin access included) laid it among the held wires and again ended at
its 64th pass with the same short, so both nets went to a third session,
which ended clean after three passes.

The check session then stopped twice on faults of its own, fixed on the
branch (a wire's bounding box is not readable in Tcl, and a clock leaf net
that the port-flop moves left with one pin has no wire). Run by hand on the
third session's database over the whole die, it gave 4,900 markers, where
the clean route gives 1,609, and 4,858 nets named in markers between a
touched and a held net. So laying a quarter of the block among held wires
leaves about 3,300 violations toward them that the router does not see,
seven times run 045's 472. Those nets would go to another session; the
stage was not continued.

The checker was timed on this run's clean route: over the whole die, at 4
threads, it took 8 min 41 s and 39.5 GB, and gave 1,609 markers (1,035
end-of-line keep-out, 248 spacing, 166 corner spacing, 124 end-of-line
spacing, 36 width), 1,406 of them on one net alone. The router counted
none of them, and the sign-off's routing check passed run 037's bare
route and run 044's whole reroute, so the check session acts only on
markers between a touched and a held net.

4. Next
=======

- Room for a quarter of the block multiplies the violations toward held
  wires, so the held mode needs few laid nets: room only for the long nets
  that cost run 045 its timing, on their own layers.
- Bound the routing session's passes in the held mode, so that violations
  against held wires go to the marker loop after about 20 passes.
- 20 um gives room to a quarter of the block. The nets that cost run 045
  its timing were an 80 um repeater net and the port-flop feeds, so a
  larger span, or the long nets' own layers alone, would lay far fewer.
- Then finish the stage and sign the block off, and compare the port skew,
  setup and routing markers with runs 044 and 045.
