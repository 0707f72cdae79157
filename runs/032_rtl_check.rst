.. ============================================================================
.. 032_rtl_check.rst   Write registers, delay lines and the rtl check
.. ============================================================================

==============================
Run 032: RTL Check Passes
==============================

1. Result
=========

The RTL of commit 2841b4d registers each SRAM write bus once in its parent
and writes the four widened delay lines as packed registers. Synthesized
with the flow of commit 730e039, which keeps the one-hot recoding of the
state machines, it passes the sign-off ``rtl`` check. ``make rtl-proof``
still fails, with 1,224 open register equalities. With the RTL state
encoding 919 stay open, all in data registers of the repair candidates and
the reference engines. Commit 160b9f9, the RTL before the change, was
synthesized and judged in the same way for the comparison, and so was
2841b4d with the state encoding of the RTL (``synth -nofsm``), which
section 3 covers.

Every run judged the floorplan database with its tie fan-out repaired
(``signoff run signoff/ingot_ips_base.toml --only rtl -D
stage=2_floorplan_ties``), because no placed database of the new RTL exists
yet. The tie repair is the ``repair_tie_fanout`` step of flow/place.tcl,
run alone on ``2_floorplan.odb`` in a session of its own. Section 5 gives
the reason.

2. Cause and Fix
================

Each SRAM wrapper registered its own copy of a write bus that its parent
fed to two or four wrappers. Synthesis kept one copy, so 1,532 RTL
registers had no partner. The register is now written where synthesis put
it. ``ips_orig_store``, ``ips_cost_store`` and ``ips_line_store`` register
the bus once and feed it to every wrapper, and the wrappers keep only their
enable, write and address flops. ``ips_recon_in`` registers the record's
128 bits in 120 flops, because bits 63:56 and 127:120 always carry the same
corner sample. The decision rests on the global route of run 031 and is
given in doc/floorplan.rst, section 2. The write-data pins keep at least
+294 ps of setup at SS, 649 hold buffers ahead of the branches serve every
macro behind them, and a copy beside each macro would add 1,532 flops and
need about 2,077 hold buffers in place of the 649.

``line_index``, ``tag_mode``, ``search_macro`` and ``store_valid`` were
unpacked arrays written at constant indices, which the memory passes
widened into one word. They are packed now, as are ``tag_first``,
``tag_last``, ``repair_macro`` and ``store_stage`` on the same delay lines.
Every use indexes a word, so the function is unchanged.

3. State Encoding
=================

Commit 2841b4d also switched the FSM recoding off, so that
``u_ctu_control.slot_state`` (7 flops one-hot, 3 in the RTL) and
``u_recon_in.copy_step`` (4 and 2) would pair by name. The binary codes
need a decode where the one-hot flops fed logic directly. The worst paths
through ``slot_state`` are given below, at SS on the global route of run 031
and on the synthesized netlists with ideal clocks and no wires.

=====================================  ==========  =========  =========  =========
Path from ``slot_state``               Run 031 GR  160b9f9    -nofsm     Recoded
=====================================  ==========  =========  =========  =========
to ``u_recon_in.copy_index``           -28.0 ps    +301.8 ps  +235.5 ps  +364.8 ps
to ``u_recon_in.done_pending``         -13.8 ps    +328.0 ps  +250.4 ps  +368.5 ps
to ``u_pixel_in.tile``                 +62.8 ps    +280.5 ps  +176.7 ps  +262.7 ps
Endpoints below +250 ps                --          0          47         2
=====================================  ==========  =========  =========  =========

The decode cost 66 to 104 ps against 160b9f9, on paths that already fail
or come within 63 ps of failing after repair. The rtl check passes on the
recoded netlist as well (section 4), so the recoding was kept in commit
730e039, with the reason beside the ``synth`` command. Only the RTL proof
gains from the RTL encoding (919 open equalities in place of 1,224), and it
fails either way.

4. Figures
==========

