.. ============================================================================
.. integration.rst   Notes for chip integration
.. ============================================================================

==============================
Ingot-IPS Integration Notes
==============================

1. Block
========

Ingot-IPS is delivered as one hardened block for ASAP7, clocked at
1.125 GHz. The SoC places two copies, which together cover 7680x4320 at 60
frames a second. Each copy has its own fetch unit and transform block on its
pixel, reconstructed and decision ports, and its own place on the
configuration ring.

The die is 386.64 x 133.92 um (51,778.8 um2), with the core 2.16 um inside
it on every side. Signals use M1 to M7. M8 and M9 carry the supply straps,
and the VDD and VSS block pins are on the M9 straps. The block holds 16 SRAM
macros (``fakeram7_64x256`` and ``fakeram_256x64``), for which the kit has
no layout.

2. Revisions
============

Two revisions are built from one source tree. They share the outline, the
macro placement and the pins, so the final revision takes the place of the
base in the SoC floorplan. Their state is given below.

========  ====================  =======  ===========================  ====================
Revision  Mode rate             Cells    Layout                       Sign-off
========  ====================  =======  ===========================  ====================
base      fixed bit estimates   101,654  frozen RTL 6916ef0, routed   SIGNOFF OPEN
                                         with one router pass         (runs/024)
                                         (runs/024)
final     most-probable-mode    109,209  not placed or routed         bench, coverage and
          rate                                                        mutants only
                                                                      (runs/034)
========  ====================  =======  ===========================  ====================

The cell counts are those of synthesis on commit bcbf0f8 (runs/034). The
routed base layout predates the clock-gate enables from flops (runs/027) and
the SRAM write registers in the parents (runs/032), so no layout of the
current RTL exists in either revision.

The final revision takes its outline, macros and pins from the files that
``make frozen-floorplan`` writes from the base database (doc/floorplan.rst,
section 3). These files are written only from a closed base, and none are
committed yet. The sign-off frozen check of the final revision compares
pins, pin order and outline with the routed base, so it fails until the base
has been built to its final stage.

3. Pins
=======

The block has 415 signal pins. Pins on the north and south edges are on M5,
those on the west and east edges on M4, with at least two tracks between
neighbours. The west and east regions span the middle band between the two
macro tiers, less the 2 um macro halos, because the outer macros block M1
to M4 at the core edges. The ports are listed below with their widths, the
clock that times them, their functional budget (section 4) and their pin
region.

==============  ===  =====  ==========  ======  =============================================
Port            Dir  Width  Clock       Budget  Edge and region
==============  ===  =====  ==========  ======  =============================================
clk             in   1      --          --      north, 4 um at the middle of the edge
rst_n           in   1      --          --      north, with ``clk``
pix_valid       in   1      clk         355 ps  north, over original buffers A and B
pix_first       in   1      clk         355 ps  north, over original buffers A and B
pix_data        in   128    clk         355 ps  north, over original buffers A and B
pix_ready       out  1      clk         355 ps  north, over original buffers A and B
rec_valid       in   1      clk         445 ps  south, under the reconstructed pair, west of
                                                ``dec_*``
rec_data        in   128    clk         445 ps  south, with ``rec_valid``
rec_ready       out  1      clk         445 ps  south, with ``rec_valid``
dec_valid       out  1      clk         400 ps  south, 10 um at the east side of the
                                                reconstructed pair's channel
dec_data        out  64     clk         400 ps  south, with ``dec_valid``
dec_ready       in   1      clk         400 ps  south, with ``dec_valid``
ring_clk        in   1      --          --      west, middle band
ring_rst_n      in   1      --          --      west, middle band
ring_in_valid   in   1      ring_clk    5 ns    west, middle band
ring_in_data    in   32     ring_clk    5 ns    west, middle band
ring_out_valid  out  1      ring_clk    5 ns    east, middle band
ring_out_data   out  32     ring_clk    5 ns    east, middle band
test_mode       in   1      --          static  west, middle band
scan_en         in   1      --          static  west, middle band
scan_in         in   8      clk, bit 7  400 ps  west, middle band
                            ring_clk
