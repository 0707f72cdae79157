.. ============================================================================
.. 029_rtl_check.rst   Why the sign-off rtl check fails
.. ============================================================================

==============================
Run 029: RTL Check
==============================

1. Result
=========

The sign-off ``rtl`` check of run 024 failed on 2,199 of 18,626 registers
and 1,532 of 3,480 SRAM inputs. Its own lists (points.txt and the notes of
the run) were read against the RTL and the synthesized netlist of that run.
No logic differs. The check gives no partner to 1,724 registers of the RTL
that synthesis merged or renamed, and every failing point lies in their
fan-out. Section 3 of ``signoff help logic`` states that renamed, merged and
cloned registers are handled with no setting, so the failure is listed as a
fault of the command (a ``tool:`` row of signoff/pending), and the project's
own proof (``make rtl-proof``) stands in.

2. Registers Without a Partner
==============================

The RTL registers without a partner are given below by kind.

==============================================  =========  ==========================================================
Kind                                            Registers  Main members
==============================================  =========  ==========================================================
Exact duplicate of a register the netlist keeps 1,588      ``write_data_q`` of the SRAM wrappers on a shared write
                                                           bus (original store 768, cost stores 436, line store
                                                           192, reconstructed store 120); engine 2
                                                           ``resolve_zero_left/top`` (56); ``orig_row_high[31:24]``
Duplicate kept under another bit's name         16         ``u_recon_in.u_ram_0/1.write_data_q[56..62,127]``
Word 1 to N-1 of a widened array                48         ``line_index``, ``tag_mode``, ``search_macro``,
                                                           ``store_valid``
Merged after simplification, or re-encoded      72         ``complete_ctx``, repair ``row_shift``, reference
                                                           ``row_weight/row_rest``
==============================================  =========  ==========================================================

Each SRAM wrapper registers its own copy of a write bus that its parent
feeds to two or four wrappers, and synthesis keeps one copy. Each of the
1,532 failing SRAM inputs is driven by such a copy. The delay-line arrays
are unpacked arrays written at constant indices, which the memory passes
widen into one word, so their later words appear under the first word's
name. The check paired the same pattern in ``tag_first``, ``tag_last`` and
``store_stage`` but not in these four.

The failing registers follow from them: 1,907 have an unpaired register or
an SRAM with unpaired inputs in their one-cycle fan-in, 128 sit behind other
failing registers, 63 lie behind 15 netlist flops that synthesis
re-encoded, and 101 are reported as differing. The 101 lie downstream of
``tag_mode`` and ``line_index``, and the check's own case file holds no
counterexample for them.

3. Stand-in
===========

``make rtl-proof`` (scripts/README.rst, section 8) reads the RTL with the
flow's own front end and proves the synthesized netlist against it. It
pairs registers by name, by next state and by trace, proves the pairing by
induction in ABC, and tries what is left with ``&scorr`` from reset. On the
netlist of commit 9ad42a1 with its own sources it took 205 s and failed with
the figures below.

====================  =========  ===========  ===========  ====
Point                 Compared   Induction    From reset   Open
====================  =========  ===========  ===========  ====
Register equality     19,535     16,830       1,584        1,121
Output port           108        108          0            0
SRAM input            3,464      3,440        24           0
SRAM clock enable     16         16           0            0
Clock-gate pin        288        274          13           1
====================  =========  ===========  ===========  ====

The open equalities lie behind state registers that synthesis re-encoded
one-hot (``u_ctu_control.slot_state``, 3 bits in the RTL and 7 flops in the
netlist, and ``u_recon_in.copy_step``), whose flops pair with no single RTL
bit. Every output and SRAM input is proved given those equalities, so the
stand-in fails until they are settled, and it stands in signoff/pending as
a row of its own. ``make rtl-proof-fails`` inverts the D input of the flop
behind ``dec_valid`` and sees the check fail with that output open. The
final netlist is proved equal to the synthesized one by the sign-off's
``equiv`` check, which passes.

4. Not Changed
==============

Registering each shared write bus once in its parent, and keeping the
arrays' word names in synthesis, would remove most of the unpaired
registers. Both change the netlist, and the first the RTL, so neither was
made for this check alone.
