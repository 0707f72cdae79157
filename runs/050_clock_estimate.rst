.. ============================================================================
.. 050_clock_estimate.rst   The tree's wire estimate against the extracted
..                          route; two tree trials
.. ============================================================================

==================================================
Run 050: Clock Wire Estimate and Two Tree Trials
==================================================

1. Result
=========

The base revision's clock units (a gate with everything behind it, or a
free leaf buffer) were timed at SS on run 048's clean route twice: on its
extracted parasitics (5_route.spef), and on the tree stage's placement
estimate with several clock wire values. The tree stage's M5 estimate
reads whole branches up to 79 ps early. A wire of 36 to 51 ohm per um
follows the extracted arrivals more closely (section 2). Two trials of the
tree stage, in a scratch copy of the flow and the build on commit 4a6f26b,
did not make the tree better (section 3). Nothing was committed to the
flow, and no layout of this run was routed.

2. Estimate Against Extraction
==============================

Each of the 619 units' mean register arrival at SS on the extracted route,
less its arrival on the placement estimate of the same database with the
clock wire given below, in ps (SRAM clock taps left out; a session of its
own for each parasitics source, scratch script):

=======================  ======  =========  ======  ======  =====  ===========
Clock wire (ohm, fF/um)  Mean    Deviation  Min     Max     Corr.  Unit spread
=======================  ======  =========  ======  ======  =====  ===========
M5, 19.3 and 0.172       +14.9   17.6       -11.3   +78.8   0.841  103.9
26 and 0.17              +3.4    15.5       -27.3   +61.1   0.881  114.6
36 and 0.17              -15.9   13.2       -52.4   +33.7   0.909  132.9
Kit, 51.4 and 0.145      -22.8   13.2       -65.8   +23.5   0.906  149.0
70 and 0.17              -83.9   18.9       -148.5  -52.7   0.902  197.2
=======================  ======  =========  ======  ======  =====  ===========

The units' spread on the extracted route is 154.6 ps. The latest units
(leaf buffers 213 to 229 and 381 to 385, 47 to 58 ps later than the M5
estimate) hang below ``clkbuf_1_1_0``, ``clkbuf_1_1_1``, ``clkbuf_3_6_0``
and ``clkbuf_4_13_0``. On the extracted route these upper nets carry 46,
34, 36 and 30 fF, against 9 to 23 fF on the early side of the root, and
their ``BUFx12`` stages take 57 to 84 ps against about 40. Most of their
extra loads are the balance's moves: the tree stage hung 1 to 36 moved
units on each of the upper nets (36 on ``clknet_4_9_0_clk``), each with
its wire to the unit.

The routed upper tree nets lie 4.3 mm on M2, 7.2 mm on M3, 11.7 mm on
M4, 8.3 mm on M5 and 2.3 mm on M6 and M7. Their guides have M1 to M3
boxes at every pin, so the lower layers are pin access; the estimate
leaves out those pieces and their vias.

3. Tree Trials
==============

Both trials ran the tree stage at 8 threads on run 048's placement.

===========================================  ===========  ===========  ===========
clk at SS, tree stage                        Run 048      Wire 36 ohm  Gates lift
===========================================  ===========  ===========  ===========
Units' means (ps)                            350.0-447.3  379.7-497.7  350.0-431.5
Registers: mean / spread (ps)                382.9/144.1  418.9/214.8  383.2/150.9
Units moved up, delayed                      109, 552     108, 548     63, 573
Hold buffers after the tree                  4,762        6,522        5,134
Setup / hold at the stage's end (ps)         -1.7/+9.3    --           -0.7/-44.8
Port flops from the mean (ps)                19.9         34.8         39.3
Global route: mean / spread (ps)             417.5/168.8  not run      421.2/218.6
===========================================  ===========  ===========  ===========

* Wire 36 ohm: the tree built and balanced on a clock wire of 36 ohm and
  0.17 fF per um, with the balance target raised from 370 to 400 ps for
  the estimate's offset. The late gated units could not move high enough,
  and the stage's own figures are worse on every count. Its global route
  was stopped.
* Gates lift: each clock gate drove its subtree's second level itself
  where the subtree's first buffer drove at most eight loads (130 of 144
  gates), which takes one buffer stage out of those units. The units'
  range narrowed by 16 ps and the balance moved 46 fewer units, but on the
  global route's wires the spread rose to 218.6 ps (latest register 573.7
  ps), against run 048's 168.8. The stage was stopped after its first
  global route.

4. Next
=======

The balance's moves load the upper nets, which the estimate does not
follow; a move that leaves the upper net with a stub (as the final
revision's ``clock_move_at_tap`` does) needs a strong driver and repeaters
on its long wire (runs/040, section 4). Neither trial is kept.
