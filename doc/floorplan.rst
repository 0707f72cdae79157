.. ============================================================================
.. floorplan.rst   Outline, macro tiers, pins and power grid
.. ============================================================================

==============================
Ingot-IPS Floorplan
==============================

1. Outline
==========

Ingot-IPS is one flat block in a 3:1 strip, long side east to west. Its core
holds a north and a south tier of SRAM macros, with the standard cells in the
channels between the macros and in the middle band between the tiers. The
flow scripts in flow/ build it from the netlist. Every figure below comes
from run 007 in runs/, unless its section names another run.

Utilization is the standard-cell area at global placement over the core area
outside the macros. Scan flops and port buffers count, taps and endcaps do
not, and no repair buffer exists yet. The base revision is sized for 50%, so
the core area is the cell area divided by 0.5 plus the macro area. The height
is the square root of a third of that area, and the width the area over the
height. Both are rounded up to a multiple of 2.16 um, and the core sits
2.16 um inside the die on every side.

The grid of 2.16 um is 8 rows of 0.27 um, 40 sites of 0.054 um and 45 M4
tracks of 0.048 um. A macro whose top edge meets the core top therefore has
its M4 pins on the M4 tracks (the 46.8 um and 42.0 um macro heights are
multiples of 0.048 um), and the rows end flush with the core edges.

The outline derived from the netlist of run 007 is given below, beside the
plan.

=====================================  ====================  ==================
Quantity                               Run 007               Plan
=====================================  ====================  ==================
Standard cells after the scan swap     94,874                48,000
Standard-cell area                     13,732 um2            6,700 um2
Macro area                             21,482 um2            21,482 um2
Core area at 50%                       48,946 um2            34,882 um2
Core height, rounded                   129.60 um             108.00 um
Core width, rounded                    378.00 um             324.00 um
Die                                    382.32 x 133.92 um    328.32 x 112.32 um
Utilization at global placement        50.01%                50%
=====================================  ====================  ==================

The first plan of 48,000 cells was an estimate. The netlist at the smallest
lane count holds about 101,500, which is now the planned size (110,000 for
the final revision), so the outline followed the netlist until RTL freeze. ``core_width`` and ``core_height`` in
flow/ingot_ips_base.tcl are then fixed in um, and the final revision keeps
them.

2. Macro Tiers
==============

Each tier holds three pairs of ``fakeram7_64x256`` (33.25 x 46.80 um) and one
pair of ``fakeram_256x64`` (16.72 x 42.00 um), 232.94 um of macro width in
all. The macros of a pair stand in MY (west) and R0 (east), so their pin
edges, which are the west edge in R0, face the channel between them. The
control flops of each wrapper and the hold buffers of a pair are placed in
that channel. The pairs abut one another, the outer macros are flush with the west and east
core edges, the north tier is flush with the core top and the south tier
with the core bottom. The flow finds each macro by its master and its
instance name, as listed below from west to east.

======  ==================  ========================================  ================
Tier    Pair                Instances                                 Master
======  ==================  ========================================  ================
North   8x8 costs           ``u_cost8.u_ram_0``, ``u_ram_1``          fakeram7_64x256
North   Original buffer A   ``u_orig_store.u_ram_a0``, ``u_ram_a1``   fakeram7_64x256
North   Original buffer B   ``u_orig_store.u_ram_b0``, ``u_ram_b1``   fakeram7_64x256
North   Line store 0-1      ``u_line_store.u_ram_0``, ``u_ram_1``     fakeram_256x64
South   16x16 costs         ``u_cost16.u_ram_0``, ``u_ram_1``         fakeram7_64x256
South   Reconstructed CTU   ``u_recon_in.u_ram_0``, ``u_ram_1``       fakeram7_64x256
South   Line store 2-3      ``u_line_store.u_ram_2``, ``u_ram_3``     fakeram_256x64
South   32x32 costs         ``u_cost32.u_ram_0``, ``u_ram_1``         fakeram7_64x256
======  ==================  ========================================  ================

The channel of a pair is the width left by the macros divided by the four
pairs, rounded down to the site grid. The middle band is the core height less
the two 46.8 um tiers. The flow refuses an outline whose channels fall below
18 um or whose middle band falls below 10.8 um. The resulting widths are
given below.

=================  ==============  ============
Space              Run 007         Plan
=================  ==============  ============
Pair channel       36.19 um        22.73 um
Middle band        36.00 um        14.40 um
=================  ==============  ============

