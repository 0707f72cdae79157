.. ============================================================================
.. integration.rst   Notes for chip integration
.. ============================================================================

==============================
Ingot-IPS Integration Notes
==============================

1. Block
========

Ingot-IPS is delivered as one hardened block for ASAP7 with the same outline
and pins in both revisions, base and final. The SoC places two copies, which
together cover 7680x4320 at 60 frames a second. Each copy has its own fetch
unit and transform block on its pixel, reconstructed and decision ports, and
its own place on the configuration ring.

2. Clocks and Resets
====================

The clocks and resets are listed below.

==============  ===========  ==============================================
Pin             Frequency    Notes
==============  ===========  ==============================================
clk             1.125 GHz    enters at the middle of the north edge
ring_clk        100 MHz      asynchronous to clk; own small tree
rst_n           --           core domain reset, active low, at least 4 clk
                             cycles; also resets the fetch unit and the
                             transform block of this copy
ring_rst_n      --           ring domain reset, active low, at least 4
                             ring_clk cycles; at power-up it must fall no
                             later than rst_n rises, and either may rise
                             first
==============  ===========  ==============================================

``rst_n`` must reach the fetch unit and the transform block of the same copy,
because a core reset drops every CTU in flight and the streams must restart
together. Each reset is synchronized inside the block by two flops, so the
handshake outputs follow three edges after the pin (interface 2.5). The core
also samples ``ring_rst_n`` and holds ``pix_ready`` at 0 while the ring is in
reset, so a ring reset stalls the pixel stream for its length.

3. Port Timing
==============

Port budgets count from the mean clock arrival at the port registers, and
every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 4 fF in the
sign-off constraints. The budgets of the functional mode are given below.

=========================  ======  =======================================
Ports                      Budget  Edge
=========================  ======  =======================================
pix_*                      355 ps  north, over the original buffers
rec_*                      445 ps  south, under the reconstructed store
dec_*                      400 ps  south, under the reconstructed store
ring_in_*, ring_out_*      5 ns    west in, east out, on ring_clk
=========================  ======  =======================================

In the shift mode both clocks run at 100 MHz with ``test_mode`` and
``scan_en`` at 1. ``scan_in`` enters on the west edge and ``scan_out`` leaves
on the east edge, eight chains, the eighth on ``ring_clk``.

4. Configuration
================

The configuration ring passes through the block with two ``ring_clk`` cycles
of latency and no back-pressure. A ring word with hop 0 acts on this copy,
and every word leaves with its hop decreased by one, so the second copy on
the ring is addressed with hop 1. Software writes the staging registers and
then COMMIT. Lambda and the bit estimates apply from the next CTU whose first
beat arrives at least four ``ring_clk`` cycles after the commit, and width and
height from the next picture. Registers and their reset values are listed in
spec 7.2.

5. Throughput and Latency
=========================

With the transform block returning a unit's last reconstructed beat 40 cycles
after accepting its decision, the engine completes one detailed CTU every
4,096 cycles or fewer on average. A single CTU can take longer after flat
ones, and in pictures three CTUs wide or narrower the search also waits for
the line store. The measured figures and the runs that made them are in
README.md.

6. Power
========

The static IR-drop budget of the block is 3% on each rail, with 4 mW for each
SRAM macro. The grid is fed from bumps on a 40 um pitch for each rail with 16
um pads over the M9 straps. The SoC's own drop above the block adds to this
figure, so the SoC grid must leave the block its 3%.

7. Hand-off Views
=================

The views of a revision are written from its signed-off database by ``make
views REVISION=base`` (or ``final``) into ``build/ingot_ips_REVISION/views/``.
They are build outputs and are not committed. The target reads
``6_final.odb`` and ``6_final.gds`` of the flow build and the sign-off
parasitics in ``build/signoff/ingot_ips_REVISION/parasitics/``, and stops
when either layout file differs from the one that sign-off read. It starts no
flow stage. The views are listed below.

==========================  ==================================================
File                        Content
==========================  ==================================================
``ingot_ips.gds``           Signed-off layout, copied. The SRAMs are black
                            boxes, because the kit has no layout of them.
``ingot_ips.lef``           Abstract (``write_abstract_lef``)
``ingot_ips_SS.lib``        Timing model at SS, 0.63 V, 100 C
``ingot_ips_TT.lib``        Timing model at TT
``ingot_ips_FF.lib``        Timing model at FF, 0.77 V, 25 C
``ingot_ips.v``             Netlist without fill, decap and tap cells
``ingot_ips_physical.v``    Netlist of every cell, with supply connections
``ingot_ips_SS.spef``       Sign-off extraction, one file for each corner
``ingot_ips_TT.spef``
``ingot_ips_FF.spef``
``ingot_ips_func.sdc``      Functional constraints, as written by
                            ``write_sdc``
``ingot_ips_shift.sdc``     Shift constraints, as written by ``write_sdc``
``SHA256SUMS``              Checksums of the files above
==========================  ==================================================

Each timing model is written by ``write_timing_model`` in an OpenROAD session
that holds only its own corner and the sign-off SPEF of that corner. The
constraints are the functional ones with the port budgets and propagated
clocks, except that ``clk`` and ``ring_clk`` get no driving cell, because
the model would otherwise carry the driver's delay in every arc. The top
level drives both clock pins itself. The models include the clock insertion
delay of the block in their clock-to-output and setup values, so the top
must time them with propagated clocks. The kit has one extraction rule set,
so the three SPEF files hold the same parasitics.

The two SDC files are written in a session with all three corners loaded,
so each port budget refers to the register nearest the mean clock arrival
at every corner, as in sign-off. They contain the block's own names and
need no other file. Both clocks are propagated in them.

``make views-check`` reads every view back with the tool that would use
it, and ``make views-check-fails`` shows that each of these checks rejects a
damaged view. Both are described in the project checks (scripts/README.rst,
section 10).
