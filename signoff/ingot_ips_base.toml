# ==============================================================================
# ingot_ips_base.toml   Sign-off configuration of the base revision
# ==============================================================================

include = ["signoff/ingot_ips_base.limits.toml", "signoff/ingot_ips_coverage.toml", "signoff/ingot_ips_power.toml"]
design  = "designs/ingot_ips_base.json"
patience = 4

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/ingot_ips_base/1_synth.v"
odb   = "build/ingot_ips_base/6_final.odb"
gds   = "build/ingot_ips_base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ingot_ips_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ingot_ips_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The platform ships no model of this SRAM
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# ------------------------------------------------------------------------------
# Port budgets of the project
# ------------------------------------------------------------------------------

# Scan ports in the functional mode, where they only hold their value
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Every port in the shift mode, at 100 MHz on both clocks
[[timing.port]]
name      = ["pix_*", "rec_*", "dec_*", "ring_in_*", "ring_out_*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
