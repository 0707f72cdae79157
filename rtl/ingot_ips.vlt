// =============================================================================
// ingot_ips.vlt   Verilator lint waivers
// =============================================================================

`verilator_config

// Kit cell models come with their own timescale and timing checks
lint_off -rule TIMESCALEMOD
lint_off -rule SPECIFYIGN
lint_off -file "*/asap7sc7p5t_SEQ_*"

// The shared package holds constants and helpers that not every unit uses
lint_off -rule UNUSEDPARAM -file "*/ips_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/ips_pkg.sv"
