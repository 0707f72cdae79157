.. ============================================================================
.. 044_base_eco.rst   The ECO's repair with a whole reroute on run 043's
..                    route; SRAM clock lead; sign-off of the result
.. ============================================================================

=====================================================================
Run 044: Base ECO With a Whole Reroute, SRAM Clock Lead
=====================================================================

1. Result
=========

The ECO stage ran its full repair on run 043's clean route (which equals
run 040's) and laid every signal wire again from the guides
(``make eco REVISION=base THREADS=12``, ``ECO_ROUTE_MODE=whole``, the
router at its pinned 11 threads, commit 4c17f76). The repair ended at +2.7
ps setup and +1.9 ps hold in its own session, as in run 041, and the
reroute ended with no violation after 4 h 39 min (4 h 29 min of it in the
detailed route). On the rerouted block,
extracted, setup was -62.8 ps at SS, on the path that the repair had
mended, and the port flops lay up to 53.8 ps from the mean: the whole
reroute lays the clock nets again too, and the ECO's basis went with it
(sections 2 and 3). A second round of threshold swaps on the rerouted
block (``make trim``, new in d04b921) broke the wires of the 134 nets on
its 37 swapped cells, which the sign-off's lvs found, so it was set aside
(section 2). The sign-off of the ECO's own database ended SIGNOFF FAIL:
clocks failed on port skew, slack and electrical stay open, and the other
25 items, lvs and drc among them, passed (section 5).

The SRAM clock taps of the tree stage miss their planned lead: on run
043's tree the SRAM clock pins arrived from 35.1 ps after to 13.4 ps ahead
of their earliest wrapper flops at FF, against 30 ps ahead. A trial that
measures each tap with its buffer in place took the final revision's hold
buffers after the tree from 5,032 to 3,551, and those before SRAM inputs
from 1,554 to 10, with the registers' arrivals unchanged (section 4).

2. The ECO and Its Reroute
==========================

=========================================  ==============  ==============
Figure                                     Before the ECO  After
=========================================  ==============  ==============
Setup at SS, ECO session                   -92.7 ps        +2.7 ps
Hold at FF, ECO session                    +0.3 ps         +1.9 ps
New and resized cells, nets rerouted       --              141, 321
Cells                                      115,520         115,637
=========================================  ==============  ==============

The repair session took 10 minutes: 117 new cells (92 ``BUFx2`` hold
buffers, 20 ``BUFx8`` port-flop feeds, 5 ``BUFx3``), 24 resized, 19
groups of port flops moved to feeds of their own, and two clock drivers
mended for slew at TT. The whole mode then took the wires out of 116,376
nets and kept the guides. Pin access took 8 min, and the router's passes
ran as below (``5_eco_route.log``):

====  ===========  ===========
Pass  Violations   Time
====  ===========  ===========
0     39,396       55.2 min
1     6,433        81.4 min
2     5,397        57.5 min
3     321          33.0 min
4     22           13.5 min
5     12           8.8 min
6     10           6.0 min
7     9            2.6 min
8     9            2.3 min
9     0            8.3 min
====  ===========  ===========

The detailed route took 4 h 28 min 44 s, 40 min less than the routing
stage's 5 h 09 min on the same guides, with a peak of 39.8 GB. The first
pass had 1,013 more violations than the routing stage's, by the same
types and layers (M2 end-of-line keep-out 8,832, M2 recheck 6,662).

A second round of threshold swaps on the rerouted block (``make trim
REVISION=base THREADS=12``, new in d04b921) extracted the block in a
session of its own and ran the ECO stage's swap mode on it in a folder of
its own (build/ingot_ips_base/trim). It swapped 37 cells (31 RVT and 6
LVT to SLVT), and its checks found no cell moved, resized or added and no
net moved to another pin. The finishing stage on its database
(``ECO_TRIM=1``) reported -19.4 ps at SS (TNS -222.0 ps) on another
endpoint, ``u_search.g_engine[2].u_engine.u_reference.address_store_select[12]``,
whose launch clock arrives at 454.6 ps and capture clock at 372.5 ps,
with hold at -0.1 ps at FF; the swap mode's own session had reported
-63.0 ps after its swaps. Neither figure stands, since the database had
lost wires, as below.

