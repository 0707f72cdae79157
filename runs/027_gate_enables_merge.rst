.. ============================================================================
.. 027_gate_enables_merge.rst   Clock gate enables merged onto the frozen RTL
.. ============================================================================

==============================
Run 027: Gate Enables Merged
==============================

1. Result
=========

Branch ``gate-enables-2`` carries the clock gate enables of run 021
(commits ae454fb to 6aa42f0) on top of main at 9ad42a1. The merge is commit
62d7de2. The RTL merged without conflicts, because main had changed only
the decision port since df144da, and specification 8 takes the wording of
the branch. Commit 8e6f1b6 makes every gather group gate open on each edge
on which it opened before the enables came from flops.

The function figures of commit 8e6f1b6 are given below. The sign-off bench
passes with the figures of main, and the mutants still miss the control bar.
After the clock tree the setup WNS at SS is -39.8 ps, against -158.5 ps in
run 026, and no clock gate fails its enable check (section 5).

=====================================  ==================
Figure                                 Commit 8e6f1b6
=====================================  ==================
``make rtl-lint``                      clean
``make unit``                          passes
Sign-off bench                         16 of 16
``ctu_cycles`` (workload)              3,708
``ctu_max_cycles`` (workload)          3,710
``repair_cycles``, every run           17
Mutants over all modules               28 of 30 (93.3%)
Mutants in control logic               13 of 20 (65%)
=====================================  ==================

2. Gather Groups
================

In run 021 a group gate opens in the cycle after the start and closes once
its group lands or is filled. A fresh record can still land on a group
after that. The last 32x32 block of a 64x64 unit (x8 = 4, y8 = 4) holds the
original edge records of the blocks in column 3 and row 3, and the
reconstruction of the unit comes back while the gather keeps that block.
The fresh records of those blocks then land on groups that are already
held. Before the change each landing opened the gate, while in run 021 the
gate stays closed and the group keeps the original record.

The merged RTL (commit 62d7de2) was simulated in the twelve runs of the
top-level bench with a copy of the gather that logs every landing on a
group whose gate is closed. Each one was a fresh record on a held group of
such a block, carrying other samples than the group held (``same=0``), for
example in ``edges_wide``::

    PROBE lost t=7603000 slot=0 held=1 line=0 fresh=1 store=0 whole=1 x8=4 y8=4 seq=1 fblock=26 fseq=1 same=0
    PROBE lost t=7642000 slot=8 held=1 line=0 fresh=1 store=0 whole=1 x8=4 y8=4 seq=1 fblock=37 fseq=1 same=0

The reconstructed-sample port now also gives the block that the beat it
takes in this cycle completes (``fresh_next_valid`` and
``fresh_next_block``). The gather decodes the group of that block a cycle
ahead, with the decode of the fresh record but without the CTU, and sets
its enable flop, so the gate opens on the landing edge. The port signal
ends at a flop, so no enable runs from the port in its own cycle.

On commit 8e6f1b6 the copy also evaluated the group and corner enables of
df144da beside the new ones, in every cycle outside reset. Its counts are
given below, summed over the twelve runs. An edge here is a cycle outside
reset in which the enable is high. The column of 62d7de2 follows from the
logged landings, because the fix changes no other enable. Neither copy is
in the repository.

===================================  ===========  ===========
Edges, twelve runs                   62d7de2      8e6f1b6
===================================  ===========  ===========
Group edges of the df144da enable    49,881       49,881
Group edges                          3,279,609    3,280,585
Of these missing                     976          0
Added by the decode a cycle ahead    --           976
Corner edges of the df144da enable   3,616        3,616
Corner edges                         841,196      841,196
===================================  ===========  ===========

The missing edges came from ``edges_wide`` (952), ``flat_detailed`` (16)
and ``corner`` (8). The decode added no edge beyond them, and no decision
changed before or after the fix. The repair unit bench has no such landing
in any of its cases. Inside a reset the group gates open from its second
cycle, as specification 8 states for every gate, and the copy did not count
reset cycles.

3. Function
===========

``make rtl-lint`` is clean and ``make unit`` passes, including every
broken build. The reconstructed-port unit bench now checks
``fresh_next_valid`` and ``fresh_next_block`` against each beat it offers,
and ``make unit-ips_recon_in-broken`` shows it failing on a port that
flags a next record for every beat. The repair unit bench drives the two
signals from its own beats.

The sign-off bench ran with ``signoff run signoff/ingot_ips_base.toml
--only lock,design,bench --out build/signoff/en2_bench``, which passed 16 of
16 items in 37 s::

    PASS  bench        16 of 16 items passed, 37 s
    figures: bench_repair_cycles=17 bench_ctu_cycles=3708 bench_ctu_max_cycles=3710

4. Mutants
==========

The mutants ran once, with ``signoff run signoff/ingot_ips_base.toml --only
lock,design,bench,mutants -j 4 --out build/signoff/en2_mutants``. It left
the nine survivors of run 021, and the check fails on the control figure::

    FAIL  mutants      1 of 2 items passed, 676 s
            fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

Every survivor is listed below. Each was read in its RTL, and the control
survivors were also tried as copies of their module in the unit benches.
None changes an output of the top level under any input that the
specification allows, so no top-level case can catch it.

=====  =======  ==========================================  ==================================================
No.    Draw     Change                                      Status
=====  =======  ==========================================  ==================================================
26     all      Line store macro 3 enable, ``repair_hit``   Adds reads whose data nothing uses
                stuck at 1
