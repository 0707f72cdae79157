.. ============================================================================
.. spec.rst   Ingot-IPS specification and plan
.. ============================================================================

==============================
Ingot-IPS Specification
==============================

1. Design
=========

Ingot-IPS is the HEVC intra partition search engine of the encoder SoC. For
every 64x64 CTU it chooses the luma quadtree (64x64 down to 8x8) and one intra
mode for each coding unit, from the upper 8 bits of Main10 samples. It is one
flat block on ASAP7 at 1.125 GHz with about 101,500 standard cells (base
revision, 110,000 in the final revision) and 16 SRAM macros. The SoC carries two engines, which together cover 7680x4320 at 60
frames a second.

Two revisions are built from one source tree, in one outline with the same
pins. The base revision rates modes with fixed bit estimates. The final
revision rates them with the most-probable-mode (MPM) rate of the standard,
in the compare tree and in the repair. Where this document does not name a
revision, the text applies to both.

A CTU passes through three overlapped phases, listed in the table below.

========  ====================================================================  =================
Phase     Work                                                                  Cycles per CTU
========  ====================================================================  =================
Search    Three depth engines (8x8, 16x16, 32x32) predict every unit of their   1,792 at 16 lanes
          size in seven modes, from original neighbours and from the            3,584 at 8 lanes
          reconstructed line above the CTU, and cost each 4x4 tile by
          Hadamard SATD
Compare   The compare tree picks each unit's mode and each node's split         about 80 (base)
                                                                                about 345 (final)
Repair    Every chosen unit is costed again from reconstructed neighbours in    up to 4,096
          three candidate modes, and its final mode is sent out
========  ====================================================================  =================

The search of CTU n+1 runs during the repair of CTU n. The sizing parameter
``LANES`` (8 or 16) sets the samples that each depth engine costs per cycle.
The final revision's compare is the longer because it rates one unit every
four cycles. Neither compare length depends on ``LANES`` (runs/047).

2. Samples, Tiles and Coding Order
==================================

2.1 Tiles
---------

Every stream carries one 4x4 tile of 8-bit samples per 128-bit beat. Sample
(i, j) of a tile, at column i and row j, occupies bits ``8*(4*j+i)+7`` down to
``8*(4*j+i)``.

2.2 Z-order
-----------

Tiles of a CTU are numbered 0 to 255 in z-order. Tile t lies at CTU position
(4*tx, 4*ty), where tx takes the even bits of t and ty the odd bits::

    tx = t[0] + 2*t[2] + 4*t[4] + 8*t[6]
    ty = t[1] + 2*t[3] + 4*t[5] + 8*t[7]

A unit of size N (8, 16, 32 or 64) at CTU position (x, y) is aligned to N and
covers the (N/4)^2 consecutive tiles that start at its top-left tile. Units of
one size are numbered in z-order in the same way (unit index u of size N lies
at x = N*ux, y = N*uy with ux and uy taken from the even and odd bits of u).

CTUs of a picture are coded in raster order. Every stream (pixels, search,
repair, decisions, reconstructed samples) follows raster order of CTUs and
z-order inside a CTU.

2.3 Picture geometry
--------------------

Picture width W and height H are multiples of 8, from 8 to 7,680 and from 8 to
8,184. The picture holds Wc = ceil(W/64) by Hc = ceil(H/64) CTUs. CTU (cx, cy)
covers picture samples (64*cx + x, 64*cy + y) for x and y from 0 to 63. The
fetch unit pads a CTU that crosses the right or bottom edge to a whole CTU.
Samples outside the picture are never available as reference samples, and
their values never reach a decision.

A node or unit of size S at CTU position (x, y) is:

* inside, when 64*cx + x + S <= W and 64*cy + y + S <= H;
* outside, when 64*cx + x >= W or 64*cy + y >= H;
* crossing, otherwise.

An 8x8 unit is always inside or outside, since W and H are multiples of 8.

3. Search
=========

3.1 Units and modes
-------------------

The 8x8 engine predicts all 64 8x8 units of the CTU, the 16x16 engine all 16
16x16 units and the 32x32 engine all four 32x32 units. Each unit is predicted
in seven modes, given here with their index in the cost word:

=====  =======  ==========================
Index  Mode     Name
=====  =======  ==========================
0      0        planar
1      1        DC
2      2        angular, diagonal down-left
3      10       angular, horizontal
4      18       angular, diagonal down-right
5      26       angular, vertical
6      34       angular, diagonal up-right
=====  =======  ==========================

The 64x64 unit is predicted as four 32x32 blocks, as the standard does for a
64x64 coding unit with 32x32 transforms. Its cost in each mode is therefore
the sum of the costs of the four 32x32 units in that mode.

3.2 Reference samples
---------------------

A unit of size N at CTU position (x, y) has 4N+1 reference samples, held in
scan order in an array R[0..4N]::

    R[k]          = p(x-1, y+2N-1-k)     for k = 0 .. 2N-1    (below-left, then left, bottom up)
    R[2N]         = p(x-1, y-1)                                 (corner)
    R[2N+1+k]     = p(x+k, y-1)          for k = 0 .. 2N-1    (above, then above-right)