The sign-off run on that database failed lvs: 134 of 119,274 nets open,
the first ``u_repair.g_candidate[0].u_candidate.g_line[59].g_term[2].g_source.sample[2]``
(``_127104_/A1 on M1 at 125.695 64.998 um does not reach _095107_/A``).
A comparison of every net's wire between 5_eco.odb and 5_trim.odb, by a
script in a scratch folder, found exactly 134 nets whose wires differ:
the nets of the 37 swapped cells. The swap runs inside an incremental
session of the global router (``global_route -start_incremental`` and
``-end_incremental``), which the swap mode needs since it stopped on
signal 11 in ``grt::GlobalRouter::addDirtyNet`` without it (runs/043),
and nothing else in the mode edits a net, so the wires were broken there
or by the swap itself; which of the two was not separated. The swap
mode's checks compare
cells and pins, not wires, so they passed. That sign-off run was stopped,
and the sign-off was made on the ECO's own database (section 5). The swap
mode of run 043 has the same fault; its result was never signed off.
``make trim`` and ``ECO_REPAIR=swap`` are not usable until the swap keeps
the wires and a check compares them.

3. What the Reroute Undid
=========================

The worst path on the rerouted block is the one that the repair had
mended, from ``u_repair.u_gather.dc_step[1]`` to
``u_repair.u_gather.dc_part_held[17]``. Its figures at SS on the clean
route (5_route.spef, read in a session of its own) and on the rerouted
block (6_final.spef, the finishing stage):

======================================  =============  ==============
``dc_step[1]`` to ``dc_part_held[17]``  Clean route    Rerouted block
======================================  =============  ==============
Launch clock at the flop                468.1 ps       472.4 ps
Capture clock at the flop               357.9 ps       373.3 ps
Data path, clock pin to D               802.7 ps       807.3 ps
Slack                                   -69.3 ps       -62.8 ps
======================================  =============  ==============

In the ECO's session the block's worst setup at SS was +2.7 ps, on the
clean route's parasitics for every net that the repair left alone and on
estimates for the 321 that it changed. The rerouted block lays every net
again, so none of the session's parasitics hold there: the data path came back 4.6 ps slower than before the repair,
and the clock nets, whose wires the whole mode takes out as well, moved
both ends. The port flops show the same: the repair had aligned them to
within 31.6 ps of the mean on the clean route's clock wires, and on the
rerouted block they lie up to 53.8 ps off (``u_decision_out.dec_data[49]``
at SS), over the sign-off's port skew of 44.4 ps. The help's figure of 7
ps for a whole reroute came from a block with few long clock nets; here it
does not hold.

The path itself is a tree skew. The launch flop hangs below four
``BUFx12`` stages of the upper tree that carry 31 to 47 fF each and take
64 to 95 ps apiece (``clkbuf_1_1_1_clk`` to ``clkbuf_6_52_0_clk``), where
the capture flop's branch takes 34 to 50 ps a stage, so the path starts
about 110 ps behind. Ten of the ECO's port-flop feeds hang on
``clknet_3_6_0_clk``, one of the launch branch's upper nets.

The ECO's reroute therefore cannot be the whole mode on this block. The
touched mode keeps every untouched wire, the clock nets among them, but it
stopped on DRT-1231 in three sessions of run 041; a whole mode that keeps
the clock nets' wires would keep the clock arrivals but still re-lay the
data nets.

4. SRAM Clock Lead
==================

