# =============================================================================
# global_route.tcl   Global routing, repair on its parasitics, antennas
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_reports.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/repair.tcl
set repair_stage groute

dict set corner_letters typ TT
set groute_corners {slow fast typ}
load_stage $results/4_cts.odb groute $groute_corners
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

# Repair runs on the global route's parasitics, written out and read back as
# extracted ones, so that it sees the routed clock wires while it estimates
# only its own new nets. Repair on placement estimates left setup at -56.0
# ps and hold at -91.7 ps on the global route of run 037, and -105.9 and
# -82.1 ps once the route was extracted, since the tree's routed branches
# differ from its estimate by up to 100 ps. The ECO after detailed routing
# then had to touch 2,250 cells and 4,780 nets, whose reroute did not
# converge within a session. So the repair here aims at margins that cover
# the step from global route to extracted wires, and the ECO is left with
# threshold swaps, which move no wire, and a few buffers.
#
# Sign-off checks hold at TT as well as at FF and SS, so the typical corner
# is loaded too (run 037: -73.9 ps at TT against -82.1 ps at FF).
set groute_setup_margin_ps 25
set groute_hold_margin_ps  15
set groute_slew_margin     20
set groute_cap_margin      20

# The kit's threshold flavours of a cell differ only in their implant
# layers, with the same size and pins, so a cell swapped between them needs
# no new place
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
  return $name
}

# Only new and resized cells move, so that the routes of the rest stand
proc legalize_changed {masters} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [footprint [$inst getMaster]]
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
}

proc footprints {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [footprint [$inst getMaster]]
    }
  }
  return $masters
}

# Cells that repair leaves as they are keep their places below
set masters [footprints]

# The parasitics are then estimated by placement once, so that repair
# estimates the nets it changes by placement too. With the global route as
# the source, every change sent its nets through the incremental global
# router, and repair ran at about 20 endpoints a minute (run 039: 2,074
# setup endpoints, 3,009 hold endpoints); read back over placement
# estimates, hold repair ran through 2,360 endpoints in four minutes.
set grt_spef $results/5_1_grt.spef
estimate_parasitics -global_routing -spef_file $grt_spef
estimate_parasitics -placement
foreach corner $groute_corners {
  read_spef -corner $corner [file rootname $grt_spef]_$corner.spef
}
report_stage groute_spef
global_route -start_incremental

# Slews and loads with a margin under the limits (run 037: 512 pins over
# the slew limit at SS once extracted)
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_cap_margin

# Setup on the worst share of the endpoints only: on these parasitics
# repair takes about a second an endpoint, and a swap of threshold alone on
# all 2,074 endpoints under the margin would have taken 40 minutes a pass.
# What is left under the margin goes to the ECO's threshold swaps, which
# move no wire.
repair_timing -setup -setup_margin $groute_setup_margin_ps -repair_tns $repair_tns_percent -max_passes 2 -verbose

# The database after setup repair is kept, so that hold repair can be tried
# again from it
write_db $results/5_1_grt_setup.odb

# Hold at every corner. With -setup_margin, hold repair took about three
# seconds an endpoint here (560 of 3,009 endpoints in 25 minutes on the base
# revision), where a trial without it on the final revision's global route
# repaired 934 endpoints in about 100 seconds. Setup is left to the endpoint
# buffers' own check below and to the ECO's threshold swaps.
repair_timing -hold -hold_margin $groute_hold_margin_ps -verbose
set mended [mend_hold 5 [expr {$groute_setup_margin_ps / 2}] 3]
set skewed [delay_capture_clocks $groute_hold_margin_ps $groute_setup_margin_ps 50]
puts "groute: $mended hold buffers on endpoint pins, $skewed capture clock pins delayed"
report_stage groute_repaired
foreach corner {typ slow} {
  puts [format "groute_repaired: hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
}

legalize_changed $masters
route_incremental timing
estimate_parasitics -global_routing
file delete {*}[glob -nocomplain [file rootname $grt_spef]_*.spef]
report_stage groute_routed
foreach corner {typ slow} {
  puts [format "groute_routed: hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
}

# Setup once more, with the router in the loop, so that each change is
# routed and timed on its routed wires. Repair above estimates the nets it
# makes by placement, and once they were routed setup fell from -20.2 to
# -214.7 ps on the base revision (run 039); a second such round and a whole
# global route again both left it there. With the router in the loop, the
# worst 5% of the endpoints took it to -24.9 ps in five minutes, almost all
# by threshold swaps (run 039, section 8). A database read back from disk
# stopped the incremental router with GRT-0183, so this runs here, in the
# stage's own session.
set groute_loop_margin_ps  10
set groute_loop_tns_percent 5
set masters [footprints]
global_route -start_incremental
repair_timing -setup -setup_margin $groute_loop_margin_ps -repair_tns $groute_loop_tns_percent -max_passes 1 -verbose
legalize_changed $masters
route_incremental loop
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
foreach corner {typ slow} {
  puts [format "groute: hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
report_units groute
report_clock_trees groute
report_port_flops groute 30
report_macro_hold groute
write_db $results/5_1_grt.odb
