# =============================================================================
# eco_route.tcl   Detailed routing of the ECO's nets, filler, database
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/drc_count.tcl
source $::env(FLOW_DIR)/wire_hold.tcl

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

  # ECO_ROUTE_MODE held holds every net that the ECO did not
  # touch as a special net with fixed wires (flow/wire_hold.tcl), so that the
  # router lays the touched nets alone and moves no other wire, the clock
  # nets' included. The mode whole takes the wires of every signal net out
  # and keeps the guides, so that the router lays the whole block from its
  # first pass as the routing stage does; on run 044 that laid the clock
  # nets again and gave back the repair (runs/044, section 3). The mode
  # touched keeps the untouched nets' wires as regular wires, which the
  # router lays again in each worker of its first pass: on run 040's route
  # it stopped in three sessions with DRT-1231 on pins of flops that the
  # ECO had not touched, each about two hours in (runs/041, section 4).
  set mode [expr {[info exists ::env(ECO_ROUTE_MODE)] ? $::env(ECO_ROUTE_MODE) : "held"}]
  set block [ord::get_db_block]
  set held {}
  if {$mode eq "whole"} {
    set taken 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
      }
    }
    puts "eco route: mode whole, wires taken out of $taken nets"
  } elseif {$mode eq "held"} {
    set touched {}
    set channel [open $reports/eco.touched]
    while {[gets $channel line] >= 0} {
      dict set touched [lindex $line 0] 1
    }
    close $channel
    dict for {name value} $touched {
      if {[$block findNet $name] eq "NULL"} {
        error "eco route: touched net $name is not in the block"
      }
    }

    # The first session also lays again the nets whose low wires cross a
    # cell that the repair placed, sized or moved, since a held wire there
    # may cover the cell's pins; the list of cells is then used up
    if {[file exists $reports/eco.cells]} {
      set channel [open $reports/eco.cells]
      set cells [lmap line [split [string trim [read $channel]] \n] {lindex $line 0}]
      close $channel
      set cleared 0
      foreach net [nets_over_cells $block $cells 100] {
        if {[dict exists $touched [$net getName]]} continue
        odb::dbWire_destroy [$net getWire]
        dict set touched [$net getName] 1
        incr cleared
      }
      add_touched_nets $reports/eco.touched $touched
      file rename -force $reports/eco.cells $reports/eco.cells.used
      puts "eco route: $cleared nets over [llength $cells] changed cells laid again too"
    }
    write_wire_signatures $block $reports/eco.wires.held

    # The router stored its access points in the database at the route.
    # With held nets among them, its writer then stopped on signal 11 in
    # dbITerm::setAccessPoint at the end of a clean route (runs/045,
    # section 3); with the stored points taken out first, as in a database
    # read from a DEF, the same route ended and wrote its result. Pin
    # access finds them again in any case.
    set points 0
    foreach point [$block getAccessPoints] {
      odb::dbAccessPoint_destroy $point
      incr points
    }
    puts "eco route: $points stored access points taken out"
    set held [hold_wires $block {}]
    puts "eco route: mode held, [dict size $touched] touched nets to lay"
  } elseif {$mode ne "touched"} {
    error "ECO_ROUTE_MODE is '$mode', not held, whole or touched"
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
  if {$failed && $mode eq "held"} {
    error $message
  }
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

  # Each held net gets its own wire back, and every wire outside the
  # touched nets must stand as the route left it
  if {$mode eq "held"} {
    release_wires $held
    write_wire_signatures $block $reports/eco.wires.routed
    check_kept_wires $block $reports/eco.wires.held $reports/eco.wires.routed $touched "the held reroute"
    check_kept_wires $block $reports/eco.wires.route $reports/eco.wires.routed $touched "the ECO stage"

    # Violations that the router could not clear among held wires: the
    # nets that they name lose their wires, the database is written again,
    # and the session ends with status 3, so that the stage's recipe starts
    # another session that lays them again too
    if {$markers > 0} {
      set again 0
      dict for {name net} [marker_nets $block $reports/eco.drc.rpt] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          dict set touched $name 1
          incr again
        }
      }
      if {$again} {
        add_touched_nets $reports/eco.touched $touched
        write_db $results/5_3_eco.odb
        puts "eco route: $markers violations left; wires taken out of the $again nets they name, for another session"
        exit 3
      }
    }
  }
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
