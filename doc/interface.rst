.. ============================================================================
.. interface.rst   Ingot-IPS ports, registers and transfer rules
.. ============================================================================

==============================
Ingot-IPS Interface
==============================

1. Ports
========

Every output is driven by a flop and every input is captured in a flop, so no
port has a combinational path to another. The ports are listed below.

==================  ===  =====  ========  ====================================================
Port                Dir  Width  Clock     Function
==================  ===  =====  ========  ====================================================
clk                 in   1      --        core clock, 1.125 GHz
rst_n               in   1      --        core reset, active low, asynchronous at the pin
pix_valid           in   1      clk       pixel beat offered
pix_first           in   1      clk       beat starts a picture (read on a CTU's beat 0 only)
pix_data            in   128    clk       one 4x4 tile of original samples
pix_ready           out  1      clk       pixel beat can be taken
rec_valid           in   1      clk       reconstructed beat offered
rec_data            in   128    clk       one 4x4 tile of reconstructed samples
rec_ready           out  1      clk       reconstructed beat can be taken
dec_valid           out  1      clk       decision offered
dec_data            out  64     clk       decision word
dec_ready           in   1      clk       decision can be taken
ring_clk            in   1      --        ring clock, 100 MHz, asynchronous to clk
ring_rst_n          in   1      --        ring reset, active low, asynchronous at the pin
ring_in_valid       in   1      ring_clk  ring word offered
ring_in_data        in   32     ring_clk  ring word
ring_out_valid      out  1      ring_clk  forwarded ring word
ring_out_data       out  32     ring_clk  forwarded ring word
test_mode           in   1      --        test mode, 0 in functional operation
scan_en             in   1      --        scan shift enable, 0 in functional operation
scan_in             in   8      --        scan chain inputs (chain 7 is the ring chain)
scan_out            out  8      --        scan chain outputs
==================  ===  =====  ========  ====================================================

2. Streams
==========

2.1 Handshake
-------------

The pixel, reconstructed and decision ports are valid/ready streams. A beat is
transferred in a cycle where valid and ready are both 1. Once valid is 1, the
source holds valid and the data until the beat is transferred. Ready may be
asserted or withdrawn in any cycle and does not wait for valid.

2.2 Pixel port
--------------

The fetch unit sends each CTU as 256 beats, its tiles in z-order (spec 2.2),
and the CTUs of a picture in raster order. The first beat of a picture carries
``pix_first``. ``pix_ready`` is 0 while either buffer slot that the next beat
needs is still in use by the repair, while the core configuration is being
loaded, and while the core is in reset. ``pix_ready`` is 1 in at most every
other cycle, and the last beat of a CTU waits until the previous CTU's search
and compare have ended. Beats may be offered with any gap.

2.3 Decision port
-----------------

The engine sends one 64-bit word for every chosen unit that is inside the
picture, in coding order. The word layout is given below.

=======  ===========  =========================================================
Bits     Field        Meaning
=======  ===========  =========================================================
5:0      mode         final intra mode (0 planar, 1 DC, 2 to 34 angular)
7:6      size         0: 8x8, 1: 16x16, 2: 32x32, 3: 64x64
10:8     x8           unit column in the CTU, in 8-sample steps
13:11    y8           unit row in the CTU, in 8-sample steps
14       ctu_first    first decision of a CTU
15       pic_first    first decision of a picture
22:16    ctu_x        CTU column in the picture
29:23    ctu_y        CTU row in the picture
31:30    --           0
63:32    cost         final cost Jr of the unit (spec 5.3)
=======  ===========  =========================================================

2.4 Reconstructed port
----------------------

For each decision it has accepted, the transform block returns the unit's
tiles in z-order, one beat each (4 beats for an 8x8 unit, 256 for a 64x64
unit), in the order of the decisions. ``rec_ready`` is 1 only while an
accepted decision still awaits beats, and never while the core is in reset.
The repair needs no beat to arrive at a particular time, so the transform
block may stall at will.

2.5 Reset at the ports
----------------------

Each reset pin passes a two-flop synchronizer, and every port flop is reset
synchronously by its output. ``pix_ready``, ``rec_ready`` and ``dec_valid``
therefore fall at the third rising edge of ``clk`` after ``rst_n`` falls, the
edge at which the logic behind them enters reset, and rise no earlier than the
third edge after ``rst_n`` rises. A transfer in the two cycles before they
fall is lost with everything else in flight. ``ring_out_valid`` behaves in the
same way on ``ring_clk`` edges after ``ring_rst_n``.

``ring_rst_n`` also passes a two-flop synchronizer on ``clk``, and the core
holds its configuration while the ring is in reset (spec 8). ``pix_ready``
therefore falls at the fourth rising edge of ``clk`` after ``ring_rst_n``
falls, and rises no earlier than the eighth edge after it rises, once the
configuration has been loaded again. The two pins can be released in either
order.

3. Register Ring
================

3.1 Ring word
-------------

The ring carries one 32-bit word per ``ring_clk`` cycle in which
``ring_in_valid`` is 1. The word layout is given below.

=======  =======  ===========================================================
Bits     Field    Meaning
=======  =======  ===========================================================
31:24    hop      number of nodes to pass before this one acts
23       write    1: write, 0: read
22:16    address  register address (spec 7.2)
15:0     data     write data, or read data on the way back
=======  =======  ===========================================================

A node acts on a word whose hop is 0. A write loads the staging register at
the address, or commits at address 0x06. A read replaces the data field with
the register's value (0 for an unused address). The node acts on words in the
order they arrive, so a read sees every earlier write and commit, even one in
the word just before it. Every word is forwarded on ``ring_out_*`` two
``ring_clk`` cycles after it was offered on ``ring_in_*``, with hop decreased
by 1 (modulo 256), whether or not the node acted on it. Writes to read-only or
unused addresses are ignored. The ring has no back-pressure.

3.2 Registers
-------------

The register map is in spec 7.2. A commit makes all six committed registers
equal to the staging registers in one ``ring_clk`` cycle and flips the
configuration toggle. The core loads the committed registers within 6 core
cycles after the toggle flips. Commits are at least one ring cycle (10 ns)
apart, which is longer than the synchronizer and the load take, so the core
never loads a value in transition.

4. Requests That Meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource, as far as it can be seen at the ports.

==================================================  ==========================================================
Requests                                            Outcome
==================================================  ==========================================================
Ring commit during a CTU's beats                    The CTU keeps its snapshot. A CTU whose beat 0 is accepted
                                                    4 ``ring_clk`` cycles or more after the ``ring_clk`` edge
                                                    that samples the commit word on ``ring_in_*`` uses the new
                                                    lambda and bits. A CTU nearer than that uses either set,
                                                    never a mix.
Ring commit changing width or height mid-picture    The picture keeps its size. The next picture that starts
                                                    with ``pix_first`` takes the new size, and a picture that
                                                    starts without it keeps the old size.
Two commits in one CTU                              The CTU uses the values committed before its beat 0.
Staging write without commit                        No effect on the core.
``pix_first`` on a beat other than a CTU's beat 0   Ignored.
Beat 0 after the last CTU of a picture without      Starts a new picture of the same size.
``pix_first``
``pix_first`` before the last CTU of a picture      Starts a new picture; CTUs of the old picture already in
                                                    the engine finish with their own size.
Pixel beats after a core reset, before              Accepted and discarded.
``pix_first``
Pixel beat for a tile the repair still needs        ``pix_ready`` stays 0 until the tile is released.
Reconstructed beat with no decision outstanding     Never taken, since ``rec_ready`` is 0.
Core reset during any transfer                      The transfer is dropped. ``pix_ready``, ``rec_ready`` and
                                                    ``dec_valid`` fall at the third ``clk`` edge after ``rst_n``
                                                    falls and rise no earlier than the third edge after it
                                                    rises (section 2.5). Pixel beats are then discarded until
                                                    the next ``pix_first``.
Ring reset during a ring word                       The word is dropped and nothing is forwarded until the
                                                    reset releases. The core loads the reset values.
Ring reset during a CTU's beats                     The CTU keeps its snapshot. ``pix_ready`` is 0 while the
                                                    ring is in reset (section 2.5), and the beats wait.
Core reset and ring reset together                  Each domain behaves as if reset alone, whichever pin rises
                                                    first.
==================================================  ==========================================================

Inside the engine, requests also meet on the original buffers, the line
store, the corner and left-column registers, the cost banks and the
reconstructed store. Each rule is given in spec 6.4. None of them changes
what is seen at the ports.

5. Integration
==============

``rst_n`` is the reset of the encoder's core domain. The SoC must apply it to
the fetch unit and the transform block too, so that no stream is left half
transferred when the engine drops its CTUs. The transform block must return
each unit's reconstruction in the order of the decisions, and may take any
time. The sustained throughput of one CTU every 4,096 cycles holds in
pictures at least three CTUs wide when it returns a unit's last beat within
40 cycles of accepting the decision (spec 6.1).
