# ==============================================================================
# ingot_ips_final.limits.toml  Ingot-IPS final revision, specified limits
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Planned size. The specification estimated 52,000 cells, 8% over the base.
# The base synthesized at 101,514 cells, so the plan is corrected to 8% over
# that figure.
cells = 110000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power for the static drop
[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x64  = 4.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Core clock, 1.125 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8888
uncertainty_ns = [0.008, 0.027]

# Register ring, 100 MHz, asynchronous to the core
[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift, 100 MHz on both clocks
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------

# Pixels from the fetch unit
[[timing.port]]
name      = ["pix_*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Reconstructed samples from the transform block
[[timing.port]]
name      = ["rec_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Decisions to the transform block
[[timing.port]]
name      = ["dec_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Register ring
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads, every port in every mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# One CTU every 4,096 core cycles in the sustained workload
[[goal]]
figure = "bench_ctu_cycles"
max    = 4096

# Repair of an 8x8 unit within 24 cycles, in every run
[[goal]]
figure = "bench_max_repair_cycles"
max    = 24

# Outline fixed at RTL freeze: die 386.64 x 133.92 um from the frozen
# netlist at 50% utilization; the final revision keeps it
[[goal]]
figure = "die_area_um2"
max    = 51779