scan_out        out  8      clk, bit 7  400 ps  east, middle band
                            ring_clk
==============  ===  =====  ==========  ======  =============================================

The pin boxes are in the abstract view (section 10). Only bits 24 to 31, 56
to 63 and 88 to 127 of ``rec_data`` reach a cell in the base netlist,
because the block keeps only the right column and the bottom row of each
tile. The other 72 bits have pins and must be connected, but the timing
models give them no arcs (scripts/README.rst, section 10.2).

4. Port Timing
==============

A budget is the part of the period that the SoC side of a port may use. It
is the input delay of an input and the output delay of an output, counted
from the mean clock arrival at the block's port registers, and the minimum
delay is 0 on every port. The budgets assume that the SoC's flops on the
other side of each port are clocked at that mean arrival. Every input is
driven by a ``BUFx4_ASAP7_75t_L`` and every port is loaded with 4 fF. The
functional budgets in section 3 come from constraints/ingot_ips_func.sdc and
the locked limits of the base revision, which the final revision shares.

Every output comes from a flop and every input goes to a flop, so no port
has a combinational path to another. ``test_mode`` and ``scan_en`` are held
at 0 by case analysis in the functional mode and are not timed there. In the
shift mode both clocks run at 100 MHz with ``test_mode`` and ``scan_en`` at
1, and every port has a budget of 4,000 ps. The eight scan chains run from
``scan_in`` on the west edge to ``scan_out`` on the east edge. Chains 0 to 6
hold 2,415 to 2,418 flops each on ``clk``, and chain 7 holds 150 on
``ring_clk`` (``make scan-shift`` on the tree of run 024). ASAP7 scan flops
have only an inverted output, so each chain inverts at every stage.

The budgets hold only if the port flops lie within 30 ps of the mean clock
arrival, which is not yet met (section 11). Port timing on a routed layout
of the current RTL is open and will come from the next routed sign-off run
of each revision. On the layout of run 024, ``dec_valid`` was 18.4 ps short
of its budget at SS. Slack on a path that starts or ends at an SRAM macro is
an estimate, because the SRAM timing views hold only the typical corner and
are derated by 10% (spec 10.1).

5. Clocks
=========

The clocks are listed below, with the setup and hold uncertainty that the
constraints add to each.

==========  =====  =========  ======  ======  ==================================
Clock       Mode   Period     Setup   Hold    Tree
==========  =====  =========  ======  ======  ==================================
clk         func   888.8 ps   27 ps   8 ps    from the middle of the north edge
clk         shift  10 ns      27 ps   8 ps    as in func
ring_clk    func   10 ns      300 ps  8 ps    a small tree of its own from the
                                              west edge
ring_clk    shift  10 ns      300 ps  8 ps    as in func
==========  =====  =========  ======  ======  ==================================

The two clocks are asynchronous. The only crossing is from ``ring_clk`` to
``clk``, where the committed configuration is held while a toggle passes a
two-flop synchronizer. The constraints bound it to one core period and
declare no hold relation, with the reason given beside each exception in
constraints/ingot_ips_common.sdc. Nothing crosses from ``clk`` to
``ring_clk``.

After the tree of run 024 the mean insertion delay of ``clk`` was 532.7 ps
at SS, with a register spread of 243.1 ps. The SS timing model written from
that layout gives ``clk`` a clock tree path of 615.1 ps, measured without a
driving cell on the clock pin (scripts/README.rst, section 10.2).

6. Resets
=========

Each domain has an active-low reset that is asynchronous at the pin. Inside
the block it passes a two-flop synchronizer and is then used synchronously,
because no ASAP7 scan flop has an asynchronous reset. The resets are listed
below.