p(a, b) is the sample at CTU position (a, b); a or b may be -1 or reach into
a neighbouring CTU. In the search, p is taken as follows:

* inside the current CTU (0 <= a, b <= 63): the original sample;
* in the row above the CTU (b = -1): the reconstructed bottom line of the CTU
  row above, read from the line store at picture column 64*cx + a, for a from
  0 to 95; the corner sample at a = -1 comes from the corner register (6.3);
* in the column left of the CTU (a = -1, b >= 0): the original right column of
  the previous CTU (CTU cx-1 of the same row).

3.3 Availability
----------------

Availability is decided for each reference sample as the standard decides it
for a prediction block in z-scan order. A sample is available when it lies
inside the picture and its coding block precedes the unit in coding order.
For an aligned unit the rule reduces to the table below, where each group is
available or not as a whole except for the picture edge, which is applied per
sample (it only ever cuts at multiples of 8).

==============  ======================================================================
Group           Available when
==============  ======================================================================
left            x > 0, or cx > 0
below-left      (x > 0 and the N-block at (x-N, y+N) precedes (x, y) in z-order, and
                y+N < 64), or (x = 0 and cx > 0 and y+N < 64); and picture row < H
corner          (x > 0 or cx > 0) and (y > 0 or cy > 0)
above           y > 0, or cy > 0
above-right     (y > 0 and x+N < 64 and the N-block at (x+N, y-N) precedes (x, y)),
                or (y = 0 and cy > 0); and picture column < W
==============  ======================================================================

N-blocks are compared by their index in the z-order of N-blocks. In every
group the per-sample test against W and H also applies (a sample at picture
column >= W or row >= H is unavailable).

3.4 Substitution
----------------

Unavailable samples are substituted as the standard does. When no sample of R
is available, every R[k] is 128. Otherwise let f be the lowest index of an
available sample. R[k] for k < f takes R[f], and every unavailable R[k] for
k > f takes R[k-1], in increasing k. No smoothing filter is applied to the
reference, and no boundary filter is applied to DC, horizontal or vertical
predictions. The prediction is therefore an estimate of the one that the
transform block forms.

3.5 Prediction
--------------

With N = 2^n, left(j) = R[2N-1-j] for j = 0 .. 2N-1, top(i) = R[2N+1+i] for
i = 0 .. 2N-1 and corner = R[2N], the predicted sample at unit position (i, j)
is:

Planar::

    pred = ((N-1-i)*left(j) + (i+1)*top(N) + (N-1-j)*top(i) + (j+1)*left(N) + N) >> (n+1)

DC::

    dc   = (sum of top(i) for i < N + sum of left(j) for j < N + N) >> (n+1)
    pred = dc

Angular, for a mode m from 2 to 34 with angle A and inverse angle B from the
standard's tables:

===========  ======================================================================
Modes        A
===========  ======================================================================
2 .. 10      32, 26, 21, 17, 13, 9, 5, 2, 0
11 .. 18     -2, -5, -9, -13, -17, -21, -26, -32
19 .. 26     -26, -21, -17, -13, -9, -5, -2, 0
27 .. 34     2, 5, 9, 13, 17, 21, 26, 32
===========  ======================================================================

B is -4096, -1638, -910, -630, -482, -390, -315 and -256 for A = -2, -5, -9,
-13, -17, -21, -26 and -32.

For m >= 18 (vertical class) the main reference is ref[k] = R[2N+k] for k = 0
to N (ref[0] is the corner, ref[k] = top(k-1)). When A < 0 and
(N*A) >> 5 < -1, ref[k] = left(-1 + ((k*B + 128) >> 8)) for k = (N*A) >> 5
.. -1, where left(-1) means the corner. When A >= 0, ref[k] = top(k-1) for
k = N+1 .. 2N. Then, for unit position (i, j)::

    idx  = ((j+1)*A) >> 5
    frac = ((j+1)*A) & 31
    pred = frac ? ((32-frac)*ref[i+idx+1] + frac*ref[i+idx+2] + 16) >> 5 : ref[i+idx+1]

For m < 18 (horizontal class) the same is done with left and top exchanged:
ref[k] = corner for k = 0 and left(k-1) for k = 1 .. N. When A < 0 and
(N*A) >> 5 < -1, ref[k] = top(-1 + ((k*B + 128) >> 8)) for k = (N*A) >> 5
.. -1, where top(-1) means the corner. When A >= 0, ref[k] = left(k-1) for
k = N+1 .. 2N. Then::

    idx  = ((i+1)*A) >> 5
    frac = ((i+1)*A) & 31
    pred = frac ? ((32-frac)*ref[j+idx+1] + frac*ref[j+idx+2] + 16) >> 5 : ref[j+idx+1]

The shifts are arithmetic. The five angular modes of the search have A = 0
or A = +-32, so they reduce to copies of reference samples.

3.6 Tile cost
-------------

The residual of a tile is d(i, j) = original - prediction (9-bit signed). Its
cost is the 4x4 Hadamard SATD::

    H    = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]
    M    = H * d * H
    satd = (sum of |M(i, j)| + 1) >> 1

