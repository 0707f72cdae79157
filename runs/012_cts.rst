.. ============================================================================
.. 012_cts.rst   First clock trees of the base revision
.. ============================================================================

==============================
Run 012: Clock Trees
==============================

1. Result
=========

Run 012 took the placed database of run 007's flow, built from the RTL of
commit 7dfa1c3 at 8 threads, through the clock tree stage of commit fc7bfc1
(flow/cts.tcl). The stage was started with the environment of ``make cts``
but outside make, because the RTL in the working tree had changed after
synthesis and make would have rebuilt from there. It took 20 minutes at 8
threads. The figures at the end of the stage are given below, at the slow
corner for setup and the fast corner for hold.

=============================  ==============  ===============  ==============
Figure                         Placement       Tree, no repair  After repair
=============================  ==============  ===============  ==============
Setup WNS                      -361.4 ps       -546.0 ps        -343.8 ps
Setup TNS                      -484,802 ps     -730,527 ps      -449,435 ps
Hold WNS at FF                 --              -156.5 ps        -122.9 ps
SRAM-input hold WNS at FF      --              -16.4 ps         +6.1 ps
Cells                          99,856          102,357          120,425
Standard-cell area             14,595 um2      15,108 um2       16,450 um2
Utilization                    53.06%          54.92%           59.80%
=============================  ==============  ===============  ==============

The clock arrivals at the register clock pins after repair are given below.
Insertion is the mean arrival from the clock port, spread is the latest
less the earliest register.

==========  ======  =======  =========  ========  ========  ========
Clock       Corner  Sinks    Earliest   Mean      Latest    Spread
==========  ======  =======  =========  ========  ========  ========
clk         SS      16,411   560.0 ps   700.7 ps  847.9 ps  287.9 ps
clk         FF      16,411   332.7 ps   416.4 ps  530.9 ps  198.2 ps
ring_clk    SS      150      92.3 ps    95.2 ps   99.0 ps   6.7 ps
ring_clk    FF      150      52.0 ps    54.1 ps   57.0 ps   5.0 ps
==========  ======  =======  =========  ========  ========  ========

2. SRAM Clocks
==============

The SRAM clock pins were taken off ``clk`` before the tree and hung after
it on the input net of the leaf buffer nearest each pin among those of its
wrapper flops. In the first tree those nets spread over the channels, and
the SRAM pins saw the clock late and slow::

    129.4   74.4   58.6  755.4 ^ clkbuf_5_19__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
           729.0  322.5 1077.9 ^ u_line_store.u_ram_1.u_macro/clk (fakeram_256x64)

A clock that late at the SRAM made its input hold worse, not better
(-204.6 ps at FF on 1,434 of the 2,534 timed SRAM inputs). Each SRAM now
has a ``BUFx8`` of its own beside its clock pin, fed from the net one level
above that leaf buffer, so the pin sees one buffer where its wrapper flops
see two. Hold at FF on the SRAM inputs then read -16.4 ps on 95 pins before
repair and +6.1 ps on all after it, and 414 of the hold buffers stand in
front of SRAM inputs (design review finding 13).

3. Port Flops
=============

Port budgets count from the mean arrival, and 198 of the 330 port flops of
``clk`` lay more than 25 ps from it, up to +72.1 ps at SS (the
reconstructed-sample and decision flops by the south edge). The stage moves
every port flop more than 20 ps off the mean to a new ``BUFx8`` for its
group, fed from the tree net whose arrival plus one leaf stage comes nearest
the mean, and repeats this once with the new arrivals. 215 flops moved, in
59 groups. The spread after repair is given below.

==========  ======  ======  ===========  ==========
Clock       Corner  Flops   Earliest     Latest
==========  ======  ======  ===========  ==========
clk         SS      330     -21.6 ps     +43.5 ps
clk         FF      330     -10.4 ps     +26.0 ps
ring_clk    SS      66      -2.9 ps      +3.8 ps
ring_clk    FF      66      -2.1 ps      +2.9 ps
==========  ======  ======  ===========  ==========

Two flops stay outside 30 ps, ``u_search.u_store.g_pending[4].right[9]``
(+43.5 ps) and ``u_compare.g_map[1].mode16[23]`` (+32.4 ps). The first ends
scan chain 6 and the second is reached from a scan input. Both sit behind
clock gates, and no net between the gate and the flop is early enough.

4. Tree Structure
=================

The tree builder found 150 clock nets. The core clock passes 144 clock
gates, 86 of them fed from ``clk`` and 58 from behind another gate. The tree builder balanced the gated
branches by 156 delay buffers, 18 of them in a chain of about 420 ps at the root
of the ungated registers, so the mean insertion at SS is 700 ps, not the
300 ps that a plain ``BUFx12`` tree of this size gives. The first-level
gates of the search engines then receive the clock at 243 to 383 ps, while
the flops that drive their enables see it at about 700 ps, and their enable
checks lose that difference::

    u_search.g_engine[2].u_engine.u_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1124.55 1670.56 -546.02 (VIOLATED)

Repair recovered most of it (the engine gates end at -337 ps), but the cost
stays in the structure: every level of gating below a gate moves that gate
earlier in the tree.

The spread of 288 ps between registers also drives the hold repair. Scan
chains are stitched by location, and a chain that passes from a gated branch
to an ungated one crosses up to 250 ps of skew. Hold repair found 6,977
endpoints and inserted 17,795 buffers, most of them on scan inputs, and
utilization rose from 54.9% to 59.8%. The worst hold slack left is on a scan
input (``u_orig_store.u_ram_a0.write_data_q[22]/SI``, -139.7 ps at the end of
repair, -122.9 ps after legalization).

5. Experiments
==============

Four tree settings were compared on copies of the placed database at 4
threads, each judged on the tree before repair. The sink cluster size and
diameter and ``-balance_levels`` left the arrivals unchanged. A ``BUFx16f``
root and buffer list took 50 ps off the insertion and 16 ps off the spread,
but made the SRAM-input hold worse, so the flow keeps ``BUFx12``.

===================================  ========  ========  ==============
Setting                              Mean SS   Spread    SRAM hold, FF
===================================  ========  ========  ==============
BUFx4, 8, 12; root BUFx12 (kept)     702.6 ps  250.1 ps  -12.4 ps
Clusters of 30 within 60 um          702.4 ps  250.2 ps  -23.2 ps
``-balance_levels``                  702.6 ps  250.1 ps  -12.4 ps
BUFx8, 12, 16f; root BUFx16f         652.8 ps  234.1 ps  -22.9 ps
===================================  ========  ========  ==============

Setup repair without a pass limit reached -321.3 ps after 33 minutes. With
two passes it reached -345.6 ps in about 10 minutes, with a smaller total
(-454,914 ps against -457,477 ps), and the flow keeps two passes.

6. Not Checked
==============

The figures use placement parasitics with clock wires estimated on M5. No
sign-off timing was run on this database. The shift mode was not timed on
its own; the flow times it with the functional period, so its hold repair
is included and its setup is not judged.
