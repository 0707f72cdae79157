.. ============================================================================
.. 031_enables_groute.rst   Global route of the gate enables from flops
.. ============================================================================

==============================
Run 031: Gate Enables Routed
==============================

1. Result
=========

Run 031 took the tree of run 027 (RTL with the gate enables from flops,
flow of main without cell padding) through ``make groute THREADS=8`` in 15
minutes. Global routing ended with no overflow, and setup at SS on
global-route parasitics after repair is -109.1 ps with a TNS of -6,610 ps,
against -164.8 ps and -116,125 ps in run 028 with the RTL before the change.

=================================  ==============  ==============
Figure                             Run 028         Run 031
=================================  ==============  ==============
Setup WNS, first global route      -172.5 ps       -91.4 ps
Setup WNS after repair             -164.8 ps       -109.1 ps
Setup TNS after repair             -116,125 ps     -6,610 ps
Hold WNS at FF after repair        -11.7 ps        -33.0 ps
SRAM-input hold WNS at FF          +9.2 ps         +0.2 ps
Wire of the first global route     1,189,780 um    1,186,463 um
Resources used                     28.4%           28.2%
Cells                              124,599         124,041
Utilization                        60.75%          60.76%
Port flops from the mean at SS     up to 55.3 ps   -63.0 to +170.6 ps
=================================  ==============  ==============

2. Remaining Paths
==================

The failing endpoints by unit (groute.units.rpt) are given below. No clock
gate enable is among them::

    u_pixel_in       2    -110.4   -109.1  pix_data[77] -> u_pixel_in.beat_data[77]
    u_search       134   -1561.9    -59.3  u_search.g_engine[1].u_engine.u_reference.resolve_left -> ...left_far[7]
    u_recon_in      12    -265.8    -52.6  u_repair.u_walk.found -> u_recon_in.copy_index[1]
    u_repair       483   -4611.0    -48.7  u_repair.satd_held -> u_repair.g_candidate[1].u_candidate.u_satd.row_pair[2][38]
    u_compare        6     -52.1    -15.8  u_compare.g_fixed_rate.step[2] -> u_compare.g_fixed_rate.cost8[7]

The worst path enters at a pixel pin and ends on a data flop of the pixel
port, whose flops sit behind a gate of their own and arrive up to
170.6 ps after the mean at SS (``u_pixel_in.beat_data[24]``), as in
run 030.

3. Not Checked
==============

The detailed router was not run on this database. Hold at FF and the SRAM
inputs are on global-route estimates, and the pixel port's flops were not
looked into beyond their clock arrival.
