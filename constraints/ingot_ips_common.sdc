# =============================================================================
# ingot_ips_common.sdc   Clocks, ports and exceptions shared by both modes
# =============================================================================

# Times in ps, capacitances in fF

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# -----------------------------------------------------------------------------
# Ring clock
# -----------------------------------------------------------------------------

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold  8.0   [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Test pins are static within a mode: 0 in function, 1 in shift
set_case_analysis $test_pin_value [get_ports test_mode]

# Scan enable is static within a mode: 0 in function, 1 in shift
set_case_analysis $test_pin_value [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_load 4.0 [all_inputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# SRAM views are typical only, so their delays carry a 10% derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Pixels from the fetch unit
set_input_delay  {*}$core_outside -max $pix_budget [get_ports {pix_valid pix_first pix_data[*]}]
set_input_delay  {*}$core_outside -min 0.0         [get_ports {pix_valid pix_first pix_data[*]}]
set_output_delay {*}$core_outside -max $pix_budget [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0.0         [get_ports pix_ready]

# Reconstructed samples from the transform block
set_input_delay  {*}$core_outside -max $rec_budget [get_ports {rec_valid rec_data[*]}]
set_input_delay  {*}$core_outside -min 0.0         [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_outside -max $rec_budget [get_ports rec_ready]
set_output_delay {*}$core_outside -min 0.0         [get_ports rec_ready]

# Decisions to the transform block
set_output_delay {*}$core_outside -max $dec_budget [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core_outside -min 0.0         [get_ports {dec_valid dec_data[*]}]
set_input_delay  {*}$core_outside -max $dec_budget [get_ports dec_ready]
set_input_delay  {*}$core_outside -min 0.0         [get_ports dec_ready]

# Register ring
set_input_delay  {*}$ring_outside -max $ring_budget [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -min 0.0          [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0.0          [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains 0 to 6 run on the core clock and chain 7 on the ring clock
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max $scan_budget      $core_scan_in
set_input_delay  {*}$core_outside -min 0.0               $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget      $core_scan_out
set_output_delay {*}$core_outside -min 0.0               $core_scan_out
set_input_delay  {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0.0               [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0               [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

# The core reset is asynchronous at the pin and only enters a two-flop
# synchronizer, so it is bounded to one core period instead of being timed
# against a clock
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The ring reset is asynchronous at the pin and enters the ring's two-flop
# synchronizer, so it is bounded to one ring period
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# The ring reset also enters a two-flop synchronizer on clk, which holds the
# configuration load while the ring is in reset. That path is bounded to one
# core period like the core reset.
set_max_delay -ignore_clock_latency $core_period -from [get_ports ring_rst_n] -to [get_clocks clk]

# -----------------------------------------------------------------------------
# Ring to core crossing
# -----------------------------------------------------------------------------

# The ring holds the committed configuration while its toggle passes a
# two-flop synchronizer, so data and toggle are bounded to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]

# No hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
