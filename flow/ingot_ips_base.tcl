# =============================================================================
# ingot_ips_base.tcl   Flow settings of the base revision
# =============================================================================

set design_top ingot_ips

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Logic per stage, leaving about 120 ps of the cycle to placement and wire
set synth_logic_ps 540

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Standard cells at global placement over the core outside the macros
set target_utilization    0.50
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

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Branch balancing hangs a late unit on a tree net higher up. With the move's
# buffer at the unit, the upper nets took the moves' long wires as load, and
# the extracted route read those branches up to 79 ps later than the tree
# stage's estimate (runs/050). Here a move's buffer (BUFx12) stands beside
# the upper net's pin nearest the unit, so the upper net gains a stub only,
# and a BUFx8 repeater goes midway on a move's wire over 50 um. On run 048's
# placement this took the global route stage to -2.0 ps setup from -31.7
# (runs/051).
set clock_move_at_tap    1
set clock_move_repeat_um 50
