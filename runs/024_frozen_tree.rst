.. ============================================================================
.. 024_frozen_tree.rst   The frozen RTL from clock tree to GDS
.. ============================================================================

==========================
Run 024: Frozen RTL to GDS
==========================

1. Result
=========

Run 024 took the frozen RTL (commit 6916ef0, runs/023) and the flow of
commit 1d95153, with the outline fixed at 382.32 x 129.60 um, through
``make cts FLOW_BUILD=build/frozen THREADS=4``. Synthesis, floorplan and
placement took 16 minutes and the clock tree stage 14. Placement repeated
run 022 exactly (-134.8 ps, -90,763 ps), whose floorplan had followed the
same netlist to the same outline. The build then became
the main build of the base revision, and global and detailed routing were
started from it with ``make route ROUTE_ITERATIONS=0 THREADS=12``.

The figures against run 012, whose RTL (7dfa1c3) had nested clock gates
and none of the pipeline changes of runs 009 to 022, are given below. Setup
is at SS, hold at FF, both on placement parasitics.

=================================  ==============  ==============
Figure                             Run 012         Run 024
=================================  ==============  ==============
Setup WNS after placement          -361.4 ps       -134.8 ps
Setup WNS, tree before repair      -546.0 ps       -472.2 ps
Setup WNS after repair             -343.8 ps       -274.2 ps
Setup TNS after repair             -449,435 ps     -282,037 ps
Hold WNS at FF after repair        -122.9 ps       -93.7 ps
SRAM-input hold at FF              +6.1 ps         +8.4 ps
Hold buffers (before SRAM inputs)  17,795 (414)    16,614 (427)
Insertion at SS, mean              700.7 ps        532.7 ps
Register spread at SS              287.9 ps        243.1 ps
Port flops from the mean, SS       -22 to +44 ps   -38 to +26 ps
Cells                              120,425         121,047
Utilization                        59.80%          59.53%
=================================  ==============  ==============

2. Remaining Paths
==================

The failing endpoints by unit after repair are given below (cts.units.rpt).
The worst of them end on clock-gate enables, which the tree clocks early, as
runs/020 and 021 describe::

    u_repair      2362   -232472.7   -274.2  u_repair.u_walk.found -> u_repair.g_candidate[2].u_candidate.u_gate.u_cell/ENA
    u_search       603    -37539.0   -214.2  u_core_reset.u_sync.stage_second -> u_search.g_engine[1].u_engine.u_clock_gate.u_cell/ENA
    u_recon_in      44     -4544.7   -187.6  u_repair.u_walk.found -> u_recon_in.copy_index[1]
    u_ctu_control    1      -140.5   -140.5  u_core_reset.u_sync.stage_second -> u_ctu_control.u_tile_gate.u_cell/ENA
    u_compare       36     -3064.8   -136.8  u_cost32.read_bank_delay[1] -> u_compare.g_fixed_rate.unit8_mode[1]
    u_decision_out  18      -424.0   -134.4  dec_ready -> u_decision_out.offer

The gate enables from the core reset synchronizer and from the repair walk
are what the change of runs/021 removes. ``dec_ready`` into ``offer`` is the
path that runs/022 left open.

3. Global Route
===============

Global routing of the same build ended at 13:42 after 25 minutes, with no
overflow on any layer (M2 51.0%, M3 39.7%, M4 44.9% used). Setup at
SS on routing parasitics after repair was -277.6 ps (TNS -340,049 ps) and
hold at FF -17.5 ps, with 125,274 cells at 60.76% utilization. The worst
path is the repair walk into a candidate gate's enable, as after the tree::

    u_repair  2761  -278871.3  -277.6  u_repair.u_walk.found -> u_repair.g_candidate[2].u_candidate.u_gate.u_cell/ENA

Port flops at SS lay from -36.0 ps (``pix_ready``) to +21.5 ps from the mean,
and 6 SRAM inputs missed hold at FF by up to 9.2 ps. Detailed routing, one
pass at 12 threads, started then.

4. Detailed Route and GDS
=========================

Detailed routing at 12 threads with ``ROUTE_ITERATIONS=0``, one pass of the
router, took 34 minutes and 39 GB, and left violations open::

    [INFO DRT-0199]   Number of violations = 56592.
    detail route: 43640 violations

The second figure counts the markers of the router's report. ``make final``
then wrote 6_final.odb, its DEF, netlist and SPEF, and streamed a GDS of
1.70 million instances in which every via of the DEF was found. Timing of the
final stage on the extracted parasitics was -279.5 ps (TNS -342,454 ps) at SS
and -22.1 ps of hold at FF, with port flops up to 43.5 ps from the mean and
one SRAM input 4.3 ps short of hold at FF. The layout picture is
runs/route_base.png.

``make signoff ROUTE_ITERATIONS=0 THREADS=14`` was started on this build at
14:25. Make found every stage current and went straight to the sign-off
command.

5. Not Checked
==============

The tree figures use placement parasitics. The port flops at the tree are
within 30 ps at FF but reach -38.3 ps at SS (``pix_ready``). The whole
sign-off run had not ended when this record was written. The router was not
given further passes, so whether it converges at this density is not known.
