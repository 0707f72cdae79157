# =============================================================================
# detail_route.tcl   Detailed routing and its violation count
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/drc_count.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/5_1_grt.odb
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}
set block [ord::get_db_block]
puts "detail route: layers [[[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]] getName] to [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The thread count comes from the command line and stays fixed, since the
# router's result depends on it. ROUTE_ITERATIONS names the last pass, counted
# from 0, for a whole layout however dirty when time is short.
set route_options {}
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
  lappend route_options -droute_end_iter $::env(ROUTE_ITERATIONS)
}
puts "detail route: [ord::thread_count] threads $route_options"
detailed_route \
  -output_drc $reports/route.drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1 \
  {*}$route_options

# -----------------------------------------------------------------------------
# Checks and database
# -----------------------------------------------------------------------------

# ASAP7 has no antenna rules, so this finds nothing on this kit
check_antennas -report_file $reports/route.antennas.rpt

# -----------------------------------------------------------------------------
# Filler
# -----------------------------------------------------------------------------

# Gaps are filled only once the wires stand, as the platform's own flow does.
# Decap cells placed before routing put M1 obstructions beside the cell pins,
# and the first router pass then left half of its violations on M2 there.
# Each threshold flavour has its own filler, since a gap takes its
# neighbours' implant.
set fill_cells {}
foreach vt $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# The routing is saved under a name of its own first, so that a report that
# cannot be read stops the stage without losing hours of routing
write_db $results/5_2_route.odb
set markers [count_route_markers $reports/route.drc.rpt]
set channel [open $reports/route.figures w]
puts $channel [format "%-18s %s" drc_markers $markers]
close $channel
puts "detail route: $markers violations"
file rename -force $results/5_2_route.odb $results/5_route.odb
