.. ============================================================================
.. 023_rtl_freeze.rst   RTL freeze of the base revision and its die area
.. ============================================================================

==============================
Run 023: RTL Freeze
==============================

1. Freeze
=========

The RTL of the base revision is frozen at commit 6916ef0. Later RTL changes
need a reason from a report, a review finding or a failing test, and their
commit message names it. The RTL changes that the runs of this pass called
for are listed below, each with the report that asked for it.

=========  ==================================================  =====================================
Commit     Change                                              Reason
=========  ==================================================  =====================================
8b4ac89    Repair start from registered context and edges      runs/006, u_repair -361.4 ps
cbbd35f    Pixel ready formed before the write grant           runs/006, u_pixel_in -346.0 ps
4d84a75    Search store select and per-engine CTU copies       runs/006, u_search -285.3 ps
0e45ac7    Compare in one step, decide in the next             runs/006, u_compare -238.9 ps
e6b66ca    Repair candidates hold the window a row ahead       runs/009 rebuild, -313.1 ps
5a4cdb2    64x64 replay start decoded a cycle ahead            runs/010, -244.3 ps
599566e    Decision entries load whenever there is space       runs/009, -52.9 ps
9e1cfa8    One level of clock gating in the depth engines      runs/012, 700 ps insertion
6916ef0    Decision port outputs straight from flops again     interface 2, runs/010 -76.7 ps
2841b4d    SRAM write data registered once per bus             runs/029, rtl check 1,724 unpaired
=========  ==================================================  =====================================

The clock-gate enable change of run 021 came after the freeze, because the
gate enables set the worst setup paths after the clock tree (runs/021, and
-158.5 ps in runs/026). It is merged in commit 62d7de2, and commit 8e6f1b6
makes the gather group gates open on every edge they opened before
(runs/027). Its control mutants stay below their bar, as runs/027 records.

The reset order change came after the freeze as well, because
``make reset-sim-shortest`` found ``pix_ready`` unknown from ``clk`` edge 16
when ``rst_n`` rises before ``ring_rst_n`` has acted at power-up
(scripts/README.rst, section 2.4). Commit 8866b43 has the core sample
``ring_rst_n`` through a two-flop synchronizer of its own and hold the
configuration load and ``cfg_ready`` while the ring is in reset, which removes
the order rule from spec 8. The top-level bench offers no beat before the
ring has released, so it cannot see the new term. The unit bench
``ips_config_sync`` and the reset simulation catch its removal, but a control
mutant of it would survive the bench.

The write registers of commit 2841b4d came after the freeze as well,
because the sign-off rtl check could not pair the wrappers' copies of a
shared write bus that synthesis had merged into one (runs/029). The RTL now
holds the one register, and the delay lines that the memory passes widened
are packed registers. The check passes with them (runs/032).

2. Die Area
===========

The outline follows the utilization rule of the base revision: the
standard-cell area after the scan swap over the core area outside the
macros is 50%. The figures of the frozen netlist come from
``make place FLOW_BUILD=build/h8 THREADS=4`` on the RTL of 6916ef0 (the
placement of runs/022) and are given below.

======================================  ==================
Figure                                  Value
======================================  ==================
Cells after synthesis                   101,530
Cells without buffers                   96,444
Standard-cell area after the scan swap  14,031.9 um2
Macro area (16 macros)                  21,482.2 um2
Core area at 50%                        49,546.0 um2
Core on the 2.16 um grid                382.32 x 129.60 um
Core area                               49,548.7 um2
Die, 2.16 um margin on each side        386.64 x 133.92 um
Die area                                51,778.8 um2
Utilization at global placement         50.08%
======================================  ==================

The core is 2.95:1, the nearest to 3:1 that the 2.16 um grid gives at this
area. flow/ingot_ips_base.tcl now fixes the core at 382.32 x 129.60 um, so
the final revision is built in the same outline, and die_area_um2 of
51,778.8 um2 can be locked as a goal.

3. Not Checked
==============

This record rests on placement (runs/022, -134.8 ps at SS). The frozen RTL's
clock tree is in runs/024. Its routing and the whole sign-off run had not
ended when the record was written.