The macro halo is 2 um on every side, in place of the platform's 10 um, which
would close the planned 22.7 um channels. The rows are cut by the halo, and
a hard placement blockage over each macro and its halo keeps global
placement out of it as well.

Each write bus is registered once, in the unit that drives it
(``ips_orig_store``, ``ips_cost_store``, ``ips_line_store`` and
``ips_recon_in``), and that register feeds every macro on the bus. Only the
enable, write and address flops stand beside each macro in its wrapper.
Synthesis had already merged the wrappers' own copies into one before this
was written into the RTL, so the global route of run 031 shows the shared
register. Its write-data pins are given below by bus. Flops count only the
bits that are not constant, and the path is the Manhattan length from the
flop to the SRAM pin through its buffers.

==================  ======  =====  ============  =========  ========  ============
Bus                 Macros  Flops  Longest path  Setup SS   Hold FF   Hold buffers
==================  ======  =====  ============  =========  ========  ============
Original buffers    4       256    236 um        +342.6 ps  +12.4 ps  314
8x8 costs           2       124    51 um         +536.9 ps  +23.0 ps  0
16x16 costs         2       140    44 um         +534.3 ps  +26.7 ps  3
32x32 costs         2       172    78 um         +465.4 ps  +1.6 ps   195
Line store          4       64     316 um        +294.1 ps  +8.4 ps   137
Reconstructed CTU   2       120    49 um         +517.6 ps  +28.9 ps  0
==================  ======  =====  ============  =========  ========  ============

Setup leaves at least 294 ps at SS even across the strip, so the write data
needs no register beside its macro. Hold is the binding side, because the
SRAM inputs need 50 ps of hold at every corner. The far macros of a bus get
it from their wire and repeaters, and a hold buffer placed ahead of the
branch serves every macro behind it. A register beside each macro would add
1,532 flops (558 um2 after the scan swap) and as many clock sinks, in
channels whose density already peaks above 90% after repair. Each copy would
also need the hold delay that its own path holds today, 2,077 hold buffers
on the write-data pins in place of the 649 shared ones. The write data is
therefore registered once in the parent (runs/032).

3. Pins
=======

Pins are placed by the pin placer after a first global placement, inside the
regions below, with at least two tracks between neighbours. North and south
pins are on M5, west and east pins on M4. The west and east regions span the
middle band, because the outer macros block M1 to M4 at the core edges.

==========  =================================================  ================================================
Edge        Ports                                              Region
==========  =================================================  ================================================
North       ``pix_valid``, ``pix_first``, ``pix_data``,        over the original buffers A and B
            ``pix_ready``
North       ``clk``, ``rst_n``                                 4 um at the middle of the edge
South       ``rec_*``                                          under the reconstructed pair, west of ``dec_*``
South       ``dec_*``                                          10 um at the east side of the reconstructed
                                                               pair's channel
West        ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,       middle band, less the halos
            ``test_mode``, ``scan_en``, ``scan_in``
East        ``ring_out_*``, ``scan_out``                       middle band, less the halos
==========  =================================================  ================================================

The final revision keeps the outline, the macros and the pins of the base
revision exactly. ``make frozen-floorplan`` reads a base database whose cells
and pins are placed (``build/ingot_ips_base/6_final.odb`` by default) and
writes three files to flow/frozen/: the die and core boxes, every macro with
its master, lower-left corner, orientation and status, and every signal pin
with its layer and box, edge by edge in order along the edge. Each file names
the database and its SHA-256. When a revision's settings set
``frozen_floorplan``, as flow/ingot_ips_final.tcl does, the floorplan stage
takes the die and core from the files, places each macro and pin exactly and
fixed (FIRM), reads every box back, and stops on any difference from the
files or on a macro or port that the files and the netlist do not share.
Global placement then skips its first placement and the pin placer. The
supply pins and the grid are not written, because flow/pdn.tcl builds them
again from the outline and the macros. The files are written only from the
closed base, and none are committed yet (project checks, section 11).

4. Rows and Taps
================

Rows cover the core outside the macro halos. Tap cells
(``TAPCELL_ASAP7_75t_L``) stand at both ends of every row and every 25 um
within it, alternating between neighbouring rows, so that no cell is more
than 30 um from a tap along either well. Because the macros are flush with
the core edges and the pairs abut, no row shorter than 14 um is left beside a
macro.

5. Power Grid
=============

