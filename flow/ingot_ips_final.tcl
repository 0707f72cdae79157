# =============================================================================
# ingot_ips_final.tcl   Flow settings of the final revision
# =============================================================================

# The revision's define (IPS_FINAL) comes from designs/ingot_ips_final.json.
# Every other setting equals the base's, because both share one outline,
# except the utilization target and the frozen floorplan below.
set design_top ingot_ips

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Logic per stage, leaving about 120 ps of the cycle to placement and wire
set synth_logic_ps 540

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Standard cells at global placement over the core outside the macros. The
# final netlist fills the base's outline to near 54%, the requirement's
# figure for this revision; the outline is frozen, so this is only checked.
set target_utilization    0.54
set utilization_tolerance 0.02
set aspect_ratio          3.0

# Fixed at RTL freeze from the cell area of the frozen netlist at 50%
set core_width  382.32
set core_height 129.60

set core_margin   2.16
set outline_grid  2.16
set macro_halo    2.0
set min_channel   18.0
set min_middle    10.8
set tap_distance  25

# Inputs without a clock, held by their own bound in the constraints
set async_inputs {rst_n ring_rst_n}

# Outline, macros and pins come from the base revision's files, and the
# floorplan places them exactly, so core_width, core_height and core_margin
# are not read
set frozen_floorplan flow/frozen

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density      0.66
set setup_margin_ps    0

# Nets above this fanout get a buffer tree by location before repair
set tree_threshold     100
set tree_fanout        24
set tree_buffer        BUFx6f_ASAP7_75t_L

# Share of violating endpoints that repair works on, worst first
set repair_tns_percent 20

# Routing resources held back on every layer in the congestion estimate
set route_adjustment   0.25
