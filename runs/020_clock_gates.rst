.. ============================================================================
.. 020_clock_gates.rst   One level of clock gating in the depth engines
.. ============================================================================

==============================
Run 020: Clock Gates
==============================

1. Result
=========

Run 020 took the RTL of commit 1a6f04c with the clock gates of the three
depth engines moved to one level, and built it through synthesis, placement
and the clock tree stage with ``make place THREADS=4`` and ``make cts
THREADS=4``. The flow is that of run 012 (flow/cts.tcl of commit fc7bfc1),
and the RTL differs from run 012's only in the four engine files. Run 012
ran at 8 threads, so the two placements are not the same. Synthesis took 2
minutes, floorplan and placement 28 and the clock tree stage 18.

The figures of both runs are given below, at the slow corner for setup and
the fast corner for hold. Insertion is the mean arrival at the register
clock pins after repair, spread is the latest less the earliest register.

=================================  ==============  ==============
Figure                             Run 012         Run 020
=================================  ==============  ==============
Gates fed from ``clk``             86              144
Gates behind another gate          58              0
Delay buffers from balancing       156             91
Insertion of ``clk`` at SS         700.7 ps        515.0 ps
Spread of ``clk`` at SS            287.9 ps        202.6 ps
Insertion of ``clk`` at FF         416.4 ps        305.8 ps
Spread of ``clk`` at FF            198.2 ps        125.5 ps
Port flops from the mean at SS     -21.6 to +43.5  -42.2 to +45.4
Setup WNS at placement             -361.4 ps       -342.4 ps
Setup WNS, tree before repair      -546.0 ps       -548.2 ps
Setup TNS, tree before repair      -730,527 ps     -630,052 ps
Hold WNS at FF, before repair      -156.5 ps       -107.2 ps
Setup WNS after repair             -343.8 ps       -366.6 ps
Setup TNS after repair             -449,435 ps     -379,723 ps
Hold WNS at FF after repair        -122.9 ps       -67.9 ps
SRAM-input hold WNS at FF          +6.1 ps         +5.6 ps
Hold endpoints found               6,977           7,077
Hold buffers                       17,795          15,773
Hold buffers before SRAM inputs    414             683
Cells after repair                 120,425         118,748
Standard-cell area after repair    16,450 um2      16,331 um2
Utilization after repair           59.80%          59.37%
=================================  ==============  ==============

The insertion fell by 186 ps and the spread by 85 ps at SS. Hold repair
placed 2,022 fewer buffers and left 55 ps less on the worst scan input.
Setup after repair is 23 ps worse, in the repair unit, which this change
does not touch. The search engines improved from -337.1 ps to -237.1 ps
(-101.9 ns on 1,105 endpoints to -59.6 ns on 872).
The port flops moved in the tree stage (300 in 73 groups, against 215 in
59) still end up to 45.4 ps from the mean, over the 30 ps limit.

2. Cause
========

Each depth engine gated its whole clock with ``u_clock_gate``, and 11 to 28
further gates of the engine (in ``u_reference``, ``u_cost`` and
``g_half_satd.u_satd``) took that gated clock as their input. The tree
builder then balanced two-level branches against the ungated registers with
a delay chain at the root of ``clk_regs``. In run 012 the ungated reset
synchronizer saw 18 delay buffers before the register tree::

    21.56  441.99 ^ delaybuf_155_clk/Y (BUFx12_ASAP7_75t_L)
    21.28  463.27 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)

3. Change
=========

Every gate inside a depth engine now takes ``clk`` itself as its clock and
the AND of the engine's enable and its own enable. The engine passes both to
``ips_engine_reference``, ``ips_engine_cost`` and ``ips_engine_satd_half``
as ``core_clk`` and ``engine_enable``. The engine's ungated flops stay on the
engine's gated clock. The latch of an ICG is transparent while its clock is
low, so a gate behind the engine gate samples both enables at the same
rising edge as one gate fed with their AND, and test mode forces both open.
The engine's enable includes reset, and so does every gate's own enable, so
all gates remain open during reset.

The tree builder now finds every gate on ``clk``::

    [INFO CTS-0011]  Clock net "clk" for macros has 144 sinks.
    [INFO CTS-0036]  inserted 91 delay buffers

The chain at the root of the ungated registers is 9 buffers long (about 220
ps), and it still balances gated branches of several hundred registers. The
largest of these hang under the repair candidate gates (751 to 998 sinks).

4. Enable Checks
================

The gate enable checks were read on both tree databases before repair
(``4_1_tree.odb``, placement parasitics, SS) by a query of the ENA slack and
CLK arrival of every ``ICGx1``. The query ran outside the flow and is not
committed. Its results are given below.

===============================  =================  =================
Figure                           Run 012            Run 020
===============================  =================  =================
Gates with negative slack        93 of 144          56 of 144
Engine gate, 8x8                 -407.4 ps          -273.0 ps
Engine gate, 16x16               -541.3 ps          -514.3 ps
Engine gate, 32x32               -546.0 ps          -262.3 ps
Inner engine gates failing       39 of 58           19 of 58
Sum of their negative slack      -5,089 ps          -3,199 ps
Worst inner engine gate          -246.8 ps          -333.2 ps
===============================  =================  =================

The 16x16 engine gate keeps most of its loss. Its own branch is deep, so its
clock arrives at 258 ps, and its enable starts at the core reset
synchronizer (576 ps) and runs through the reset fan-out buffers. The worst
inner gate follows the same reset path through the engine enable, which now
reaches every gate of the engine over a wire of six buffers::

    u_core_reset.u_sync.stage_second$_DFF_P_/CLK   576.31
    ...g_siblings.g_segment[0].u_right_gate.u_cell/ENA  1567.29   -333.17 (VIOLATED)

The worst check of the tree is now the enable of the repair candidate gates
(-548.2 ps at ``u_repair.g_candidate[1]``), whose enable logic alone takes
about 970 ps from its launch flop.

5. Function
===========

The depth engine unit bench passes at 16 and 8 lanes (1,615 words each), the
whole ``make unit`` passes with its broken builds, ``make rtl-lint`` is
clean, and the sign-off bench passes (16 of 16, CTU interval 3,705 cycles,
repair latency 17 cycles). The unit bench was also run on the old and the
new RTL with the rising edges of every gated clock of the engines written to
a file, 61 clocks at 8 lanes and 55 at 16 lanes. Both files were identical
(894,516 and 441,123 edges). The sum gate fed with ``tile_valid`` in place
of ``satd_valid`` made them differ at the first edge. That comparison is not
in the repository.

6. Not Checked
==============

The figures use placement parasitics with clock wires estimated on M5. No
routing or sign-off timing was run. The netlist was not checked by the
formal equivalence, scan shift or four-state reset simulation of the
sign-off, and mutants were not run. The trial was built from commit
1a6f04c, before the pipeline changes of the search engines, repair and
compare tree that followed it, so the figures describe that RTL only. After
the change was applied to the later RTL (commit 599566e), the lint, the
sign-off bench (CTU interval 3,708 cycles, repair latency 17 cycles), the
depth engine unit bench and the edge comparison were run again and passed.
The flow was not run on it.