==========  ========  =================  =======================================
Pin         Domain    Shortest pulse     Handshake outputs
==========  ========  =================  =======================================
rst_n       clk       4 ``clk`` cycles   ``pix_ready``, ``rec_ready`` and
                                         ``dec_valid`` fall at the third ``clk``
                                         edge after the pin falls and rise no
                                         earlier than the third edge after it
                                         rises
ring_rst_n  ring_clk  4 ``ring_clk``     ``ring_out_valid`` follows in the same
                      cycles             way on ``ring_clk`` edges, and
                                         ``pix_ready`` falls at the fourth
                                         ``clk`` edge after the pin falls and
                                         rises no earlier than the eighth edge
                                         after it rises
==========  ========  =================  =======================================

A shorter pulse may be missed. A transfer in the two cycles before the
handshake outputs fall is lost with everything else in flight. The SoC must
observe the following rules.

1. At power-up both pins are low, and ``ring_rst_n`` must fall no later than
   ``rst_n`` rises. Either pin may then rise first. The core accepts no
   pixel beat until it has loaded a configuration after the release of
   ``ring_rst_n``, so ``pix_ready`` stays 0 until the configuration is
   defined.
2. ``rst_n`` must also reset the fetch unit and the transform block of the
   same copy, because a core reset drops every CTU in flight and the streams
   must restart together. After the release the core reloads the committed
   configuration and discards pixel beats until one with ``pix_first``.
3. A ring reset alone returns the ring registers of the copy to their reset
   values (spec 7.2). The core keeps its configuration and holds
   ``pix_ready`` at 0 while the pin is low, so the pixel stream stalls for
   the length of the reset. After the release the core loads the reset
   values, and software must write and commit its settings again.

The rules are exercised by the bench runs ``core_reset`` and ``ring_reset``
and by ``make reset-sim`` and ``make reset-sim-shortest``.

7. Configuration
================

The configuration ring passes through the block with two ``ring_clk``
cycles of latency and no back-pressure. A ring word with hop 0 acts on this
copy, and every word leaves with its hop decreased by one, so the second
copy on the ring is addressed with hop 1. Software writes the staging
registers and then COMMIT. Lambda and the bit estimates apply from the next
CTU whose first beat is accepted at least four ``ring_clk`` cycles after the
``ring_clk`` edge that samples the commit word. The next picture that starts
with ``pix_first`` takes the new width and height, and a picture that starts
without it keeps the old size. The registers and their reset values are
listed in spec 7.2.

8. Throughput and Latency
=========================

The sustained interval holds when the transform block returns a unit's last
reconstructed beat within 40 cycles of accepting its decision. Two copies at
1.125 GHz allow up to 4,596 cycles a CTU for each copy at 7680x4320 and 60
frames a second, and the specification binds the sustained interval to
4,096. The figures of the sign-off bench are given below in ``clk`` cycles.

==============================================  ======  ======  ================
Figure                                          Base    Final   Bound
==============================================  ======  ======  ================
Sustained CTU interval (``workload``)           3,708   3,973   4,096
Longest single CTU interval, any run            8,214   8,575   stated, no bound
Repair latency, every 8x8 unit but a CTU's      17      17      24
first
Repair latency, first 8x8 unit of a CTU         399     664     24
(``workload``)
Repair latency, first 8x8 unit of a CTU, any    1,679   1,805   24
run
==============================================  ======  ======  ================

The interval figures come from runs/046 and the repair figures from
runs/049 (the workload of 12 detailed CTUs in a 384x128 picture, pixels
offered in every cycle). The
longest single intervals come from runs/034, on the RTL of commits bcbf0f8
(base) and c334a06 (final), whose logic is unchanged. The longest base
interval is that of the bench run ``stalls``. That run leaves gaps in 25% of
the pixel cycles, stalls the reconstructed port in 30% and holds
``dec_ready`` low in 95%, so the interval follows the stalls of the SoC
side. A single CTU also takes longer after flat ones, and in pictures one or
two CTUs wide the search waits for the line store.

