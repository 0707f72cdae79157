# =============================================================================
# cts.tcl   Clock trees, SRAM clock taps, post-tree repair
# =============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_reports.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/scan.tcl

load_stage $results/3_place.odb cts
estimate_parasitics -placement

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before their flops. Their clock pins come off now and go back one
# buffer level above the wrapper flops once the tree stands.
set sram_taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set clock_iterm ""
  set wrapper {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set clock_iterm [$inst findITerm [get_property $pin lib_pin_name]]
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {![$start is_top_level_port]} {
        dict set wrapper [sta::sta_to_db_inst [$start instance]] 1
      }
    }
  }
  if {$clock_iterm eq ""} {
    error "sram $name: no clock pin"
  }

  # Only flops on the SRAM's own clock net count, so a tap never crosses a
  # clock gate
  set clock_net [$clock_iterm getNet]
  set flops {}
  foreach flop [dict keys $wrapper] {
    if {[[$flop getMaster] isBlock]} continue
    foreach iterm [$flop getITerms] {
      if {[$iterm getNet] eq $clock_net} {
        lappend flops $iterm
      }
    }
  }
  if {![llength $flops]} {
    error "sram $name: no wrapper flop shares its clock net [$clock_net getName]"
  }
  dict set sram_taps $name [list $clock_iterm $flops]
  $clock_iterm disconnect
}
puts "cts: [dict size $sram_taps] sram clock pins taken off the tree"

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# The RTL instantiates the smallest RVT gate, and each gate drives a whole
# branch of the tree, up to a thousand registers
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates sized to [$gate_master getName]"
detailed_placement -max_displacement {80 60}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Both clocks get a tree from their own port. BUFx12 over M5 wire keeps the
# insertion near 300 ps over the strip. The builder's own insertion delay
# put the free registers behind a chain of delay buffers, about 100 ps later
# than the gated branches need, so branches are balanced afterwards instead.
set_routing_layers -signal M2-M7 -clock M4-M7
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -no_insertion_delay \
  -repair_clock_nets
estimate_parasitics -placement

# A few leaf nets of the small gated trees spread over 40 to 80 um, and
# their far registers saw up to 142 ps of slew at TT at global route
centre_clock_leaf_drivers 15
split_wide_clock_nets 40 25
separate_clock_units
detailed_placement -max_displacement {80 60}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Branch balancing
# -----------------------------------------------------------------------------

# Late branches move up the tree in two rounds, then early ones get delay
# buffers in two more, each measured on the tree as it then stands
set_propagated_clock [all_clocks]
set clock_target_ps 370
set clock_unit_limit_ps 20
balance_clock_units clk $clock_target_ps $clock_unit_limit_ps 1 up
balance_clock_units clk $clock_target_ps $clock_unit_limit_ps 2 up
balance_clock_units clk $clock_target_ps $clock_unit_limit_ps 3 delay
balance_clock_units clk $clock_target_ps $clock_unit_limit_ps 4 delay
report_clock_units clk

# -----------------------------------------------------------------------------
# SRAM clock taps
# -----------------------------------------------------------------------------

# A tree net spreads over tens of microns, and an SRAM pin hung on it directly
# saw a slew of over 700 ps. Each SRAM gets a buffer of its own beside the
# pin instead, fed from the net two levels above its wrapper flops, so that
# it still arrives one buffer level ahead of them.
set tap_buffer BUFx8_ASAP7_75t_L
set micron [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $tap_buffer]

proc buffer_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Arrival at FF of a clock pin on the tree, in ps
proc iterm_arrival_fast {iterm} {
  clock_pin_arrival [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] clk fast
}

