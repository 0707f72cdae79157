.. ============================================================================
.. 021_gate_enables.rst   Clock gate enables from flops
.. ============================================================================

==============================
Run 021: Clock Gate Enables
==============================

1. Result
=========

Run 021 took the RTL of commit ae454fb through synthesis, placement and the
clock tree stage with ``make place THREADS=4`` and ``make cts THREADS=4``,
with the stage scripts of that commit. In its netlist the enable of 128 of
the 145 clock gates comes straight from a flop that is loaded a cycle ahead,
and the reset no longer runs through its fan-out tree into any enable.
Synthesis took 4 minutes, floorplan and placement 16 and the clock tree
stage 21.

Run 020 was built from the RTL of commit 1a6f04c with the gate change of
that run, before the pipeline changes of the search engines, repair and
decision port. The design figures below therefore hold those changes as
well, and run 010 shows a spread of more than 100 ps between placements of
nearly the same RTL. The floorplan follows the synthesized cell area, so the
core is 1.7% larger than in run 020. The enable checks of section 4 are the
figures that this change alone decides.

The figures of both runs are given below, at the slow corner for setup and
the fast corner for hold. Insertion is the mean arrival at the register
clock pins after repair, spread is the latest less the earliest register.

=================================  ==============  ==============
Figure                             Run 020         Run 021
=================================  ==============  ==============
Clock gates in the netlist         144             145
Gate enables straight from a flop  0               128
Gates failing the enable check     56              2
Worst enable slack, tree           -548.2 ps       -162.1 ps
Setup WNS at placement             -342.4 ps       -202.3 ps
Setup WNS, tree before repair      -548.2 ps       -286.2 ps
Setup TNS, tree before repair      -630,052 ps     -385,029 ps
Hold WNS at FF, before repair      -107.2 ps       -124.9 ps
Setup WNS after repair             -366.6 ps       -215.9 ps
Setup TNS after repair             -379,723 ps     -261,107 ps
Hold WNS at FF after repair        -67.9 ps        -60.5 ps
SRAM-input hold WNS at FF          +5.6 ps         -28.3 ps
Hold endpoints found               7,077           7,278
Hold buffers                       15,773          16,108
Hold buffers before SRAM inputs    683             434
Delay buffers from balancing       91              88
Register clock sinks               16,411          16,984
Insertion of ``clk`` at SS         515.0 ps        516.5 ps
Spread of ``clk`` at SS            202.6 ps        180.2 ps
Port flops from the mean at SS     -42.2 to +45.4  -50.2 to +30.7
Cells after repair                 118,748         120,077
Standard-cell area after repair    16,331 um2      16,654 um2
Utilization after repair           59.37%          58.75%
=================================  ==============  ==============

The enable checks no longer set the worst path of the tree. Before repair
the worst setup path is now the gather's lane into its reference groups
(-286.2 ps), and after repair the worst units are the repair and the
reconstructed-sample port, both from the walk position::

    final |     130 |    1238 |      397 |     23 |    95 |    +0.1% | -215.412 |  -107865.8 |  -261072.0 |   2995 | u_repair.u_gather.g_group\[0\].top_group\[46\]$_DFF_P_/D

    u_repair              2125   -206231.4    -215.9  u_repair.u_walk.position[6]$_SDFFE_PN1P_/QN -> u_repair.u_gather.g_group[0].top_group[46]$_DFF_P_/D
    u_recon_in              33     -2752.0    -214.4  u_repair.u_walk.position[6]$_SDFFE_PN1P_/QN -> u_recon_in.copy_index[0]$_SDFFE_PP0P_/D
    u_search               704    -49040.0    -164.5  u_search.g_engine[2].u_engine.u_cost.pass_active$_SDFF_PN0_/QN -> u_search.g_engine[2].u_engine.u_cost.candidate_rate[8]$_DFF_P_/D

2. Cause
========