The first 8x8 unit of a CTU misses the 24-cycle bound at 8 lanes. The
search and compare of a CTU outlast the repair of a detailed CTU, so the
transform block waits about 400 cycles (base) or 660 (final) for each CTU's
first decision in sustained operation. Counted from the latest end that a
design at 16 lanes reaches for the CTU's compare, the wait is up to 1,816
cycles in either revision (specification 10.2). At 16 lanes the same
first unit can take 25 cycles, where one of its reads meets a record write
of the previous CTU's last unit (runs/052). The misses are listed in
signoff/pending.

9. Power
========

The static IR-drop limit of the block is 3% on each rail, at 4 mW for each
SRAM macro. The drop of the SoC grid above the block adds to this figure, so
the SoC must leave the block its 3%. The figures of the base revision's
sign-off run are given below.

=========================  ==============  ===========
Figure                     runs/024        Limit
=========================  ==============  ===========
Static drop on VDD         2.24%           3%
Static drop on VSS         1.55%           3%
Total power                141.6 mW        --
=========================  ==============  ===========

The power is that of the sign-off power check with the activity of the bench
run ``workload`` (``power_mw`` 141.553 in runs/signoff.csv, from the 256x128
workload that runs/046 replaced by a 384x128 one), and the drop is
taken at the feed points under the pads. Both come from the routed layout of
the frozen RTL. The current RTL, the final revision and the dynamic drop
have not been analysed.

The SoC feeds each rail from bumps on a 40 um pitch with 16 um pads over
the M9 straps, which repeat every 40 um for each rail. The pad centres
assumed by the drop analysis are given below in die coordinates, from
signoff/ingot_ips_power.toml, which ``make power-sources`` writes from the
floorplan.

====  =============  ======  ========================  ====
Rail  First strap x  Straps  Pad centres y             Pads
====  =============  ======  ========================  ====
VDD   32.16 um       9       26.96, 66.96, 106.96 um   27
VSS   12.16 um       10      26.96, 66.96, 106.96 um   30
====  =============  ======  ========================  ====

Each pad feeds its strap at three points, 4 um apart along the strap. A
bump plan that places the pads elsewhere needs the drop to be analysed
again.

10. Hand-off Views
==================

The views of a revision are written by ``make views REVISION=base`` (or
``final``) into ``build/ingot_ips_REVISION/views/``. They are build outputs
and are not committed. The target reads ``6_final.odb`` and ``6_final.gds``
of the flow build and the sign-off parasitics in
``build/signoff/ingot_ips_REVISION/parasitics/``, and stops when either
layout file differs from the one that sign-off read. It starts no flow
stage. It prints the sign-off verdict but does not stop on SIGNOFF OPEN, so
the verdict must be read from its log. The views are listed below.

==========================  ==================================================
File                        Content
==========================  ==================================================
``ingot_ips.gds``           Layout that sign-off read, copied. The SRAMs are
                            black boxes, because the kit has no layout of them.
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
section 10). The views have been written once, from the base build of run
024, whose verdict is SIGNOFF OPEN, so they serve only a trial of the top
level. Views of the final revision need its first layout.

11. Listed Misses
=================

The list is as of commit 0feba5d. Every row of signoff/pending is given
below with its figure and cause as the row states them.

===============================  ==========================================  ==========================================
Row                              Figure                                      Cause
===============================  ==========================================  ==========================================
ingot_ips_base:slack             Setup -279.5 ps at SS and hold -22.1 ps at  The worst paths end on clock-gate enables
                                 FF on extracted parasitics of the routed    that the tree clocks early (runs/020,
                                 frozen RTL (runs/024)                       021)
ingot_ips_base:clocks            23 register clock pins over 60 ps slew at   Register spread of 243 ps at SS from the
                                 TT (107 ps worst), port flops -38.3 to      gated branches
                                 +25.8 ps from the mean at SS, with
                                 ``pix_ready`` the furthest (runs/024)
ingot_ips_base:routing           41,635 router violations and 8,155 shorts   One pass of the detailed router at 61%
                                 on 33 rule items, M1 to M7 (runs/024)       utilization, stopped there to reach a
                                                                             first GDS