satd is at most 8,160 (13 bits). The order of the Hadamard rows does not
change the result.

3.7 Unit costs and the combination tree
---------------------------------------

The cost of a unit in a mode is the sum of the satd of its tiles in that mode.
The combination tree sums the 32x32 costs of a CTU into the 64x64 cost, mode
by mode. Costs fit in 24 bits at every size (the 64x64 maximum is 2,088,960).

Each engine keeps a best-candidate register. As the seven costs of a finished
unit leave the accumulator, each is rated::

    J(m) = cost(m) + lambda * bits(m)

and the register keeps the lowest J, ties going to the lower index. It
compares and replaces in one cycle, so the costs of consecutive units stream
back to back. In the base revision bits(m) is BITS_PLANAR for planar,
BITS_DC for DC and BITS_ANGULAR for every angular mode (7.2). The 32x32
engine does the same for the 64x64 unit.

3.8 Cost word
-------------

Each engine writes one 256-bit word per unit into its cost bank, at the unit
index (the 32x32 bank holds the 64x64 word at address 4). The layout is:

===========  ==================================================
Bits         Field
===========  ==================================================
24m+23:24m   cost in mode index m, for m = 0 .. 6
170:168      best mode index
171          0
195:172      best J
255:196      0
===========  ==================================================

4. Compare Tree
===============

4.1 Base revision
-----------------

The compare tree takes the cost words of a CTU and decides the quadtree from
the 8x8 level up, in z-order. Each unit's best mode and best J come from its
cost word. For a node of size S (16, 32 or 64):

* outside: no decision, and its J counts as 0;
* crossing: split (forced), and its J is the sum of its children's J;
* inside: with Ju its unit's best J and Js the sum of its four children's J,
  it is split when Js < Ju. Its J is the lower of the two (Ju on a tie).

An 8x8 node is never split, and its J is its unit's best J when it is inside
and 0 when it is outside. J values fit in 24 bits.

The result for each CTU is a map of split flags (one for the 64x64 node, four
32x32, sixteen 16x16), the best mode index of every unit and the inside flag
of every 8x8 block. The chosen units are the inside or crossing nodes that are
not split, and the inside 8x8 units under split 16x16 nodes. They form a
legal quadtree of the picture area of the CTU.

4.2 Final revision
------------------

The final revision rates every candidate with the MPM rate before the mode and
split compares, so the compare tree chooses modes itself from the seven costs.
It keeps a map of 64 entries, one mode per 8x8 block, and works through the
nodes in the same order:

1. For each unit, take the left mode A from the map entry of the block that
   holds sample (x-1, y+N-1), and the above mode B from the entry of the block
   that holds (x+N-1, y-1). A is DC when x = 0 and cx = 0 (picture edge). B is
   DC when y = 0, because the above unit lies in another CTU row. For x = 0
   and cx > 0, A comes from the previous CTU's map column 7, which is kept
   (eight entries) from its compare.
2. Form the three MPMs as the standard does. When A = B: {0, 1, 26} if A < 2,
   else {A, 2 + ((A+29) mod 32), 2 + ((A-1) mod 32)}. Otherwise {A, B, C}
   with C planar when neither is planar, else DC when neither is DC, else 26.
3. Rate each of the seven modes: bits = 2 for MPM 0, 3 for MPM 1 or 2, and 6
   for any other mode. J(m) = cost(m) + lambda * bits. The best mode is the
   lowest J, ties to the lower index.
4. Write each 8x8 unit's mode into its map entry as soon as it is decided,
   so the next unit in z-order reads it. After the four 8x8 units of a 16x16
   node, rate the 16x16 unit from the map, decide the split as in 4.1, and
   when the node is not split write its mode into its four entries. Do the
   same at 32x32 and 64x64.

The map entries that a unit reads are therefore the modes decided so far,
before repair.

5. Repair
=========

5.1 Candidates
--------------

For each chosen unit, in coding order, the repair costs three candidate
modes from reconstructed neighbours and sends the best one out. With w the
mode chosen by the compare tree:

====================  =============================================
Winner w              Candidates, in tie order
====================  =============================================
planar (0)            0, 1, 26
DC (1)                1, 0, 26
angular 2 .. 34       w, then the two of 2 + ((w+29) mod 32) and
                      2 + ((w-1) mod 32) in increasing mode order
====================  =============================================

Winners 2 and 34 therefore both have the candidates 3 and 33, as in the
standard's MPM derivation.

5.2 Reference samples
---------------------

The reference array R of 3.2 is formed with p taken as follows, and with the
same availability and substitution rules (3.3, 3.4):

* inside the current CTU: the reconstructed sample, as returned on the rec
  port;
* in the row above the CTU: the line store, as in the search, with the corner
  from the corner register;
* in the column left of the CTU: the reconstructed right column of the
  previous CTU.

A 64x64 unit is repaired as four 32x32 blocks in z-order, with the same
candidates. Reference samples that lie inside the 64x64 unit itself take the
original samples, because the unit's reconstruction does not exist until its
decision is sent.

5.3 Rate, choice and cost
-------------------------