The grid runs from the M1 rails to M9 straps, which carry the block pins of
VDD and VSS. Signals use M1 to M7 only. The layers are listed below, with
the pitch of one VDD and VSS pair.

=====  ========  ===========  =========  ===================================
Layer  Width     Pitch        Direction  Role
=====  ========  ===========  =========  ===================================
M1     0.018 um  0.54 um      east-west  rails along the rows
M2     0.018 um  0.54 um      east-west  rails over M1
M5     0.120 um  5.4 um       north      straps, joined to the SRAM M4 pins
M6     0.288 um  5.4 um       east-west  straps
M7     0.544 um  10.8 um      north      straps
M8     1.6 um    10.8 um      east-west  straps
M9     1.6 um    40 um        north      straps and block pins
=====  ========  ===========  =========  ===================================

The SoC feeds the block from bumps on a 40 um pitch for each rail, with
16 um pads. The M9 straps therefore repeat every 40 um for each rail, VSS at
10 um from the core's west edge and VDD 20 um further east, so every strap
lies under a column of pads of its own rail. The SRAM supply pins are M4 bars
across each macro, joined by the M5 straps that cross them.

The static drop is judged with the pads as the only feed points. Each pad
row lies on a 40 um pitch along its strap, centred on the core's height, and
feeds the strap at three points under the pad. ``make power-sources`` writes
them from the floorplan into signoff/ingot_ips_power.toml.

Two via stacks need a cut pitch of their own: M6 to M7 at 0.078 um, because
the default array breaks the V6 spacing of the deck, and M8 to M9 at
0.114 um for the V8 spacing. The platform gives M8 and M9 no resistance, so
the flow sets 8.4 and 8.9 mohm per square on them for the drop analysis.

6. Scan Chains
==============

Every flop is swapped from ``DFFHQNx*`` to ``SDFHx*`` before the outline is
sized, with SE on ``scan_en``. After global placement the chains are stitched
by location. Chains 0 to 6 hold the core flops in seven bands of equal count
from south to north, and chain 7 holds the ring flops. Each chain runs from
``scan_in`` on the west edge to ``scan_out`` on the east edge through columns
of 3 um, read upward and downward in turn. The last flop of a chain is never
the first stage of a synchronizer, which the flow finds by tracing its data
input back to another clock or to an asynchronous pin.

The RTL ties ``scan_out`` low, so the synthesized netlist holds one tie-low
net that carries the eight ports and the constant inputs of the design.
Stitching moves each port onto its chain and then names that net after its
driver. A Verilog view written while the net kept a port's name would join
its constant pins to that port.

7. Placement
============

Global placement aims at a cell density of 0.66 and leaves the utilization
at 50.01%. Repair then adds buffers up to 53.06%. The density in 10 um bins
is given below. The bins above 90% after repair lie in the north channels,
which hold the wrapper flops of the original buffers and the repeaters of
the pixel port.

=========  ======================  ======================
Region     Global placement        After repair
=========  ======================  ======================
North      mean 55.2%, peak 70.9%  mean 59.3%, peak 91.1%
Middle     mean 60.4%, peak 68.9%  mean 63.1%, peak 78.0%
South      mean 48.2%, peak 64.3%  mean 51.4%, peak 74.9%
=========  ======================  ======================

A global routing estimate over M2 to M7, with 25% of every layer held back,
overflows on 3 gcell edges of M6 by one track.

8. Clock Trees
==============

Each clock gets a tree from its own pin: ``clk`` from the middle of the
north edge, ``ring_clk`` from the west edge. Tree buffers are ``BUFx4``,
``BUFx8`` and ``BUFx12`` with a ``BUFx12`` root, and clock wires are
estimated on M5. The RTL instantiates ``ICGx1`` RVT clock gates, and each
gate drives a whole branch of up to a thousand registers, so the 144 gates
are sized to ``ICGx4`` LVT before the tree is built.

