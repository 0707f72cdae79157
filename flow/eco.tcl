# =============================================================================
# eco.tcl   Repair on extracted parasitics of the routed block
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_reports.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/clock_slew.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/port_align.tcl
source $::env(FLOW_DIR)/wire_hold.tcl
set repair_stage eco

# Sign-off checks hold at TT as well as at FF and SS, and on run 036 some
# paths were worse at TT than at SS (row_weight_next to row_weight, -36 ps
# at TT, -18 ps at SS), so the ECO loads the typical corner too
dict set corner_letters typ TT
set eco_corners {slow fast typ}
load_stage $results/5_route.odb eco $eco_corners
set block [ord::get_db_block]

# The SPEF below was written with these names (extract.tcl)
source $::env(FLOW_DIR)/net_names.tcl
rename_nets_like_instances eco

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# The routed wires were extracted in a session of their own, since
# extraction drops the router's patches from the database it works on. The
# kit has one extraction rule set, so every corner reads the same SPEF.
foreach corner $eco_corners {
  read_spef -corner $corner $results/5_route.spef
}

# Each port budget counts from the register nearest the mean clock arrival
# (at_mean_arrival in the constraints), picked when the constraints are
# read. Sign-off reads the parasitics first, and the stage read its
# constraints before them, on wires of no length. On run 039's global route
# the two picks lay about 63 ps apart, which moved the output ports' hold at
# FF from -34.0 to +29.3 ps and the inputs' from +61.7 to -1.6 ps, so the
# constraints are read again here, on the extracted wires, as sign-off reads
# them.
read_constraints eco

remove_fillers
report_stage eco_before

# Every wire as the route left it, so that the stage can show which nets it
# changed and that it kept every other wire
write_wire_signatures $block $reports/eco.wires.route

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The kit's threshold flavours of a cell differ only in their implant
# layers, with the same size and pins, so a cell swapped between them keeps
# its place and its wires. A cell's state names its master without the
# flavour.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
  return $name
}

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set state [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
  return $state
}

# Changed cells by kind, for the stage's report: new cells by master, and the
# counts of resized and moved cells
proc report_changed_cells {before after} {
  set new {}
  set resized 0
  set moved 0
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict incr new [lindex $state 0]
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      incr resized
    } elseif {[dict get $before $name] ne $state} {
      incr moved
    }
  }
  set removed 0
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  set total 0
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $new] {
    puts [format "eco: new %-22s %5d" $master $count]
    incr total $count
  }
  puts "eco: $total new, $resized resized, $moved moved, $removed removed cells"
}

# A route that still holds many violations is not repaired, since the
# router would lay the repaired nets among them again. Its database goes on
# with filler only, and the stage says so.
set channel [open $reports/route.figures]
set route_figures [read $channel]
close $channel
if {![regexp -line {^drc_markers\s+(\d+)} $route_figures -> route_markers]} {
  error "route.figures holds no drc_markers line"
}
set eco_marker_limit 500
set changed {}
set touched {}

# The repair aims above zero, since the reroute moves slack by a few
# picoseconds either way (within 7 ps on a block of this kit when every wire
# was laid again from its guide). Setup's margin costs no wire, since it is
# met by threshold swaps first; hold's margin costs a buffer and its nets, and
# only the nets that the ECO touches are laid again, so it is smaller.
set eco_setup_margin_ps 8
set eco_hold_margin_ps  5
set eco_slew_margin     5
set eco_cap_margin      5