For each candidate c the repair sums the satd (3.6) of every tile of the unit
(all four blocks of a 64x64 unit) and rates it::

    Jr(c) = sum of satd + lambda * bits(c)

In the base revision bits(c) is the bit estimate of 3.7. In the final revision
it is the MPM rate of 4.2, computed from final modes: A and B come from a
64-entry map of the final modes sent so far in this CTU, the previous CTU's
final modes in column 7 for x = 0, DC at the picture's left edge, and DC for
y = 0. The final mode is the candidate with the lowest Jr, ties in the order
of 5.1. Jr of that candidate is the unit's final cost.

Units that are outside the picture are neither repaired nor sent, and their
tiles are released at once.

6. CTU Flow and Shared Resources
================================

6.1 Normal operation
--------------------

The pixel port writes each CTU into one of two original buffers, alternating
by CTU. Once a CTU is complete, the previous search has ended and the line
store holds the rows it needs, its search starts. The compare tree follows
the search. The repair of a CTU starts once its compare is done and the
previous repair has ended. Cost banks and compare maps alternate by CTU in the
same way as the original buffers.

The engines and the repair are timed so that a sustained run of detailed CTUs
(every CTU split to 8x8) in pictures at least three CTUs wide completes one
CTU every 4,096 cycles or fewer on average, with the transform block
returning each unit's last reconstructed beat 40 cycles after accepting its
decision. In narrower pictures the search of each row's first CTU waits for
the line store (6.3). The average interval from the second CTU row on, in
``clk`` cycles at 8 lanes with pixels offered back to back and ``dec_ready``
held at 1, is given below (runs/047).

==================  ======  ======
Picture width       Base    Final
==================  ======  ======
One CTU             7,112   7,377
Two CTUs            5,411   5,676
==================  ======  ======

After flat CTUs a detailed CTU can take longer alone, because only two
original buffers exist. That longest interval is measured and stated for
integration, but is not bound.

6.2 Configuration per CTU
-------------------------

At the acceptance of the first beat of a CTU, the CTU takes a snapshot of
LAMBDA and the bit estimates, its position (cx, cy) and the picture size, and
carries it through its search, compare and repair. Picture width and height
are taken from the configuration at the first beat of a picture, so every CTU
of a picture carries the same size even when a new picture of another size is
already being received.

A picture starts at a beat 0 with ``pix_first`` set, or at the beat 0 that
follows the last CTU of a picture (the same size is then used again).
``pix_first`` on any other beat is ignored.

6.3 Line store
--------------

The line store holds the reconstructed bottom row of the CTU row above, one
sample per picture column, 8,192 columns. After all reconstructed beats of a
CTU have been accepted, its bottom row is copied from the reconstructed store
into the line store, except for CTUs of the last row of the picture.

The search of CTU (cx, cy) with cy > 0 waits until the bottom rows of CTUs
(cx, cy-1) and, when cx < Wc-1, (cx+1, cy-1) have been written. This matters
only in pictures one or two CTUs wide, where the last CTU of the row above is
still in repair when the search of a row's first CTU could start.

The above-left corner of a CTU (picture column 64*cx - 1 of the row above) is
overwritten by the bottom-row copy of the previous CTU. The previous CTU's
search reads that sample as column 63 of its own above row, and it is kept in
the corner register for the next CTU.

6.4 Resources that requests can meet on
---------------------------------------

Each shared resource and its rule are listed in the table below.

=========================  ===========================================  ===========================================
Resource                   Requests that meet                           Rule
=========================  ===========================================  ===========================================
Original buffer            Repair reads of CTU n and pixel writes of    A tile is written only after the repair
                           CTU n+2                                      has finished every unit that contains it.
                                                                        Repair reads win a macro port and the
                                                                        pixel write waits.
Line store, above rows     Search of CTU n and the bottom-row copies    The search waits for both CTUs above
                           of the CTUs above it                         (6.3).
Line store, corner         Bottom-row copy of CTU n-1 and the corner    The corner comes from the corner register.
                           of CTU n
Line store port            Search reads, repair reads and copy writes   Fixed priority in that order. No request
                                                                        changes what another reads.
Left column                CTU n's own tiles and CTU n-1's right        The search keeps the corners of the left
                           column, which CTU n still needs (sample      column in a second register set loaded at
                           (63,31) before unit 32)                      the CTU start. The repair reads CTU n-1's
                                                                        edges from the other parity of the
                                                                        reconstructed store.
Cost banks                 Search of CTU n+1 and compare of CTU n       Bank chosen by CTU parity, never shared.
Reconstructed store        Edge record writes (beats and 64x64          Writes first, then repair reads, then copy
                           originals), repair reads and the bottom-row  reads. Records are kept per CTU parity, so
                           copy of CTU n                                CTU n+1 never writes what the copy of CTU
                                                                        n reads. Beats of CTU n+2 that reach row
                                                                        63, and a 64x64 unit of CTU n+2, wait for
                                                                        that copy.
Configuration              Ring commit during a CTU                     Taken only at a CTU's first beat (lambda,
                                                                        bits) or at a picture's first beat
                                                                        (width, height).