clock-tree                       Port flops outside 30 ps of the mean on     Not given in the row
(project check)                  ``4_cts.odb`` of the frozen RTL,
                                 ``pix_ready`` at -38.2 ps at SS, 26
                                 reconstructed-sample flops up to +30.8 ps
                                 at FF (runs/024)
ingot_ips_base:electrical        779 pins over the 320 ps slew limit at SS,  Repair stopped with timing unmet
                                 15 to 17 over capacitance at each corner
                                 (runs/024)
ingot_ips_base:lvs               3,462 shorts traced in the GDS (runs/024)   Router violations left open after one
                                                                             pass
ingot_ips_base:drc               17 of 20 rule items fail, 676 of them       Router violations left open after one
                                 M4.AUX.3 (runs/024)                         pass
ingot_ips_final:mutants:control  13 of 20 control mutants caught, 14         The seven survivors change no output at
                                 required (runs/034)                         the ports. Six are those of the base
                                                                             revision, and the seventh loads the
                                                                             snapshot of the angular bit estimate on
                                                                             every pixel beat, which changes only
                                                                             cost-word fields that the final compare
                                                                             tree does not read
===============================  ==========================================  ==========================================

The figure of the final revision's mutant row predates commit 0feba5d, which
adds the activity bench to that revision's sign-off. Its mutants have not
been run again since. The open list of README.md adds the misses below,
which have no row of their own.

===============================  ==========================================  ==========================================
Miss                             Figure                                      Cause
===============================  ==========================================  ==========================================
Control mutants at a release     13 of 20 by the design's own bench, 18 of   The seven survivors change nothing at the
                                 20 with the activity bench (runs/027, 033)  ports, and only the design's bench counts
                                                                             at a release
Timing before routing            -39.8 ps after the tree (runs/027),         Not given. The routed timing of run 024
                                 -109.1 ps and -6,610 ps TNS at global       comes from the earlier RTL and placement
                                 route (runs/031), placement within 3 ps     and is not met
                                 (runs/025)
Cell count                       About 101,500 synthesized, twice the first  Hold repair adds 15,000 to 18,000
                                 estimate of 48,000 (runs/004), 125,274      buffers on scan paths that cross the
                                 after global route (runs/024)               tree's spread (runs/012, 020)
Router convergence               First pass 38 minutes with 55,303           Half the violations lie on M2 beside cell
                                 violations, second pass 45 minutes          pins. A free site beside every cell cost
                                 (runs/028)                                  40.8 ps after the tree and 19% more wire
                                                                             (runs/030), so it was taken out again
Pixel data flops                 +138.0 ps from the mean clock arrival at    They sit behind a gate of their own since
                                 SS (runs/030)                               the gate enables from flops, and the
                                                                             port-flop step cannot pull them in
Ring reset term of the           Seen only by the unit bench                 The top-level bench offers no beat before
configuration hold               ``ips_config_sync`` and ``make              the ring has released, so a control
                                 reset-sim-shortest`` (commit 8866b43)       mutant of that term would survive it
===============================  ==========================================  ==========================================

Two items of that list were closed by later runs and are not repeated here.
The sign-off rtl check has passed since runs/032, and the final revision has
been through the top-level bench since runs/034, although it has not been
laid out.

The figures that a layout run still has to produce are listed below. None
of them has been measured.

=========================================  ==========================================
Figure                                     Comes from
=========================================  ==========================================
Routed setup and hold, port budgets and    The next routed sign-off run of the base
port-flop offsets of the current base RTL  revision (``make signoff``)
Router violations, DRC and LVS of a        The same run, with the router taken to
converged route                            convergence
Power and static drop of the current RTL   The same run
Every layout figure of the final           The first layout run of the final
revision, and its frozen check             revision, after the base has closed
Views of a signed-off layout               ``make views`` after SIGNOFF PASS
=========================================  ==========================================