After the clock tree every gate sits early in its branch. Its clock pin sees
the clock at 250 to 530 ps, while the flops that launch its enable see it at
580 to 610 ps. Each enable was decoded from those flops in the same cycle, so
its check had up to 350 ps less than a flop-to-flop path. In run 020 the
repair candidates' enable (``unit_started || ready``) ran through about 230
cells from the gather's line stage, and the gather groups decoded a landing
record from the reconstructed-sample port. An enable that held ``!rst_n``
could start at the core reset synchronizer and run through the reset fan-out
buffers, as did all three depth engine gates and the worst inner gates
through the engine enable::

    -548.2  u_repair.g_candidate[1].u_candidate.u_gate       from u_repair.u_gather.line_stage[10]
    -514.3  u_search.g_engine[1].u_engine.u_clock_gate       from u_core_reset.u_sync.stage_second
    -379.1  u_repair.u_gather.g_group[5].u_left_gate         from u_recon_in.beat_tile[0]

3. Change
=========

Each enable is now the output of a flop whose next value is the enable of
the following cycle, and the reset enters that flop with the next value.
The gates are forced open from the second cycle of a reset and stay open in
the first cycle after it, as section 8 of the specification now states. The
synchronized reset lasts at least two cycles, so every gated flop still sees
one reset edge. The forms used are listed in the table below, counted in
the netlist of this run.

==================================  ======  ==============================================================
Gates                               Count   Enable
==================================  ======  ==============================================================
Inner gates of the depth engines    58      Decoded a cycle ahead, from the item that enters the entry
                                            register or from the stage before, so the gate opens on
                                            exactly the same edges
Search store, front totals          35      The same, from the next item or the next 32x32 commit
Compare maps                        8       The strobe of the next cycle and the CTU parity
CTU tile, copy and held gates       3       The stage before in their own pipelines
Depth engine gates                  4       Held open for one idle cycle after the engine empties, and
                                            opened by the item that enters the entry register
Repair candidates                   3       Open from the block setup through the unit's compare,
                                            including the wait for the references
Gather groups                       16      Open from the cycle after the start until the group lands or
                                            is filled
Gather corner                       1       Open while the gather runs. The corner holds its value by
                                            itself, because a record can land on it after it is held.
Port, other unit or synchronizer    17      Decoded in their own cycle as before. Their reset term comes
                                            from a flop copy of the reset.
==================================  ======  ==============================================================

The engine count includes the clone of the 32x32 engine gate that placement
repair made. The item broadcast now feeds a few enable flops in the engines
and the store before its entry register.

4. Enable Checks
================

The enable check of every ``ICGx1`` was read on both tree databases
(``4_1_tree.odb``, placement parasitics, SS) and on both databases after
repair, by a query of the ENA slack, the CLK arrival, the start of the worst
path and the cells between the start and the pin. The query ran outside the
flow and is not committed. Its results are given below.

===============================  =================  =================
Figure                           Run 020            Run 021
===============================  =================  =================
Gates with negative slack        56 of 144          2 of 145
Sum of their negative slack      -12,471 ps         -226 ps
Repair candidates, worst         -548.2 ps          +250.0 ps
Engine gate, 8x8                 -273.0 ps          +122.2 ps
Engine gate, 16x16               -514.3 ps          +207.2 ps
Engine gate, 32x32               -262.3 ps          -64.3 ps
Clone of the 32x32 engine gate   --                 -162.1 ps
Inner engine gates failing       19 of 58           0 of 58
Worst inner engine gate          -333.2 ps          +300.7 ps
Gather groups and corner         -379.1 ps          +257.5 ps
Compare maps                     -183.4 ps          +430.2 ps
Search front and store           -52.6 ps           +35.7 ps
Gates failing after repair       43                 2
===============================  =================  =================

The two failures are the 32x32 engine gate and its clone, which share one
inverter behind the enable flop. The clone stands far from the original, and
the inverter drives both over one wire (56 fF, 891 ps slew). Repair after the
tree left it, and the clone ends at -158.4 ps::

    0.6  572.1 ^ u_search.g_engine[2].u_engine.engine_open$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  100.7  672.7 v u_search.g_engine[2].u_engine.engine_open$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  314.4  987.1 ^ _091535_/Y (INVx1_ASAP7_75t_R)
  270.7 1257.8 ^ clone_1_u_search.g_engine[2].u_engine.u_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
 -179.2 1095.7   library setup time
                -162.1   slack (VIOLATED)