# ECO_REPAIR=0 takes the route as it stands to the finishing stage, with
# filler only, so that the bare route can be signed off on its own.
# ECO_REPAIR=swap repairs setup by threshold swaps alone: every cell keeps
# its place, size and pins, so every wire stands and nothing is routed
# again. A detailed route of the whole block takes three to five hours on
# this machine (runs/037, 040), and the full repair's reroute as long
# (runs/041), so the swap alone serves where the route's figures allow it.
set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "1"}]
if {$eco_repair ni {0 1 swap}} {
  error "ECO_REPAIR is '$eco_repair', not 0, 1 or swap"
}
set eco_route 0
if {$eco_repair eq "0"} {
  puts "eco: ECO_REPAIR is 0, so nothing is repaired"
} elseif {$route_markers > $eco_marker_limit} {
  puts "eco: the route has $route_markers violations, over $eco_marker_limit, so nothing is repaired"
} elseif {$eco_repair eq "swap"} {
  set before [cell_state]
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  # The global router must hold its grid while cells change master, since
  # it marks their nets dirty (without it the swap stopped on signal 11 in
  # grt::GlobalRouter::addDirtyNet). Pins stay where they were, so only the
  # guides are laid again. The router's end takes the detailed wires out of
  # every dirty net, so every wire is kept off its net for that step
  # (flow/wire_hold.tcl), and every wire is compared after it.
  # The sequence vt_swap alone still sized 9 cells up and swapped the pins
  # of 12 on run 043's route, so pin swaps and the last gasp, which sizes,
  # are turned off, and both cells and pins are checked after it.
  set nets_before [net_state]
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -skip_gate_cloning -skip_buffering \
    -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_passes 4 -verbose
  end_incremental_keeping_wires $block {}
  # A swap that moved, resized or added a cell, or moved a net to another
  # pin or changed its wire, would leave wires to lay
  if {[cell_state] ne $before} {
    error "eco: the threshold swap moved, resized, added or removed a cell"
  }
  if {[net_state] ne $nets_before} {
    error "eco: the threshold swap moved a net to another pin"
  }
  write_wire_signatures $block $reports/eco.wires.repair
  check_kept_wires $block $reports/eco.wires.route $reports/eco.wires.repair {} "the threshold swap"
  set swapped {}
  foreach inst [$block getInsts] {
    set was [dict get $masters_before [$inst getName]]
    set now [[$inst getMaster] getName]
    if {$was ne $now} {
      regexp {_(L|R|SL)$} $was -> from
      regexp {_(L|R|SL)$} $now -> to
      dict incr swapped "$from to $to"
    }
  }
  set total 0
  dict for {kind count} $swapped {
    puts [format "eco: swapped %-10s %5d" $kind $count]
    incr total $count
  }
  puts "eco: ECO_REPAIR is swap: $total cells swapped between thresholds, no wire to lay again"
} else {
  set before [cell_state]
  set nets_before [net_state]
  global_route -start_incremental

  # Port flops on the extracted clock wires, which differ from the tree's
  # estimate by tens of picoseconds, each group's feed tried on the timer
  align_port_flops_measured 20 eco

  # Clock pins over the sign-off's 60 ps at TT on the extracted wires, with
  # 5 ps left for the rerouted nets
  repair_clock_pin_slew 55 typ 3

  # Setup first by threshold swap alone, which moves no cell and no wire.
  # On run 037's route it took setup from -105.9 to -19.9 ps with 439 swaps,
  # where the full repair touched 2,250 cells and 4,780 nets.
  repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_passes 4 -verbose

  # Then slews and loads with a margin under the limits, setup on what the
  # swap left, and hold, since the parasitics are now those of the wires
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns $repair_tns_percent -max_passes 2 -verbose
  repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $eco_setup_margin_ps -verbose
  set mended [mend_hold 0 [expr {$eco_setup_margin_ps + 20}] 3]
  puts "eco: $mended hold buffers on endpoint pins"
  set skewed [delay_capture_clocks 3 $eco_setup_margin_ps 50]
  puts "eco: $skewed capture clock pins delayed"

  # Only new and resized cells may move; a threshold swap is no resize
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [footprint [$inst getMaster]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement -max_displacement {80 60}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Every net on a cell that is new, resized or moved, and every net whose pins
  # changed, loses its wires, so the router lays them again from the new guides
  set after [cell_state]
  report_changed_cells $before $after
  set touched {}
  dict for {name pins} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $changed] new or resized cells, [dict size $touched] nets rerouted"

  # The global router's end would take the wires out of every net that it
  # holds dirty, those of cells swapped between thresholds too, so only the
  # touched nets meet it without their wires
  end_incremental_keeping_wires $block $touched -congestion_report_file $reports/eco.congestion.rpt
  write_wire_signatures $block $reports/eco.wires.repair
  check_kept_wires $block $reports/eco.wires.route $reports/eco.wires.repair $touched "the repair"
  set eco_route [expr {[dict size $touched] > 0}]
}

# The nets whose wires the router lays again, for the routing session's
# check that it kept every other wire, and the cells that the repair
# placed, sized or moved, whose area the routing session clears
set channel [open $reports/eco.touched w]
foreach name [dict keys $touched] {
  puts $channel [list $name]
}
close $channel
set channel [open $reports/eco.cells w]
foreach inst $changed {
  puts $channel [list [$inst getName]]
}
close $channel

# -----------------------------------------------------------------------------
# Reports and database
# -----------------------------------------------------------------------------

# The repaired database goes to the routing session (flow/eco_route.tcl)
# with its new guides. The router runs in a session of its own, without the
# three corners and their parasitics in memory: the router alone reached 40
# GB on run 037, and the ECO's session with it 42.8 GB of the machine's 47.
write_db $results/5_3_eco.odb
report_stage eco
report_port_flops eco 30
report_macro_hold eco
set channel [open $reports/eco.figures a]
puts $channel [format "%-18s %d" changed_cells [llength $changed]]
puts $channel [format "%-18s %d" rerouted_nets [dict size $touched]]
puts $channel [format "%-18s %d" eco_route $eco_route]
close $channel
