.. ============================================================================
.. 001_first_netlist.rst   First synthesis of the base revision RTL
.. ============================================================================

==============================
Run 001: First Netlist
==============================

1. Result
=========

The first ``make synth`` of the complete RTL (commit 387dc5f, with the
repair units then in progress) mapped 159,796 cells, 151,344 of them other
than buffers and ties. The standard cells took 18,079 um2 of the 39,561 um2
that Yosys reported with the macros, and 23,749 of them were flops. The plan
assumes 48,000 cells and 6,700 um2, so the netlist is 3.3 times larger and
the outline computed by the flow grows with it (doc/floorplan.rst).

The floorplan then stopped on a missing macro::

    floorplan.tcl, 86 macro pattern u_recon_in*u_ram_0* matches 0 instances

2. Cause and Fix
================

``ips_recon_in`` leaves the read port of ``u_ram_0`` open, because only the
bottom row of the CTU is read back and it lies in ``u_ram_1``. Yosys then
removed the macro as a cell whose outputs nobody reads. The requirements fix
all sixteen SRAMs and the floorplan places them by name, so synthesis now
sets ``keep`` on every instance of the two SRAM masters.

The figures before and after the fix are given below. The second synthesis
also took the RTL edits made in between.

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
Macros in the netlist       15           16
Cells                       159,796      161,408
Cells without buffers/ties  151,344      152,853
==========================  ===========  ===========

3. Open
=======

The cell count stands far above the plan and above the 1.5 times the
specification's 96,000 that sign-off allows a synthesized netlist. ``LANES``
and the RTL decide it. A second ABC script (Yosys's default with the same
540 ps target) gave 141,540 cells and 17,200 um2 on a later RTL. It was not
carried to placement, so its timing is unknown and the flow keeps the delay
script.
