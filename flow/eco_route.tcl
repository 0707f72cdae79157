# =============================================================================
# eco_route.tcl   Detailed routing of the ECO's nets, filler, database
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/drc_count.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# The repair session (flow/eco.tcl) wrote its database with the guides of
# the nets it changed, whose wires it took out, and says in its figures
# whether anything is left to route
read_db $results/5_3_eco.odb
set channel [open $reports/eco.figures]
set figures [read $channel]
close $channel
if {![regexp -line {^eco_route\s+([01])$} $figures -> eco_route]} {
  error "eco.figures holds no eco_route line"
}
if {![regexp -line {^drc_markers\s+(\d+)} [read [set channel [open $reports/route.figures]]] -> markers]} {
  error "route.figures holds no drc_markers line"
}
close $channel

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The router keeps the wires of untouched nets and lays the rest from their
# guides, at the routing stage's pinned thread count and last pass
if {$eco_route} {
  if {![grt::have_routes]} {
    error "5_3_eco.odb holds no global routes"
  }
  set route_options {}
  if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
    lappend route_options -droute_end_iter $::env(ROUTE_ITERATIONS)
  }
  puts "eco route: [ord::thread_count] threads $route_options"

  # ECO_ROUTE_MODE whole takes the wires of every signal net out and keeps
  # the guides, so that the router lays the whole block from its first pass
  # as the routing stage does. On run 040's route the mode 'touched', which
  # keeps the wires of untouched nets, stopped in three sessions with
  # DRT-1231 on pins of flops that the ECO had not touched, each in the
  # third pass and about two hours in (runs/041, section 4). The flops'
  # stored access points equal those that pin access finds again on the
  # ECO's database (runs/042), so no cause in the flow's data is known.
  set mode [expr {[info exists ::env(ECO_ROUTE_MODE)] ? $::env(ECO_ROUTE_MODE) : "touched"}]
  if {$mode eq "whole"} {
    set taken 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
      }
    }
    puts "eco route: mode whole, wires taken out of $taken nets"
  } elseif {$mode ne "touched"} {
    error "ECO_ROUTE_MODE is '$mode', not whole or touched"
  }

  # The router can stop with DRT-1231 on a pin that has no access point, on
  # a net that the ECO did not touch (run 040's ECO: two flop pins, ten
  # minutes in). Such nets lose their wires too, the database is written
  # again, and the session ends with status 3, so that the stage's recipe
  # starts the router once more on it.
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/eco.drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$route_options
  } message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![string match *DRT-1231* $message] || ![llength $pins]} {
      error $message
    }
    set block [ord::get_db_block]
    set destroyed {}
    foreach {match name} $pins {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco route: no instance of pin $name"
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        lappend destroyed [$net getName]
      }
    }
    write_db $results/5_3_eco.odb
    puts "eco route: DRT-1231 on [expr {[llength $pins] / 2}] pins; wires taken out of [llength $destroyed] nets: [join $destroyed {, }]"
    exit 3
  }
  set markers [count_route_markers $reports/eco.drc.rpt]
} else {
  puts "eco route: nothing to route, the route's $markers violations stand"
}

# -----------------------------------------------------------------------------
# Filler
# -----------------------------------------------------------------------------

set fill_cells {}
foreach vt $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

# The database goes out before any extraction, which would drop the
# router's patches. The final stage extracts the ECO's result.
write_db $results/5_eco.odb
set channel [open $reports/eco.figures a]
puts $channel [format "%-18s %s" drc_markers $markers]
close $channel
puts "eco route: $markers violations after routing"