=========================  ===========================================  ===========================================

7. Configuration
================

7.1 Ring
--------

The configuration is written over a daisy-chained register ring on
``ring_clk``. Each node holds staging registers, written by ring words
addressed to it, and committed registers, loaded from the staging registers by
a write to COMMIT. Only committed values reach the core. The ring word format,
forwarding and read-back are given in the interface document.

7.2 Registers
-------------

The registers are listed in the table below. Reads of staging registers
return the staging value, and reads at the committed addresses return the
committed value.

=======  =========  ============  =====  ======================================
Address  Committed  Name          Reset  Field
=======  =========  ============  =====  ======================================
0x00     0x10       LAMBDA        16     [7:0] lambda
0x01     0x11       BITS_PLANAR   3      [3:0] bit estimate of planar
0x02     0x12       BITS_DC       3      [3:0] bit estimate of DC
0x03     0x13       BITS_ANG      5      [3:0] bit estimate of angular modes
0x04     0x14       PIC_WIDTH     1920   [12:3] width / 8
0x05     0x15       PIC_HEIGHT    1080   [12:3] height / 8
0x06     --         COMMIT        --     any write commits; reads 0
=======  =========  ============  =====  ======================================

Bits outside the fields read 0 and ignore writes. A width or height of 0 is
taken as 8.

7.3 Crossing into the core
--------------------------

Each commit, and the release of the ring reset, flips a toggle. The toggle is
synchronized into the core by two flops. When the synchronized toggle
changes, the core loads all committed registers at once (a qualified
crossing), which is safe because the committed values only change together
with the toggle and the next commit is at least one ring cycle later. After
its own reset the core loads the configuration once and accepts no pixel beat
until it has. Nothing crosses from the core to the ring.

8. Clocks and Resets
====================

``clk`` (1.125 GHz, 888.8 ps) clocks everything but the ring node, which runs
on ``ring_clk`` (100 MHz). The two are asynchronous. Each domain has an
active-low reset, synchronized by two flops and then used synchronously,
because no ASAP7 scan flop has an asynchronous reset. While a synchronized
reset is asserted, every functional clock gate of its domain is enabled from
the second cycle of the reset on, so that gated flops are reset too.

Clock gates sit early in the clock tree, so the enable of each gate comes
from a flop that is loaded a cycle ahead. The reset enters that flop with the
next value, which opens the gate one cycle after the reset is asserted and
keeps it open for one cycle after the release. In that extra cycle no valid
flag is set, so the gated flops take only data that is not read. Gates whose
enable follows a port, a synchronizer or another unit in the same cycle take
their reset term from a flop copy of the reset, with the same delay.

A reset of the core alone (``rst_n``) drops every CTU in flight. The SoC
applies ``rst_n`` to the fetch unit and the transform block as well, so no
stream is left half-transferred. The ring keeps its registers. After the
release the core reloads the committed configuration, and then discards pixel
beats until one with ``pix_first``.

``ring_clk`` may stop while no ring word or ring reset is in progress. The
core keeps its configuration and reloads the committed values after its own
reset.

A reset of the ring alone (``ring_rst_n``) returns the staging and committed
registers to their reset values and flips the toggle at its release. The core
samples the pin through a two-flop synchronizer of its own. While the pin is
low, the core keeps its copy of the configuration and holds ``pix_ready`` at
0, so a CTU whose beats are being transferred waits and no new CTU starts.
After the release the core loads the reset values, and the toggle reloads
them once the ring's own synchronizer has released. CTUs that have already
taken their snapshot keep it. The next picture that starts with ``pix_first``
takes the new size, and a picture that starts without it keeps the old size.

While a domain is in reset, and until its synchronizer releases, its ports
accept nothing: ``pix_ready``, ``rec_ready`` and ``dec_valid`` are 0, and the
ring forwards nothing. The port flops enter and leave reset together with the
logic behind them (interface 2.5).

``rst_n`` must be held low for at least 4 ``clk`` cycles and ``ring_rst_n``
for at least 4 ``ring_clk`` cycles, so that the synchronized reset lasts at
least two cycles and every clock gate is open in the second of them. A
shorter pulse may be missed.

At power-up both pins must be low, ``ring_rst_n`` falling no later than
``rst_n`` rises, and either pin can then be released first. The ring's
registers are undefined until its synchronized reset has acted, which a pulse
of 4 ``ring_clk`` cycles ensures before the pin rises. The core takes its
configuration as valid only after a load that follows the pin's release, so
``pix_ready`` stays 0 until the configuration is defined, whichever pin rises
first.

8.1 Clock gate activity
-----------------------

Every clock gate opens only for the work listed below, so that its edges can
be counted against the traffic at the ports. An edge is a rising edge of
``clk`` that the gate passes. The counts hold for 8 lanes in both revisions.
When ``rst_n`` is held low for L cycles (L >= 4), every gate is open on each
of the L edges from the fourth edge at which ``rst_n`` is low through the
third edge after its release, as the reset terms above require. These edges
are left out of the counts below.

The gates of the search and the compare open a fixed number of times for
every CTU searched, whatever its content, position or stalls, as given in
the table below.