29     all      CTU control ``drain_count[2]`` inverted     Shortens the drain guard by up to 4 cycles. The
                                                            compare still waits for the engines' busy flags,
                                                            and the bench checks no internal cycle count
90     control  Walk ``take || start``, ``start`` stuck     Block 0 of a CTU always lies inside the picture,
                at 0                                        and ``found`` is already 0 at every start
94     control  16x16 engine ``first_open`` stuck at 1      The register is read in the item after its load,
                                                            and the CTU control sends the items of a tile
                                                            back to back
101    control  ``unit_first`` loaded in every cycle        No unit is pushed between a CTU start and its
                                                            first take
104    control  16x16 engine ``planar_open`` stuck at 1     The planar registers are read only in the cycle
                                                            after a planar item
106    control  CTU control tile read in every item         Extra reads of the search's own buffer. The
                                                            engines take the tile data at a tile's first item
109    control  32x32 engine ``candidate_open`` without     One extra edge after the last replay. The cost
                ``pass_mode != 6``                          word is written before it, and the next CTU's
                                                            first unit refills the whole ring
110    control  Reconstructed-port reset copy stuck at 0    The gated flops of the port have no reset term,
                                                            and every one is read under a valid flag
=====  =======  ==========================================  ==================================================

Two unit benches see a control survivor. The depth engine bench, which
leaves random gaps between items, fails with 94, and the CTU control bench,
which checks the tile data of every item, fails with 106. The repair bench
passes with 90 and 101, the depth engine bench with 104 and 109, and the
reconstructed-port bench with 110. The module copies of these trials are
not in the repository.

Four control survivors (94, 104, 109 and 110) lie in the enable logic of
run 021, and 90, 101 and 106 were survivors before that change. Because all
seven are equivalent at the top-level ports, no case of the bench can raise
the control figure above 13 of 20 on this draw. The check stays failed, so
``make bench-ci``, which runs the same check and was not run here, fails on
this branch.

5. Clock Tree
=============

Commit 8e6f1b6 went through ``make place THREADS=4`` and ``make cts
THREADS=4`` with the flow of main (run 026, state B). Synthesis took 3
minutes, floorplan and placement 17 and the tree stage 24. The figures of
both runs are given below, with placement parasitics, setup at SS and hold
at FF. Run 026 started from the placement of run 025, whose figures fill
the first two rows.

=================================  ==============  ==============
Figure                             Run 026         Run 027
=================================  ==============  ==============
Setup WNS at placement             -2.6 ps         -4.5 ps
Setup TNS at placement             -35 ps          -70 ps
Setup WNS, tree before repair      -332.8 ps       -205.4 ps
Setup TNS, tree before repair      -141,210 ps     -171,905 ps
Hold WNS at FF, tree               -111.4 ps       -136.5 ps
Setup WNS after repair             -158.5 ps       -39.8 ps
Setup TNS after repair             -28,920 ps      -251 ps
Hold WNS at FF after repair        -90.9 ps        -105.1 ps
SRAM-input hold WNS at FF          +9.1 ps         +1.4 ps
Hold buffers (before SRAM inputs)  15,859 (389)    16,196 (761)
Cells after repair                 120,271         120,777
Utilization after repair           59.51%          59.82%
Insertion of ``clk`` at SS         488.4 ps        518.6 ps
Spread of ``clk`` at SS            249.9 ps        235.8 ps
Port flops from the mean at SS     -30.5 to +48.7  -51.7 to +159.8
=================================  ==============  ==============

The failing endpoints after repair are given below by unit
(cts.units.rpt). No enable path is left among them. The worst is the walk's
``found`` into the copy index of the reconstructed port, which was -82.7 ps
in run 026::

    u_recon_in               4      -118.6     -39.8  u_repair.u_walk.found$_SDFF_PN0_/QN -> u_recon_in.copy_index[1]$_SDFFE_PP0P_/D
    u_repair                56      -101.6     -17.9  u_repair.satd_held$_DFF_P_/QN -> u_repair.g_candidate[1].u_candidate.u_satd.row_pair[2][38]$_DFF_P_/D
    u_search                 8       -25.6      -9.4  u_search.entry_valid$_SDFF_PN0_/QN -> u_search.g_engine[2].u_engine.u_reference.address_store_select[0]$_SDFF_PP0_/D
    u_compare                1        -4.9      -4.9  scan_in[4] -> u_compare.g_map[1].mode8[156]$_DFF_P_/SI

The ENA slack of all 145 ``ICGx1`` was read on ``4_1_tree.odb`` and
``4_cts.odb`` by a query outside the flow, which is not committed. At the
tree, 4 gates fail by -363.5 ps together. The worst is again the placement
clone of the 32x32 engine gate (-205.4 ps), followed by the column and row
gates of the reconstructed port behind their reset copy (-72.6 and
-16.6 ps). After repair none fails, and the worst is that clone at
+26.4 ps. In run 026 the worst enables after repair were the 16x16 engine
gate (-158.5 ps, from the core reset synchronizer) and a repair candidate
gate (-154.7 ps, from the walk's ``found``). The gather group gates meet
their check at the tree by 351.2 ps or more. The path from ``rec_valid``
through the new decode to the gather's enable flops meets setup by
32.8 ps after repair.

The port flops reach +159.8 ps from the mean at SS
(``u_pixel_in.beat_data[96]``), against +48.7 ps in run 026. That was not
looked into.

6. Not Checked
==============

No routing and no sign-off check beyond lock, design, bench and mutants
was run. Gate simulation, coverage and formal equivalence were not run on
this netlist. The power of the added gate edges was not estimated. The tree
figures use placement parasitics with clock wires estimated on M5.