The figures of the three netlists are given below. The cells count the
whole netlist (synth_cells.txt), and the area leaves out the 16 macros.

=====================================  ==============  ==============  ==============
Figure                                 160b9f9         2841b4d -nofsm  730e039
=====================================  ==============  ==============  ==============
Cells after synthesis                  101,654         101,458         101,386
Cells without buffers                  96,711          96,514          96,405
Flops                                  17,170          17,164          17,170
Standard-cell area after synthesis     13,210.6 um2    13,207.8 um2    13,186.1 um2
rtl check, registers that differ       5,160 / 18,685  0 / 17,294      0 / 17,303
rtl check, SRAM inputs that differ     1,532 / 3,480   0 / 3,480       0 / 3,480
rtl check, RTL registers unpaired      1,790           0               0
rtl check, netlist registers unpaired  67              0               0
rtl check, time                        468 s           534 s           598 s
rtl proof, RTL registers read          19,924          17,796          17,796
rtl proof, open register equalities    1,217           919             1,224
rtl proof, open points                 0               0               0
=====================================  ==============  ==============  ==============

``make bench`` passes its 16 items on the RTL of 2841b4d (3,708 cycles for
a CTU, 17 for a repair), ``make unit`` passes, ``make rtl-lint`` is clean,
and ``make rtl-proof-fails`` sees ``dec_valid`` open once the flop behind it
takes an inverted input.

The check's summary on the netlist of 730e039 reads::

    PASS  rtl          7 of 7 items passed, 598 s
            note: compared only with scan_en = 0, test_mode = 0
            note: not a full proof: 1 of 55325 compare points rest on 20000 random cycles (u_recon_in.nb_seq[0])

and on that of 160b9f9::

    OPEN  rtl          4 of 6 items passed, 468 s
            fail registers: 5160 of 18685 registers' next states differ from the RTL: ...
            fail macros: 1532 of 3480 macro inputs differ from the RTL: u_recon_in.u_ram_1.u_macro/wd_in[56], ...
            note: 1790 registers of the RTL have no partner: u_recon_in.orig_row_high[30], ...
            note: 67 registers of the final netlist have no partner: _176195_, _176196_, ...

The one point left to random cycles (``undecided registers
u_recon_in.nb_seq[0]`` in points.txt) is allowed by the check. The
``tool:`` row of the rtl check is taken out of signoff/pending.

5. Tie Net of the Floorplan
===========================

On ``2_floorplan.odb`` itself the check of 2841b4d failed 624 registers and
931 SRAM inputs, all of them tied to 0. Once floorplan's ``remove_buffers``
has taken out the buffers from the tie cell to the scan-out ports, which
the RTL drives with 0, the tie-low net carries the name ``scan_out[0]``,
and it keeps the name when the chains are stitched. The Verilog written
from that database therefore connects all 957 tie-low sinks to the output
port ``scan_out[0]``, which the last flop of chain 0 drives. The floorplan
of run 031 holds the same net. The repair of the tie fan-out in
flow/place.tcl gives every sink a cell and a net of its own, and the
global-routed database of run 031 holds no net of that name. A check that
reads the Verilog of ``2_floorplan.odb`` or ``3_1_gplace.odb`` would see
the short, while the placed and later databases are free of it.

6. Not Checked
==============

No stage after the floorplan was built from the new netlist, so the hold
buffers of the shared registers are estimates from run 031, and the rtl
check has not seen a routed database. equiv, gatesim, coverage and mutants
were not run. The moved write registers change the mutant draw of the SRAM
wrappers and their parents. The recoding adds 305 open equalities to the RTL
proof, in registers behind the one-hot flops such as ``search_ctx``,
``repair_ctx`` and the line-store addresses. The 919 that stay open with the
RTL encoding lie in ``prediction``, ``window`` and ``term_column_product`` of
the repair candidates and the reference engines, and their cause was not
traced. With the sign-off check passing, the proof is no longer needed as a
stand-in.
