# =============================================================================
# global_route.tcl   Global routing, repair on its parasitics, antennas
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_reports.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/repair.tcl
set repair_stage groute

load_stage $results/4_cts.odb groute
set block [ord::get_db_block]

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

# The tree is not balanced again here. A trial on the tree stage of e846979
# (units moved up the tree and delayed on global-route parasitics, three
# passes) raised the mean from 431 to 465 ps and the spread from 227 to 301
# ps at SS, since delaying early units moves the mean they aim at, and it
# stopped on EST-0104 at the repair after it. Port flops are aligned on
# extracted parasitics in the ECO stage instead (flow/eco.tcl).
report_clock_trees groute_clock

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design
global_route -start_incremental
detailed_placement -max_displacement {80 60}
route_incremental design
estimate_parasitics -global_routing

# Cells that setup and hold repair leave as they are keep their places below
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
set repair_passes 2
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent -max_passes $repair_passes -verbose

# Hold is repaired on the global route's parasitics, written out and read
# back as extracted ones, so that repair sees the routed clock wires while
# it estimates only its own new nets. Repair on placement estimates left
# hold at -91.7 ps on the global route of run 037 (-82.1 ps at FF once
# extracted), since the tree's routed branches differ from its estimate by
# up to 100 ps; on the final revision's global route of run 038 this way took
# hold from -104.8 to -8.0 ps with 2,113 buffers in three minutes, where
# repair with the router in the loop ran at about ten endpoints a minute.
set hold_margin_ps 10
set grt_spef $results/5_1_grt.spef
estimate_parasitics -global_routing -spef_file $grt_spef
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $grt_spef]_$corner.spef
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin_ps -verbose
set mended [mend_hold 0 20 3]
set skewed [delay_capture_clocks $hold_margin_ps 25 50]
puts "groute: $mended hold buffers on endpoint pins, $skewed capture clock pins delayed"

# Only new and resized cells move, so that the routes of the rest stand
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {80 60}
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
route_incremental timing
estimate_parasitics -global_routing
foreach corner {slow fast} {
  file delete [file rootname $grt_spef]_$corner.spef
}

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