Identical enable flops are merged by synthesis. The resolve and first-group
gates of the three engines share one flop each, and the flop copies of the
reset in the pixel port, the reconstructed-sample port, the configuration
and the search front are one flop. All of these checks pass.

5. Function
===========

``make rtl-lint`` is clean and ``make unit`` passes with its broken builds.
No unit bench changed, because no latency changed. The sign-off bench passes
(16 of 16, CTU interval 3,708 cycles, longest 3,710, repair latency 17
cycles).

The rising edges of every gated clock were written to files by a logging
model of ``ICGx1`` in the depth engine unit bench (both lane counts) and in
the top-level bench (cases ``workload``, ``core_reset``, ``edges_wide``,
``stalls``, ``corner`` and ``mixed``), on the RTL before and after the
change. The comparison is not in the repository. Its results are given
below.

* The 122 gates other than the engine, candidate and gather gates gave
  identical edges, except that each lost the edge of the first reset cycle
  and, after a reset inside a case, gained the edge of the first cycle after
  the release. The depth engine unit bench showed the same for every gate
  inside the engines and the store.
* The depth engine gates gained 448 edges over the six cases (0.03%), from
  the idle cycle that each gate now stays open after its engine empties.
* The repair candidate gates rose from 174,963 to 362,547 edges and the
  gather groups from 32,597 to 1,723,590, because they now stay open while a
  block waits for its neighbours. The gather corner rose from 2,373 to
  556,545.
* The gather groups lost 480 edges, each a fresh record that landed on a
  group which already held its block's record. The closed gate keeps the
  earlier record. No decision changed in the six cases or in the repair
  unit bench, which showed no such edge.

6. Mutants
==========

The mutants were run once, with ``signoff run signoff/ingot_ips_base.toml
--only lock,design,bench,mutants -j 4``. They caught 28 of 30 mutants over
all modules (93.3%, at least 26 required) and 13 of 20 in control logic
(65%, at least 14 required), so the control figure fails. The survivors are
listed below.

=====  ===========  ============================================================================
No.    Draw         Change
=====  ===========  ============================================================================
26     all          ``repair_hit[3]`` stuck at 1 in the line store's macro 3 enable
29     all          ``drain_count[2]`` of the CTU control inverted
90     control      ``start`` stuck at 0 in the walk's ``take || start``
94     control      ``first_open`` of the 16x16 engine stuck at 1
101    control      ``take`` stuck at 1 as the load condition of ``unit_first``
104    control      ``planar_open`` of the 16x16 engine stuck at 1
106    control      ``tile_index == PREFETCH_INDEX`` stuck at 1 in the CTU control's tile read
109    control      ``pass_mode != 3'd6`` stuck at 1 in the 32x32 engine's candidate gate enable
110    control      The reconstructed-sample port's reset copy stuck at 0
=====  ===========  ============================================================================

Four control survivors (94, 104, 109 and 110) lie in the new enable logic.
Each opens a gate in more cycles or drops the forced reset of gates whose
flops have no reset, and the bench saw no difference at its ports. The other
survivors lie in logic that this change does not touch.

The same command on the RTL before this change (commit 6329612) caught 28
of 30 and 15 of 20, and passed. Its control survivors were 90, 101 and the
tile read as above, the forced reset of an engine latch gate, and the 8-lane
next-tile decode of an engine. The draw follows the netlist, so the two sets
are not the same mutants, but the new enable logic takes a larger share of
the control draw, and its mutants are not seen at the ports.

7. Not Checked
==============

The figures use placement parasitics with clock wires estimated on M5. No
routing or sign-off timing was run. The netlist was not checked by the
formal equivalence, scan shift or four-state reset simulation of the
sign-off. The extra clock edges of the candidate, gather and engine gates
were counted but their power was not estimated. The cause of the SRAM-input
hold at FF (-28.3 ps on 163 pins, against +5.6 ps in run 020) was not
looked into. The 32x32 engine gate and its clone still fail their enable
check.