=============================================  ==========================  ===============
Gate                                           Instances                   Edges per CTU
=============================================  ==========================  ===============
Tile data register (``u_ctu_control``)         ``u_tile_gate``             256
Item data and total (``u_search``)             ``u_data_gate``             268
                                               ``u_total_gate``            256
Store columns 0 and 1, each                    ``u_gate``, segment gate    3
Store column 2                                 ``u_gate``, segment gate    1
Store pending edges, each of 8 + 4             bottom, right               7, 4
Store rows, each of 2                          ``u_gate``                  2
Store corners                                  line, left, inner           1 each
Engine clock                                   8x8, 16x16, 32x32 engine    3,609, 3,609, 3,616
SATD halves and cost sum, each engine          upper, lower, sum           1,792 each
Best cost                                      8x8, 16x16, 32x32 engine    448, 112, 35
CTU sum (32x32 engine)                         ``u_ctu_sum_gate``          35
Reference first register, each engine          ``u_first_gate``            769
Reference latch, planar and term registers     each engine                 512 each
Reference resolve and window registers         each engine                 1,280, 1,536
Sibling registers (8x8 engine), each of 3      first, second, right        16, 16, 32
Sibling registers (16x16 engine), each of 6    first, second, right        4, 4, 8
Compare map of the CTU's parity                8x8, 16x16, 32x32, 64x64    64, 16, 4, 1
=============================================  ==========================  ===============

The other gates follow the traffic of the ports and of the repair, as given
in the table below. A CTU is copied when it lies above the last CTU row of
its picture (6.3).

=============================================  ===============================================================
Gate                                           Open
=============================================  ===============================================================
Pixel beat (``u_pixel_in.u_beat_gate``)        once per beat accepted on the pixel port
Pixel even beat (``u_even_gate``)              once per even beat of a CTU taken (128 per CTU)
Pending queue entries, 8                       once per decision accepted, in turn, so all 8 together open
                                               once per decision
Reconstructed column and row stages            each once per 8x8 block received (every fourth beat)
Reconstructed originals, column, row, high     each 15 times per 64x64 unit, for the blocks of its
                                               column 3 and row 3
Line copy (``u_copy_gate``)                    8 times per CTU copied
Repair held tile (``u_held_gate``)             once per first-tile prefetch, at most once per decision plus
                                               once per CTU
Repair candidates, 3                           on the same edges as each other, while a unit is costed
Gather groups, 8 top and 8 left, and corner    on each landing of an edge record on the group (timing-bound,
                                               no fixed count)
Configuration load (``u_config_sync``)         once per configuration load (no fixed count)
=============================================  ===============================================================

8.2 SRAM enable activity
------------------------

Each SRAM wrapper's ``enable`` is asserted only for the accesses in the table
below. The counts add up the macros of each store.

=====================  ==============================================  ==============================================
Store                  Writes                                          Reads
=====================  ==============================================  ==============================================
8x8 cost bank          64 per CTU (search)                             64 per CTU (compare)
16x16 cost bank        16 per CTU                                      16 per CTU
32x32 cost bank        5 per CTU                                       5 per CTU
Original buffers       one per pair of beats taken                     256 per CTU (search), and between one and two
                                                                       per tile of each unit sent (repair)
Line store             8 per CTU copied                                at most 64 per CTU (12 by the search, the rest
                                                                       by the repair of the top units)
Reconstructed store    one per 8x8 block received, and 15 per 64x64    repair and copy reads (no fixed count)
                       unit for its originals
=====================  ==============================================  ==============================================

9. Transform Block
==================

The transform block accepts decisions, reconstructs each unit and returns its
reconstructed samples on the rec port as the unit's tiles in z-order. It
returns nothing for units outside the picture, which are never sent. Its
reconstruction is assumed to complete a unit's last beat within 40 cycles of
accepting the unit's decision. The testbench's stand-in forms the
reconstructed sample at picture position (X, Y) of a unit whose final mode is
f as::

    rec = orig XOR ((X + 2*Y + f) mod 8)

10. Timing Budget
=================

10.1 Cycle
----------

The core period in the SDC is 888.8 ps. The budget of one register-to-register
path at SS, 0.63 V and 100 C, with every flop a scan flop, is given below.

===================================================  ======
Item                                                 ps
===================================================  ======
Period                                               888.8
Setup uncertainty                                    27
Skew allowance                                       30
Clock-path OCV, 5% of 250 ps unshared on each side   25
Clock to QN, derated                                 90
Setup                                                25
Logic and wire, derated by 5%                        692
Logic and wire at nominal delay                      660
===================================================  ======

On the routed block of run 044 (its ECO's rerouted database, ``make
clock-tree``), the core clock reaches the registers at a mean of 398.3 ps
at SS, with a spread of 178.2 ps between the earliest (346.3 ps) and the
latest (524.5 ps) register; at FF the mean is 245.4 ps and the spread
142.6 ps. After the tree stage of run 043, whose tree run 044 keeps, the
spread was 144.1 ps at SS on placement estimates. Only the root buffer and the first levels, about 80
ps, are shared by every pair of registers, so about 320 ps of a path's
clock is unshared at the mean and up to about 445 ps at the latest
register. The 5% derate on each side then costs 32 to 44 ps, 7 to 19 ps
over the budget above. The 30 ps skew allowance holds between registers of
one leaf or neighbouring leaves, but not between branches at the ends of
the spread, whose paths carry the difference as skew in the timing of the
layout: the worst setup path of run 044 starts 99 ps behind its capture
flop (runs/044, section 3).

