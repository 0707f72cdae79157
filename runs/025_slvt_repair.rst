.. ============================================================================
.. 025_slvt_repair.rst   SLVT for timing repair, repair after legalization
.. ============================================================================

==============================
Run 025: SLVT Repair
==============================

1. Result
=========

Run 025 placed the frozen RTL (commit 6916ef0) with the flow of commit
1760495 through ``make place THREADS=4``. Setup at SS after placement is
-2.6 ps with a TNS of -35.3 ps on 33 endpoints, against -134.8 ps and
-90,763 ps in runs 022 and 024. The synthesized netlist is the same file as
in run 024, so the change is in placement alone.

================================  ============  ============  ============
Figure                            Run 024       State A       State B
================================  ============  ============  ============
WNS at SS, placed                 -134.8 ps     -148.7 ps     -2.6 ps
TNS at SS, placed                 -90,763 ps    -17,531 ps    -35 ps
WNS at the end of repair          -72.6 ps      -48.2 ps      +0.1 ps
Cells                             101,756       101,691       101,710
Standard-cell area                14,958.7 um2  14,997.0 um2  15,002.3 um2
Utilization                       53.30%        53.43%        53.45%
SLVT share of cells               0%            --            4.11%
================================  ============  ============  ============

State A adds the SLVT views to placement, and state B is the committed
flow, which also repairs setup a second time after legalization. The SLVT
share was measured by ``scripts/slvt_share.py`` on the placed database of
state B.

2. Cause
========

The placement of runs 022 and 024 repaired timing with LVT and RVT cells
only, although the specification allows SLVT in the repair. Its repair
ended at -72.6 ps, and legalization then took the worst path to -134.8 ps.
That path runs from a depth engine's replay flag at x 336 um to the rate
select at x 67 um, next to the rate copies, and back to
``candidate_rate`` at x 332 um through ten repair buffers. The buffers had
been inserted over the SRAMs, and legalization moved them up to 80 um to
the nearest rows::

    u_search.g_engine[2].u_engine.u_cost.pass_active -> ... -> _151995_ (OAI22, x 66.6 um) -> wire2051 ... wire2047 -> candidate_rate[8]   -134.8

3. Fix
======

Every OpenROAD stage now reads the SLVT views beside LVT and RVT, and
synthesis keeps to LVT and RVT, so SLVT cells appear only where timing
repair swaps them in. Placement repairs setup once more after
legalization, on the legal positions, and legalizes again. The second
repair started from -148.7 ps on 848 endpoints and ended at +0.1 ps, and the
final legalization cost 2.7 ps.

A timing-driven global placement was tried first, to draw the rate copies
towards the engines. Its first timing-driven step buffers the whole netlist
at an overflow of 0.63, and had not finished that after 25 minutes at four
threads, so it was stopped and not kept.

4. Remaining Paths
==================

The failing endpoints by unit (place.units.rpt) are given below::

    u_repair      17   -13.2   -2.6  u_repair.g_candidate[1].u_candidate.weight[8] -> u_repair.g_candidate[1].u_candidate.prediction[31]
    u_search      12   -17.0   -2.5  u_search.g_engine[0].u_engine.u_predict.out_residual[45] -> ...u_satd.row_done[1][31]
    u_recon_in     2    -3.4   -2.4  u_recon_in.read_pointer[0] -> u_recon_in.queue_valid[4]
    u_compare      1    -1.4   -1.4  u_compare.g_fixed_rate.unit32_cost[1] -> u_compare.g_fixed_rate.split64
    u_cost8        1    -0.2   -0.2  u_ctu_control.bank_parity -> u_cost8.u_ram_0.address_q[4]

5. Not Checked
==============

Only setup at SS on placement parasitics was timed. The rate copies still
sit at the rate logic in the west, so the path of section 2 crosses the
strip twice and depends on repair buffers. The clock tree, routing and
sign-off of this placement are later runs.
