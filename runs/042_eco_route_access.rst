.. ============================================================================
.. 042_eco_route_access.rst   The ECO router's DRT-1231 stops against a
..                            fresh pin access; the ECO route's whole mode
.. ============================================================================

=====================================================================
Run 042: Access Points of the ECO's Failing Pins; Whole ECO Route
=====================================================================

1. Question
===========

In run 041 the ECO's router stopped three times with DRT-1231 ("Pin ...
does not have access point") in its third pass, each time on a pin of a
flop that the ECO had not touched, each time about two hours into the
session (runs/041, section 4). One possible cause was that the ECO's
changes alter the access points that pin access picks for untouched
cells (it picks them per row group of abutting cells), so that the old
wires of a net would meet its pin where the router no longer looks.

2. What was run
===============

A scratch session read ``5_3_eco.odb`` of run 041 (the ECO's database,
with the wires of the five failing nets already taken out), stored the
preferred access point of every connected pin of every instance, ran
``pin_access`` at 11 threads (the ECO router's count), and compared the
two sets of access points.

=======================================  ================================
Figure                                   Value
=======================================  ================================
Pins compared                            every connected pin of 120,433
                                         instances
Pins whose access point changed          272
Unique instances (pin access)            623 analysed, 621 with access
                                         (the route of run 040: 619, 617)
Pins without access point                0 (``#stdCellPinNoAp``)
Pin access time                          11 min 35 s
=======================================  ================================

The three pins named in run 041's second and third sessions kept their
access points exactly:

.. code-block:: text

   ...u_reference.planar_column_step[35]$_DFF_P_/D   M2 (315, 153) before and after
   u_recon_in.g_queue[3].entry_record[9]$_DFF_P_/SI  M1 (513, 153) before and after
   u_search.resolve_original[16]$_DFF_P_/SE          M1 (225, 153) before and after

All three are SDFHx1_ASAP7_75t_L flops in orientation MX between x =
152 and 168 um. None of the design's flops has an unconnected signal pin.

3. Conclusion
=============

The stored access points of the failing pins equal those that pin access
finds again on the ECO's database, so the stops do not come from access
points moved by the ECO. No cause in the flow's data is known; the stops
come from inside the router's later passes, which rip up nets that keep
their old wires.

The closing notes of the sign-off command report that an ECO whose every
wire was taken out, with the guides kept, routed clean. The ECO stage
therefore gets a mode for that (flow/eco_route.tcl, ``ECO_ROUTE_MODE``):

- ``whole`` (now the default): every signal net loses its wires before
  the router starts, and the router lays the whole block from the guides,
  as the routing stage does. Run 040's routing stage did that on nearly
  the same netlist and ended clean in 5 h 08 min, which is longer than
  the rest of this session; it was started and stopped at once, so it has
  no result yet.
- ``touched``: the wires of untouched nets stay, with the DRT-1231
  restart of run 041.

The mode is in the ECO stage's stamp, so a change of it reruns the stage.

4. Open
=======

- The base revision's ECO route and its sign-off were not made in this
  session. The whole route needs about 5 hours (run 040) and must start
  at the beginning of a session.
- The cause of DRT-1231 inside the router is not known.