The tree builder's own insertion delay is not used. It put the gates on a
tree of their own and the free registers behind a chain of nine delay
buffers, which gave a mean insertion of 519 ps at SS and a register spread
of 236 ps on the placement of run 031. Without it the free registers arrive
at about 320 ps and the gated ones 80 to 240 ps later, according to the size
of the branch behind the gate. Before the branches are balanced, three
repairs are made to the leaves. A leaf buffer more than 15 um from the
centre of its loads moves there, since legalization had left one 80 um from
its registers. Leaf nets whose loads and driver span more than 40 um are
split along their long side into groups of about 25 um, each with a
``BUFx4`` of its own. A leaf buffer that drives both registers and a gate
or a further buffer gives the latter a ``BUFx4`` of their own, so that the
two can be balanced apart. The branches are then balanced by
flow/clock_balance.tcl. A unit is a gate with everything behind it, or a
leaf buffer of free registers. A unit whose registers arrive more than 20 ps
after the target of 370 ps takes its clock, through a ``BUFx4`` of its own,
from the net higher up the tree that brings it nearest the target. This runs
twice, and a unit moves again only when it is still more than 40 ps late,
so that the upper nets gain few loads.
Units that arrive early then get up to four ``BUFx2`` delay stages in front
of them, in two rounds. Each round is measured on the tree as it then
stands.

The SRAM clock pins are taken off the net before the tree is built, because
the tree builder would otherwise put the SRAMs on a tree of their own,
clocked well ahead of their flops. Afterwards each SRAM gets a ``BUFx8``
beside its clock pin. Its input climbs the buffers above the leaf nearest
the pin among its wrapper flops, never past a clock gate, until the net it
hangs on arrives 30 ps ahead of one wrapper flop at FF. The aim was an SRAM
clock 30 ps ahead of its flops, which would cover most of the hold that the
SRAM inputs need at the fast corner. The climb does not count the delay of
the ``BUFx8`` itself, and it compares with one flop, not the earliest. On
the tree of run 043 (``make clock-tree CLOCK_STAGES=4_1_tree``) the SRAM
clock pins came out from 35.1 ps after to 13.4 ps ahead of their earliest
wrapper flops at FF, most of them within 10 ps, and hold repair put 1,103
of its 4,762 buffers before SRAM inputs (runs/044, section 4).

The scan chains, stitched by location at global placement, are stitched
again after the tree in the same south-to-north bands, now by clock leaf:
the flops of one leaf follow each other, and the leaves are read in columns
of 10 um. A chain then crosses between branches only from one leaf to the
next, where hold repair had put buffers at every few flops before.

Port flops must lie within 30 ps of the mean arrival. Every port flop more
than 20 ps off the mean is moved, in groups that share a leaf net, to a
``BUFx8`` of its own, fed from the tree net whose arrival plus one leaf
stage comes nearest the mean. The step runs twice, the second time on the
new arrivals. It follows the scan stitching, since the last flop of each
chain drives a ``scan_out`` port.

Setup is then repaired at the slow corner in two passes over the worst 20%
of failing endpoints, and hold at the fast corner with a margin of 10 ps,
both corners loaded.

The tree that results, measured by ``make clock-tree`` on the routed block
of run 044, reaches the registers of ``clk`` at a mean of 398.3 ps at SS
with a spread of 178.2 ps (346.3 to 524.5 ps), and 245.4 ps with 142.6 ps
at FF, against the aim of 80 ps. With about 80 ps shared by every pair of
registers, the 5% clock derate costs 32 to 44 ps a path (spec 10.1). The
tree stage leaves 4,762 hold buffers, against fewer than 3,000.

9. Routing
==========

Signals are routed on M2 to M7 and reach the cell pins on M1, and clock nets
use M4 to M7. M8 and M9 carry only the supply straps. Global routing holds
back part of each layer for the detailed router, as given below with the
use of each layer after global routing in run 013.

=====  ==========  ===============
Layer  Held back   Used, run 013
=====  ==========  ===============
M2     25%         50.6%
M3     20%         38.8%
M4     10%         44.0%
M5     10%         13.6%
M6     10%         28.8%
M7     10%         2.0%
=====  ==========  ===============

Crowding is local to M2 to M4, where the SRAM pins and the channel cells
meet, while M5 to M7 stay lightly used. With 25% held back on every layer,
as the platform has it, global routing of the tree before repair needed 23
minutes of overflow repair and 1,177 mm of wire. With the upper layers held
back less it converged in under 2 minutes with 1,087 mm (run 013).

After global routing the design is repaired again on routing parasitics:
slews and loads, then setup in two passes, each followed by legalization
and incremental routing. Hold is repaired on placement estimates with the
10 ps margin, because repair on routing parasitics reroutes every net it
touches, and its buffers are then routed incrementally. The ASAP7
technology LEF has no antenna rules, so ``check_antennas`` runs but cannot
find anything on this kit.

The routed clock wires move the branches apart again (run 035: unit means
of 350 to 446 ps after the tree, 380 to 510 ps at global route). After the
first global route the branches are therefore balanced once more around
their new mean, in one round of moves and two of delays, and the port flops
are aligned, each round followed by an incremental route.

