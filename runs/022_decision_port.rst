.. ============================================================================
.. 022_decision_port.rst   Decision port outputs from flops again
.. ============================================================================

==============================
Run 022: Decision Port
==============================

1. Result
=========

Run 022 took the RTL of commit c05bc7f with a new decision port
(rtl/ips_decision_out.sv) and new south pin regions (flow/floorplan.tcl)
through ``make place THREADS=4``, in a build folder of its own. The port
paths were timed on the placed database in an OpenROAD session with the
flow's ``load_stage`` and placement parasitics, by ``find_timing_paths``
from ``dec_ready``, to ``dec_valid`` and ``dec_data``, and from ``u_repair``
into ``u_decision_out``. The checks below were run on the same RTL::

    make rtl-lint
    make unit
    signoff run signoff/ingot_ips_base.toml --only lock,design,bench --out <own folder>
    make check-floorplan

Every ``dec_data`` bit now comes from a flop. Every path from ``dec_ready``,
to the decision outputs and from the repair into the port meets at
placement but one, ``dec_ready`` into the ``offer`` flop, which misses by
41.8 ps::

    u_decision_out           1       -41.8     -41.8  dec_ready -> u_decision_out.offer$_SDFF_PN0_/D

The design as a whole came out at -134.8 ps and -90,763 ps on 101,756
cells (run 010: -214.8 ps, -294,423 ps, 101,085 cells).

2. Cause
========

Section 1 of the Ingot-IPS Interface requires every output to be
driven by a flop. Commits ae6caaf and 599566e made the two decision entries
a ring read at a pointer, so ``dec_data`` came from the read select and the
output path missed: ``read_pointer`` to ``dec_data`` by 15.2 ps in run 009,
76.7 ps in run 010 and 152.7 ps on 52 endpoints in a later placement of the
same RTL. The ring had replaced a head and skid pair whose 85 head flops were
loaded under ``dec_ready``, which missed by 92.9 ps on 64 endpoints because
the decision and reconstructed pins shared one region over the whole
103.8 um span of the reconstructed pair, and the head flops spread with
their pins.

3. Fix
======

The port flops are again a head and a skid, with ``dec_valid`` and every
``dec_data`` bit straight from a flop. The skid takes the repair's word in
every cycle with space and the free head takes it as well, so ``push``
stays out of both loads as in commit 599566e. The records for the
reconstructed port's pending queue sit in a two-entry ring beside the
words, which keeps 21 flops off ``dec_ready``.

The next head word is formed from flops for each value of ``dec_ready``,
and ``dec_ready`` only selects between the two in the last mux before each
data flop. The two candidates are kept nets in AND-OR form. Written as a
hold on the head, synthesis turned the hold into a load enable and decoded
``dec_ready`` with ``head_valid`` and ``offer`` through three gates before
the buffer tree (state A in section 4). The control flops (``offer``,
``head_valid``, ``skid_valid``, ``read_pointer``, ``record_push``) keep their
plain next-state logic.

The decision pins have a region of their own, the 10 um at the east side of
the reconstructed pair's channel, with ``rec_*`` on the rest of the pair's
span west of it. Every pin stays on the south edge and within the pair.

4. Figures
==========

Three states were placed in this run, all with the new pin regions. State A
has the head on a load enable, state B is the committed RTL, and state C
adds the same ``dec_ready`` select to the next state of ``head_valid``,
``skid_valid`` and ``offer``. The port groups (worst slack in ps, failing
endpoints) and the whole design are given below beside runs 009 and 010,
timed in the same way.

================================  ============  ============  ============  ============  ============
Figure                            Run 009       Run 010       State A       State B       State C
================================  ============  ============  ============  ============  ============
``dec_ready`` to port flops       +15.8, 0      +94.7, 0      -5.2, 17      -41.8, 1      -140.6, 2
Port flops to ``dec_*``           -15.2, 5      -76.7, 1      +206.0, 0     +42.9, 0      -3.9, 1
Repair to port flops              -52.9, 1      +123.9, 0     +196.3, 0     +206.7, 0     +178.5, 0
WNS at SS                         -109.8 ps     -214.8 ps     -149.0 ps     -134.8 ps     -173.7 ps
TNS at SS                         -120,960 ps   -294,423 ps   -18,122 ps    -90,763 ps    -228,635 ps
Cells after repair                101,311       101,085       101,135       101,756       101,363
================================  ============  ============  ============  ============  ============

Runs 009 and 010 had the ring, where ``dec_ready`` reached five flops and
the data came through the read select. A further placement of the ring RTL
after run 010 missed ``read_pointer`` to ``dec_data`` by 152.7 ps on 52
endpoints and ``dec_ready`` to ``offer`` by 34.6 ps. In states A and B the
data and skid flops sit at the die bottom (y 2 to 10 um), most of them in the
channel at the decision pins (state B: median x 172.5 um, pins from 166.5 to
176.4 um), a few spread east up to x 248 um.

In state A the worst path ran from the pin through the shared hold decode::

    dec_ready (in) -> BUFx2 -> NAND2 -> BUFx3 -> AND2 -> INV (20 loads) -> BUFx16f -> BUFx6f -> AO21 -> dec_data[26]   -5.2

State B takes the decode off the data path, and the miss moves to the
``offer`` flop, whose next state passes six gates after the buffer tree of
``dec_ready``, the first an inverter with 14 loads and a 181.9 ps slew.
State C's netlist gave ``offer`` two gates after the tree, but in its placement the control flops
spread up to 64 um east of the pins, and ``dec_ready`` to ``head_valid``
missed by 140.6 ps through an AO21 driving 15.7 fF with a 247 ps slew. It was
not kept, since one placement does not separate the RTL from the spread of
run 010.

The group from the port's ``skid_valid`` (``space``) into the repair's
gather and ``u_recon_in.line_done_tag`` is the walk-to-gather group of run
010 (-66.0 ps in state B) and was not changed here.

5. Function
===========

The sign-off bench passes 16 of 16 with ``repair_cycles`` 17, ``ctu_cycles``
3,708 and the longest CTU 3,710 cycles, as in run 010. ``make unit`` passes,
including the reconstructed port bench (8 seeds, random ``dec_ready``) and
every broken build. ``make rtl-lint`` passes.

6. Not Checked
==============

Only setup at the slow corner was timed, before the clock tree, and on one
placement of each state, so each figure is one draw of the spread measured
in run 010. Hold at the ports, routing and the final revision were not run
with this RTL, no gate-level simulation or equivalence check was run on the
new port, and the sign-off mutant check was not repeated.