set sram_lead_fast_ps 30
set sram_feed_distance_um 60
set sram_feed_delay_fast_ps 15
sta::worst_slack -max
set tap_count 0
dict for {name tap} $sram_taps {
  lassign $tap clock_iterm flops
  incr tap_count

  # Leaf buffer nearest the SRAM's clock pin among those of its wrapper flops
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach flop_clock $flops {
    set driver [[$flop_clock getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [$driver getInst]]
    }
  }
  if {$nearest eq ""} {
    error "sram $name: no tree buffer drives its wrapper flops"
  }
  set leaf [lindex $nearest 1]

  # The tap climbs buffers, never a clock gate, until the net arrives the
  # planned lead ahead of the wrapper flops at FF. Balancing put delay
  # buffers above many leaves, so a fixed count of levels fell short.
  set flop_arrival [iterm_arrival_fast [lindex $flops 0]]
  set tap_pin [buffer_input_iterm $leaf]
  while {[iterm_arrival_fast $tap_pin] > $flop_arrival - $sram_lead_fast_ps} {
    set upper [[$tap_pin getNet] getFirstOutput]
    if {$upper eq "NULL" || ![regexp {^BUF} [[[$upper getInst] getMaster] getName]]} break
    set tap_pin [buffer_input_iterm [$upper getInst]]
  }
  set tap_net [$tap_pin getNet]

  # A tap far from its SRAM hung a long wire on an upper net of the tree and
  # slowed that net's other branches: on run 039's global route,
  # clknet_4_12_0_clk fed an SRAM buffer 230 um away, and the leaf buffers
  # beside its driver saw 324 ps of slew and arrived 108 ps late at FF, which
  # put 147 ps between the line store's gated and free registers. Such a tap
  # gets a feed buffer beside the net's driver, which alone drives the long
  # wire, and the tap climbs one level more to make up for it.
  set tap_driver [[$tap_net getFirstOutput] getInst]
  lassign [$tap_driver getLocation] driver_x driver_y
  set feed_needed [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) > $sram_feed_distance_um * $micron}]
  if {$feed_needed} {
    while {[iterm_arrival_fast $tap_pin] > $flop_arrival - $sram_lead_fast_ps - $sram_feed_delay_fast_ps} {
      set upper [[$tap_pin getNet] getFirstOutput]
      if {$upper eq "NULL" || ![regexp {^BUF} [[[$upper getInst] getMaster] getName]]} break
      set tap_pin [buffer_input_iterm [$upper getInst]]
    }
    set tap_net [$tap_pin getNet]
    set tap_driver [[$tap_net getFirstOutput] getInst]
    lassign [$tap_driver getLocation] driver_x driver_y
    set feed [odb::dbInst_create $block $tap_master sram_clock_feed_$tap_count]
    set feed_net [odb::dbNet_create $block sram_clock_feed_$tap_count]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect $tap_net
    [$feed findITerm Y] connect $feed_net
    $feed setLocation $driver_x $driver_y
    $feed setPlacementStatus PLACED
    set tap_net $feed_net
  }

  # Beside the pin, just outside the macro halo
  set macro [$block findInst $name]
  set box [$macro getBBox]
  set offset [expr {round(($macro_halo + 0.5) * $micron)}]
  set x [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + $offset : [$box xMin] - $offset - [$tap_master getWidth]}]
  set buffer [odb::dbInst_create $block $tap_master sram_clock_buffer_$tap_count]
  set net [odb::dbNet_create $block sram_clock_$tap_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  $clock_iterm connect $net
  $buffer setLocation $x [expr {$pin_y - [$tap_master getHeight]}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s through %s, beside %s%s" $name [$tap_net getName] [$buffer getName] [$leaf getName] [expr {$feed_needed ? ", fed from beside the driver" : ""}]]
}
global_connect

# -----------------------------------------------------------------------------
# Propagated clocks and port budgets
# -----------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again
set ::clock_tree_built 1
read_constraints cts
estimate_parasitics -placement
detailed_placement -max_displacement {80 60}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Stitched by location before the tree existed, the chains crossed between
# branches at every few flops, and hold repair put about 16,000 buffers on
# them. Ordered by clock leaf, a chain crosses only between leaves. The
# chains' last flops drive scan_out, so this comes before the port flops are
# aligned.
stitch_scan_chains clk ring_clk 7 leaf
puts "cts: [remove_unloaded_drivers] unloaded drivers removed"
global_connect
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port flops
# -----------------------------------------------------------------------------

# Port budgets count from the mean arrival, so a port flop far from it costs
# its port that much. Such flops move, in groups that share a leaf net, to a
# buffer of their own fed from the tree net whose arrival plus one leaf stage
# lands nearest the mean. A second pass corrects what the estimate missed.
set port_limit_ps 20
align_port_flops $port_limit_ps 1
align_port_flops $port_limit_ps 2

report_stage cts_tree
report_clock_trees cts_tree
report_macro_hold cts_tree
write_db $results/4_1_tree.odb

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The hold margin covers the change from placement estimates to routed
# parasitics. Two passes of setup repair took the worst slack most of the
# way, and further passes ran on for half an hour.
set hold_margin_ps 10
set repair_passes 2
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent -max_passes $repair_passes -verbose
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin_ps -verbose
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    dict set hold_buffers [$inst getName] 1
  }
}

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

detailed_placement -max_displacement {80 60}
optimize_mirroring
estimate_parasitics -placement

# Legalizing the hold buffers moves cells on setup paths too, so setup is
# repaired once more on legal positions
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent -max_passes $repair_passes -verbose
detailed_placement -max_displacement {80 60}
check_placement -verbose
global_connect
estimate_parasitics -placement

require_supply_connections
report_stage cts
report_channels cts
report_units cts
report_clock_trees cts
report_port_flops cts 30
report_macro_hold cts
set line "hold buffers [dict size $hold_buffers], [count_macro_hold_buffers $hold_buffers] of them before SRAM inputs"
set channel [open $reports/cts.sram_hold.rpt a]
puts $channel $line
close $channel
puts "cts: $line"
write_placement_boxes $results/4_cts.boxes
write_db $results/4_cts.odb