The SRAM clock taps aim at a clock pin 30 ps ahead of the SRAM's wrapper
flops at FF (doc/floorplan.rst, section 8), since an SRAM input needs 50
ps of hold from its view and a wrapper flop gives 29 to 37 ps from clock
to QN at FF. ``make clock-tree`` has printed each SRAM clock pin's lead
over the mean of its wrapper flops without judging it, and now prints its
lead over the earliest of them too, on which hold binds. On run 043's tree
(``make clock-tree CLOCK_STAGES=4_1_tree``, at FF on placement estimates)
the pins were not ahead of their earliest flops:

===============================  =========  ===============================  =========
SRAM                             Lead, ps   SRAM                             Lead, ps
===============================  =========  ===============================  =========
u_cost16.u_ram_0                 10.1       u_line_store.u_ram_2             1.4
u_cost16.u_ram_1                 -3.0       u_line_store.u_ram_3             -1.8
u_cost32.u_ram_0                 0.0        u_orig_store.u_ram_a0            6.2
u_cost32.u_ram_1                 -6.4       u_orig_store.u_ram_a1            -4.4
u_cost8.u_ram_0                  7.9        u_orig_store.u_ram_b0            -21.6
u_cost8.u_ram_1                  7.9        u_orig_store.u_ram_b1            -35.1
u_line_store.u_ram_0             -2.4       u_recon_in.u_ram_0               2.3
u_line_store.u_ram_1             -32.9      u_recon_in.u_ram_1               13.4
===============================  =========  ===============================  =========

The tap climbs the tree until the net that it hangs on arrives 30 ps ahead
of one wrapper flop (the first in its list, not the earliest), and the
delay of the tap's own ``BUFx8`` and its wire comes on top. Taps with a
feed buffer beside a far driver (line store 1, original store b0 and b1)
add the feed's delay as well, which the climb allows 15 ps for. So hold
repair after the tree put 1,103 of its 4,762 buffers before SRAM inputs,
and the tree stage's report before repair had 266 SRAM inputs failing
(cts_tree.sram_hold.rpt).

A trial measured each tap after its buffer stood and hung it one buffer
level higher while it led its earliest flop by less than 20 ps, with the
tree measured again after each of up to four rounds, and with a feed
buffer beside the new driver wherever that driver lay more than 60 um from
the SRAM pin (branch ``sram-taps``, a391a0c). It ran the final revision's
tree stage at 3 threads, in a copy of the build folder, on the placement
database of the committed flow, against the committed tree stage on the
same database:

=========================================  ==================  ==================
After the tree stage, final revision       Committed taps      Measured taps
=========================================  ==================  ==================
SRAM lead over the earliest flop at FF     -20.5 to +7.2 ps    +20.2 to +47.5 ps
SRAM inputs failing hold before repair     577 (-23.6 ps)      0 (+7.3 ps)
Hold buffers (before SRAM inputs)          5,032 (1,554)       3,551 (10)
Cells                                      118,136             116,657
Utilization after the tree                 60.76%              60.38%
Registers at FF, least, mean, most         200.6, 226.3,       200.6, 227.4,
                                           287.2 ps            287.2 ps
Setup at SS after the stage                -3.1 ps             -9.8 ps
Hold at FF after the stage                 -44.8 ps            -41.1 ps
Bin density, north and south means         71.3%, 64.9%        70.7%, 63.9%
=========================================  ==================  ==================