Detailed routing starts only from a global route without overflow. Filler
cells go in only after it, as in the platform's own flow, because decap
cells placed ahead of the router put M1 obstructions beside the cell pins,
and half of the first pass's violations in run 028 lay on M2 there. The
thread count is given on the command line and kept for a run, since the
router's result depends on it. ``ROUTE_ITERATIONS`` names the router's last
pass, counted from 0, when a whole layout is needed sooner than a clean one.
The violation count comes from the router's report, read by
flow/drc_count.tcl, which stops on any marker it cannot read.

The ECO stage (flow/eco.tcl) follows routing. The routed wires are
extracted in a session of their own (flow/extract.tcl), because extraction
drops the router's patches from the database it works on, which left
26,902 M2 minimum-area markers in the sign-off run of run 036. The stage
reads that SPEF, repairs slews and loads, then setup and hold with a 5 ps
margin, and legalizes only new and resized cells. A route with more than
500 violations is not repaired, since its repaired nets would be laid among
the violations again. Every net on a changed cell loses its
wires and is routed again, and the filler is placed anew. The finishing
stage reads its database.

The global router ends its incremental session by laying new guides for
every net it holds dirty, and it takes the detailed wires out of each of
them, those of cells that were only swapped to another threshold too
(runs/045, section 2). The stage therefore takes every wire off its net for
that step and gives it back after it (flow/wire_hold.tcl), and it compares
a checksum of every net's wire before and after the repair: a net whose
wire changed and that the repair did not touch stops the stage.

The reroute holds every net that the repair did not touch as a special
net, with its wire's shapes as fixed special wires and its guides kept
aside, so that the router lays only the touched nets and moves no other
wire, the clock nets' included (``ECO_ROUTE_MODE=held``).
The nets whose M1 and M2 wires cross a cell that the repair placed or
sized are laid again too, since a held wire there may cover the cell's new
pins. Where violations remain that the router cannot clear among the held
wires, the nets that its report names lose their wires and another router
session lays them. After the route every held net gets its own wire and
guides back, and the wires of all nets but the touched ones are compared
with the route's. On run 045 that ended clean in the router's own count
within an hour, but the router does not keep its corner and end-of-line
rules toward the held wires, and the sign-off's routing check found 472
markers, each between a laid net and a held one; long new nets also came
out in many short pieces (runs/045, section 4). So the default stays with
laying every wire again from the guides (``ECO_ROUTE_MODE=whole``), which
took 4 h 29 min on run 044, ended clean and laid the clock nets again,
which gave back the repair (runs/044, section 3).

10. Layout Views
================

The final stage writes the database, the DEF and a Verilog netlist of the
routed design, and extracts parasitics with the kit's rule set for its own
timing report. KLayout streams the GDS from the DEF with the platform's
layer map and the L and R cell libraries. The platform's technology file
names its LEF files relative to the DEF's folder, so the flow gives them as
absolute paths at run time, and the repository holds no copy of it. The kit
has no layout of the SRAMs, which stay empty cells in the GDS.

The stream script refuses to write the GDS unless every via of the
technology LEF that the DEF's routing names is placed in the GDS as often as
the DEF names it, no cell but the SRAMs is empty, and no cell is
left unplaced. ``make check-gds-fails`` streams with the technology file's
own LEF paths, which lose the signal vias, and expects the refusal.

11. Checks
==========

``make check-floorplan`` holds the placed design to this document:
utilization within 2 points of the target, macros in R0 or MY on the site
grid with M4 pins on tracks and pairs facing channels of at least 18 um, no
cell inside a halo, every pin on its planned edge and span, signals on M1 to
M7 and supply straps on M8 and M9, no net named after a port that it does
not carry, and eight chains (seven on ``clk``, one on ``ring_clk``) that
cover every scan flop. ``make check-floorplan-fails`` flips one macro, moves
one pin and names the tie-low net ``scan_out[0]`` in a copy and expects the
check to fail.

``make check-drc-count-fails`` appends a violation without its box to a copy
of the router's report and expects the count to stop on it. ``make
check-wires-fails`` swaps four cells of the route to another threshold and
ends the global router's session plainly, which takes their nets' wires
out, and expects the ECO stage's wire check to stop on them; four other
cells swapped the stage's way must then pass it (runs/045, section 2). ``make
check-gds-fails`` expects the stream check to refuse a GDS that lost its
vias (section 10).