Slack on a path that starts or ends at an SRAM macro is an estimate, because
the two SRAM timing views hold only the typical corner (0.7 V, 25 C). The
constraints derate their delays by 10% (1.10 late, 0.90 early), while the
kit's own flops are about 1.4 times slower at SS than at TT.

Synthesis targets 540 ps of logic per stage, leaving about 120 ps for
placement and wire. Buses that run the length of the strip (the original
broadcast, the cost words and the ring) have a register at each end.

10.2 Repair latency
-------------------

The repair latency of an 8x8 unit is counted in ``clk`` cycles from the edge
that accepts the last ``rec_*`` beat holding one of its reference samples,
or the previous decision, whichever is later, to the first edge at which its
decision is valid. It must not exceed 24 cycles. Decisions leave in coding
order, so a unit whose neighbours arrived long before must still wait for the
units ahead of it. The planned pipeline is given below.

==================================================  ======
Step                                                Cycles
==================================================  ======
``rec_*`` input flop                                1
Edge record written, block ready                    1
Reference gather and substitution                   2
Prediction of a tile for the three candidates       2
SATD pipeline                                       5
Four tiles of the unit and their sum                4
Rate add and three-way compare                      2
Decision register to the port                       1
Total                                               18
==================================================  ======

The first unit of a CTU also waits for the search and compare of its own
CTU. The bound holds it from the reference end of that compare, the latest
cycle at which a design at 16 lanes ends it, and the unit is exempt where
the later of the two events above comes before the reference end. The
reference end follows the latest of three events at the ports by 1,915
cycles in the base revision and 2,180 in the final revision:

* the edge that accepts the CTU's last ``pix_*`` beat;
* the reference end of the previous CTU, since the last core reset;
* below CTU row 0, 152 cycles after the edge that accepts the last
  ``rec_*`` beat of each CTU above whose bottom row the search reads (6.3),
  the longest bottom-row copy into the line store that the priorities of
  6.4 allow.

The copy moves the edge records of the CTU's eight bottom 8x8 blocks, each
read from the reconstructed store and then written to the line store, in
32 cycles when nothing else uses either store. It has the lowest priority
at both (6.4). Each of its eight reads waits at most 13 cycles and each of
its eight writes at most 2:

* A read waits while its macro takes a record write or a repair read. The
  repair's gather reads a macro through one of its two lanes, at most nine
  records for a prediction block, and none after the block's references
  are held until the gather of the next block. While a copy runs, record
  writes come at least four cycles apart: either beats of later CTUs, one
  write for four beats, or the original records of a 64x64 unit of the
  next CTU, one for four tiles, written before that unit's decision and so
  while no beat arrives. A macro is therefore busy for at most 13 cycles in
  a row, nine reads and four writes.
* A write waits while its line store macro takes a search read or a repair
  read. Each of the two reads consecutive words, one macro after the next,
  so a macro is busy for at most 2 cycles in a row.

The longest copy in the bench runs takes 33 cycles at 8 lanes and 34 in a
trial at 16, and 37 in 3,000 timing variants of the bench's cases at 16
lanes, in which no read of a copy waited more than 2 cycles (runs/052).

The cycles from the latest event to the reference end are given below
(runs/049, measured at ``LANES`` 16; the compare as in runs/047).

=================================================  ======  ======
Step                                               Base    Final
=================================================  ======  ======
Search slot and line load                          19      19
Search of 256 tiles, seven items a tile            1,792   1,792
Drain                                              24      24
Compare                                            78      343
Hand-over to the repair                            2       2
Total                                              1,915   2,180
=================================================  ======  ======