(register and SRAM figures from ``make clock-tree`` on each 4_1_tree.odb
at FF; the rest from each stage's reports.) The committed taps reproduced
run 040's counts exactly (5,032 and 1,554) at 3 threads. Both stages ended
with hold short on one scan input (``row_done[0][42]`` of a search
engine's SATD) that hold repair could not mend; the global route stage
repairs hold again. The spread in the stage's own report counts the SRAM
pins among its sinks, so there the earlier SRAMs widen it (171.4 ps
against 111.2 ps at SS), while the registers' own spread stays at 86.6 ps
at FF. A first form of the trial hung the SRAM buffer itself on the upper
nets, with its long wire, and aimed at 30 ps; it loaded those nets and
moved the mean at SS from 375.6 to 405.6 ps, so the feed buffer is
needed.

The trial's global route was stopped after 41 minutes at 5.8 GB, since
the base revision's reroute then held 40 GB of the machine's 47. The
measured taps are not on main yet: the tree stage is shared by both
revisions, and the change rebuilds the base revision from its tree stage.

5. Sign-off
===========

``make signoff REVISION=base THREADS=12 SIGNOFF_FLAGS=--record`` ran on the
ECO's own database (5_eco.odb, ``ECO_TRIM=0``), built from 4c17f76 with
the finishing stage of d04b921, after the trimmed block's run was
stopped. It renewed runs/signoff.csv and ended::

    SIGNOFF FAIL ingot_ips_base (not signed off): 25 passed; failed: clocks;
    open: slack, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

lvs, drc, routing, ir, rtl, equiv, gatesim, corners and the 17 other
items passed. The three that did not::

    OPEN  slack        31 of 36 items passed
      fail setup/func/SS: -0.062844 ns (at least 0), u_repair.u_gather.dc_step[1]$_SDFFE_PN0P_/QN
           to u_repair.u_gather.dc_part_held[17]$_DFF_P_/D; 49 of 36997 endpoints miss, by 0.4545 ns in all
      fail hold/func/SS: -0.001174 ns (at least 0), ... to u_search.entry_tile_data[106]$_DFFE_PN_/SI
      fail hold/func/FF: -0.000106 ns (at least 0), ... to u_search.entry_line_data[28]$_DFFE_PP_/D
    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 36 pins over; worst _151048_/A 0.5229 ns (at most 0.32)
    FAIL  clocks       13 of 16 items passed
      fail port_skew/func/SS/clk: 0.053784 ns (at most 0.04444),
           u_decision_out.dec_data[49]$_DFF_P_/CLK at 0.4521, mean 0.3983; 26 of 326 port registers over

(shift mode alike; TT and FF slew 22 and 15 pins.) Against the sign-off of
run 037's bare route:

==============================  ====================  ====================
Item                            Run 037, bare route   Run 044, ECO block
==============================  ====================  ====================
Setup at SS                     -105.9 ps, 650 ends   -62.8 ps, 49 ends
Hold, worst corner              -82.1 ps at FF        -1.2 ps at SS
Slew over 320 ps at SS          512 pins              36 pins
Over capacitance                8 pins                0
Port skew at SS                 33.8 ps               53.8 ps
Static drop                     2.64%                 passes
Wire length                     1,029,660 um          1,040,650 um
==============================  ====================  ====================

The project's own checks ran after it (``make own-checks``), each with its
failing demonstration: utilization 50.39% at global placement, SLVT share
7.89% of 115,637 cells, scan shift on all eight chains and reset
simulation in both release orders pass; the clock-tree check fails on the
routed block with 29 of 333 port flops outside 30 ps (+53.8 ps at SS), as
the clocks item does. The same check gives the tree on the routed block:
clk at SS from 346.3 to 524.5 ps, mean 398.3 ps, spread 178.2 ps (at FF
245.4 ps and 142.6 ps), and SRAM clock pins from 39.9 ps after to 22.9 ps
ahead of their earliest wrapper flops at SS. signoff/pending
now carries run 044's figures for slack, electrical and clock-tree and a
row for the clocks item.

6. Left Open
============

- Setup on the base revision: the whole reroute gives back what the ECO's
  repair gained, so the ECO cannot close this block with that mode. The
  next ECO keeps the clock nets' wires, or routes only the touched nets
  where the router allows it (runs/041, 042).
- The swap mode of the ECO stage and ``make trim`` break the wires of the
  nets on the swapped cells; the swap must keep them and a check must
  compare them before either is used again.
- The tree: the launch branch of the worst paths runs through four slow
  upper stages, about 110 ps behind the capture branch (section 3), which
  is the tree's spread at work (spread 144.1 ps at SS after run 043's tree).
- The measured SRAM taps (branch ``sram-taps``) have run only through the
  final revision's tree stage; their global route and the base revision
  with them have not been run.
