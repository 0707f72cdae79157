# =============================================================================
# global_route.tcl   Global routing, repair on its parasitics, antennas
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_reports.tcl
source $::env(FLOW_DIR)/clock_balance.tcl

load_stage $results/4_cts.odb groute

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

# M8 and M9 carry only the supply straps. Clock nets start on M4, where the
# tree's wire estimate was made.
set_routing_layers -signal M2-M7 -clock M4-M7

# The detailed router's first pass left half of its violations on M2 beside
# cell pins, so global routing leaves M2 and M3 half free for pin access and
# puts the long wires on M4 to M7, which stayed lightly used.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

proc route_incremental {step} {
  global reports
  global_route -end_incremental -congestion_report_file $reports/groute.congestion_$step.rpt
}

global_route -congestion_iterations 30 -congestion_report_file $reports/groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_initial

# -----------------------------------------------------------------------------
# Clock branches on routed wires
# -----------------------------------------------------------------------------

# The tree was balanced on placement estimates, and its routed wires moved
# the units' means apart again, from 350-446 ps to 380-510 ps at SS in run
# 035. Units are balanced once more around their new mean, and port flops
# aligned, each round followed by an incremental route of the new nets.
proc route_clock_round {step} {
  global reports
  detailed_placement -max_displacement {80 60}
  global_route -end_incremental -congestion_report_file $reports/groute.congestion_$step.rpt
  estimate_parasitics -global_routing
}

set clock_unit_limit_ps 20
foreach {pass actions} {g1 up g2 delay g3 delay} {
  set target [report_clock_units clk]
  global_route -start_incremental
  balance_clock_units clk $target $clock_unit_limit_ps $pass $actions 0
  route_clock_round clock_$pass
}
report_clock_units clk
global_route -start_incremental
align_port_flops 20 g1 0
route_clock_round clock_ports
report_clock_trees groute_clock

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design
global_route -start_incremental
detailed_placement -max_displacement {80 60}
route_incremental design
estimate_parasitics -global_routing

# Hold repair on routing parasitics reroutes every net it touches and ran at
# about ten endpoints a minute, so hold is repaired on placement estimates
# with the margin, and its buffers are routed incrementally after it
set hold_margin_ps 10
set repair_passes 2
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent -max_passes $repair_passes -verbose
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ps -verbose
detailed_placement -max_displacement {80 60}
route_incremental timing
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules, so this check finds nothing
# by construction. It runs so that a later kit or LEF with rules is caught.
check_antennas -report_file $reports/groute.antennas.rpt

# -----------------------------------------------------------------------------
# Checks and database
# -----------------------------------------------------------------------------

check_placement -verbose
global_connect
require_supply_connections
report_stage groute
report_units groute
report_clock_trees groute
report_port_flops groute 30
report_macro_hold groute
write_db $results/5_1_grt.odb