The rule is checked at the ports. Where the compare was the last thing that
it waited for, the first unit comes about 21 cycles after the reference end
at 16 lanes. In sustained operation (detailed CTUs in pictures at least
three CTUs wide, pixels offered in every cycle, ``dec_ready`` at 1 and the
transform block's 40 cycles), the previous CTU's repair of about 3,330
cycles ends after the reference end, so every first unit is held to the
bound. The CTUs above end their repair before the previous CTU's repair
starts there, so their last beats come more than 3,000 cycles before the
previous decision, more than the copy and the compare that follow them.

At 16 lanes the bound is missed by one cycle for a first unit that the
rule holds. Such a unit takes 25 cycles where one of its reads of
the reconstructed store meets the record write of the previous CTU's last
unit, whose beats come back in the cycles after its decision: the write
goes first (6.4) and the read waits a cycle. Below CTU row 0 the unit also
reads the line store and takes 24 cycles without that wait, so it has no
cycle to spare. In a trial of the top-level testbench at 16 lanes the
twelve bench runs give at most 24 cycles for such a unit, and a case with
``dec_ready`` held for 1,200 cycles after each CTU's first decision gives
25 in both revisions, as do 11 of 3,000 timing variants and none more
(runs/052).

At 8 lanes the bound is missed by far. The search of a CTU takes 3,584
cycles there, so its compare ends up to 1,791 cycles after the reference
end, and a first unit held by the rule waits up to 1,816 cycles (25 after
the compare's end, as at 16 lanes).
The repair of a CTU starts only after its compare (6.1). In sustained
operation, the search, drain and compare at 8 lanes (about 3,690 cycles in
the base revision, 3,950 in the final) outlast the repair of a detailed CTU
(about 3,330 cycles), so the first unit of every CTU waits for them. The
measured figures are given below in ``clk`` cycles (runs/049 and runs/052).

=================================================  ======  ======  =====
Figure                                             Base    Final   Bound
=================================================  ======  ======  =====
Every 8x8 unit but a CTU's first, all bench runs   17      17      24
First unit of a CTU, bench run ``workload``        399     664     24
First unit of a CTU, all bench runs                1,679   1,805   24
First unit of a CTU, any input, by the rule        1,816   1,816   24
First unit of a CTU, 16 lanes, trial case          25      25      24
First unit of a CTU, repair unit bench ``stalls``  25      --      24
=================================================  ======  ======  =====

The longest first unit of all bench runs comes in ``narrow`` (base) and in
``core_reset`` (final). The cell estimate and the utilization targets set
``LANES`` to 8 (runs/004). The misses are listed in signoff/pending.

The repair's unit testbench holds every 8x8 unit to the bound, counting
the first unit of a CTU from a third event as well, the delivery of its
CTU's compare result (``ctu_start``). Under stress the first unit also
waits there for above-row reads that the line store port gives to the
search first (6.4).

10.3 Interval
-------------

A detailed CTU has 64 8x8 units. With the transform block's 40 cycles and
the repair's pipeline, each unit takes about 52 cycles, or about 3,330 a
CTU. At 16 lanes the search of the next CTU, its drain and its compare
(1,915 cycles in the base revision and 2,180 in the final revision from its
last pixel beat, 10.2) fit inside that repair. At 8 lanes the search, its drain
and the compare take about 3,690 cycles (base) and 3,950 (final), so they
set the sustained interval: 3,708 and 3,973 cycles in the bench run
``workload`` (runs/046), within the 4,096-cycle interval. Two engines at
1.125 GHz cover 8,160 CTUs a frame at 60 frames a second, which allows 4,596
cycles a CTU for each engine.

11. Floorplan, Clocks and Power
===============================

The outline is a 3:1 rectangle, long side east to west. Utilization is the
standard-cell area at global placement (scan flops in, before the tree and
repair) over the core area outside the macros, 50% for the base netlist. The
planned size was first estimated at 48,000 cells. Synthesis at the smallest
lane count (LANES 8) gives about 101,500, so the plan is corrected to that
figure, and to 110,000 for the final revision. The die area was fixed at RTL
freeze from the measured cell area, 386.64 x 133.92 um (51,779 um2), and the
final revision keeps it, at about 54%.

The macros stand in a north and a south tier, 46.8 um tall, with a middle
channel of about 14 um. Each tier holds three pairs of 64x256 macros and one
pair of 256x64 macros, each pair in MY and R0 with both pin edges facing the
channel between them, where its wrapper flops and hold buffers are placed.

==========  ================================================================
Tier        Pairs, west to east
==========  ================================================================
North       8x8 costs, original buffer A, original buffer B, line store 0-1
South       16x16 costs, reconstructed store, line store 2-3, 32x32 costs
==========  ================================================================

Pixel pins lie on the north edge over the original buffers, with ``clk`` and
``rst_n`` at its middle. Reconstructed and decision pins lie on the south
edge under the reconstructed store. The ring enters on the west edge and
leaves on the east edge, as do ``scan_in`` and ``scan_out``. Signals use M1
to M7, and M8 and M9 carry the power straps. doc/floorplan.rst gives the
measured figures.

The core clock enters at the middle of the north edge. Each SRAM clock pin is
driven one buffer level ahead of its wrapper flops, so that it arrives about
40 to 50 ps early and covers most of the hold that the SRAM inputs need at
the fast corner. Port flops stay within 30 ps of the mean clock arrival. The
ring clock has its own small tree.

Static IR drop must stay within 3% on each rail at 4 mW for each SRAM. The
block is fed from bumps assumed on a 40 um pitch for each rail, with 16 um
pads over the M9 straps. Cells are LVT by default, RVT where timing allows,
and SLVT only in the repair, at most 35% of cells.

12. Design for Test
===================

Every flop is a scan flop. Eight chains are stitched by location from west to
east: seven hold the core flops and the eighth the ring flops, so no chain
mixes clocks, and no chain ends on a synchronizer's first stage. ASAP7 scan
flops have only an inverted output, so each chain inverts at every stage.
Clock gates are ``ICGx1`` cells with their test enable tied to ``test_mode``.
In the shift mode both clocks run at 100 MHz with ``test_mode`` and
``scan_en`` at 1.
