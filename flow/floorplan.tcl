# =============================================================================
# floorplan.tcl   Outline, macro tiers, taps, pins and power grid
# =============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl

# -----------------------------------------------------------------------------
# Netlist and scan flops
# -----------------------------------------------------------------------------

read_physical_views
read_timing_views
read_verilog $results/1_synth.v
link_design $design_top
read_constraints synth
set_parasitics
set_dont_use $dont_use_cells

# ABC buffers high fanout in long chains. They go now, and repair buffers
# those nets again once the cells are placed.
remove_buffers

# Scan flops go in before sizing, so the outline holds them
swap_scan_flops
stitch_scan_chains clk ring_clk 7

# -----------------------------------------------------------------------------
# Frozen floorplan
# -----------------------------------------------------------------------------

# A revision that names frozen files takes its outline, macros and pins from
# them, because it must keep the base revision's floorplan exactly
if {![info exists frozen_floorplan]} {
  set frozen_floorplan ""
}
set frozen_macros {}
set frozen_pins {}
if {$frozen_floorplan ne ""} {
  foreach part {outline macros pins} {
    if {![file exists $frozen_floorplan/$part.tcl]} {
      error "$frozen_floorplan/$part.tcl is missing, written by make frozen-floorplan from the base revision"
    }
    source $frozen_floorplan/$part.tcl
  }
  puts "floorplan: frozen from $frozen_floorplan, [llength $frozen_macros] macros, [llength $frozen_pins] pins"
}

# -----------------------------------------------------------------------------
# Macro tiers
# -----------------------------------------------------------------------------

# Pairs from west to east, each a left and a right macro found by name
set tiers {
  north {
    {u_cost8*u_ram_0*       u_cost8*u_ram_1*}
    {u_orig_store*u_ram_a0* u_orig_store*u_ram_a1*}
    {u_orig_store*u_ram_b0* u_orig_store*u_ram_b1*}
    {u_line_store*u_ram_0*  u_line_store*u_ram_1*}
  }
  south {
    {u_cost16*u_ram_0*      u_cost16*u_ram_1*}
    {u_recon_in*u_ram_0*    u_recon_in*u_ram_1*}
    {u_line_store*u_ram_2*  u_line_store*u_ram_3*}
    {u_cost32*u_ram_0*      u_cost32*u_ram_1*}
  }
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc find_macro {pattern} {
  global macros macro_masters
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] in $macro_masters} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

set tier_insts {}
set tier_widths {}
set tier_heights {}
dict for {tier pairs} $tiers {
  set width 0.0
  set height 0.0
  set placed {}
  foreach pair $pairs {
    set insts [lmap pattern $pair {find_macro $pattern}]
    foreach inst $insts {
      set master [$inst getMaster]
      set width [expr {$width + double([$master getWidth]) / $micron}]
      set height [expr {max($height, double([$master getHeight]) / $micron)}]
    }
    lappend placed $insts
  }
  dict set tier_insts $tier $placed
  dict set tier_widths $tier $width
  dict set tier_heights $tier $height
}
set listed [llength [concat {*}[concat {*}[dict values $tier_insts]]]]
if {$listed != [llength $macros]} {
  error "[llength $macros] macros in the netlist, $listed in the tiers"
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set pair_count [llength [dict get $tiers north]]
set widest_tier [tcl::mathfunc::max {*}[dict values $tier_widths]]
set min_width [expr {$widest_tier + $pair_count * $min_channel}]
set min_height [expr {[dict get $tier_heights north] + [dict get $tier_heights south] + $min_middle}]
if {$frozen_floorplan ne ""} {
  if {$frozen_dbu != $micron} {
    error "frozen floorplan in $frozen_dbu units per um, the database in $micron"
  }
  set die_area $frozen_die
  lassign $frozen_core core_llx core_lly core_urx core_ury
  set core_width [expr {$core_urx - $core_llx}]
  set core_height [expr {$core_ury - $core_lly}]
} else {
  if {$core_width eq ""} {
    set core_area [expr {$cell_area / $target_utilization + $macro_area}]
    set core_height [expr {sqrt($core_area / $aspect_ratio)}]
    set core_width [expr {$core_area / $core_height}]
    set core_height [snap_up [expr {max($core_height, $min_height)}] $outline_grid]
    set core_width [snap_up [expr {max($core_area / $core_height, $min_width)}] $outline_grid]
  }
  set core_llx $core_margin
  set core_lly $core_margin
  set core_urx [expr {$core_margin + $core_width}]
  set core_ury [expr {$core_margin + $core_height}]
  set die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]
if {$core_width < $min_width || $core_height < $min_height} {
  error "core $core_width x $core_height is below the tiers' $min_width x $min_height"
}

initialize_floorplan \
  -die_area $die_area \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Macro placement
# -----------------------------------------------------------------------------

proc to_dbu {value} {
  global micron
  return [expr {round($value * $micron)}]
}

# Frozen macros are placed without snapping and read back, so that any
# difference from the base revision stops the stage
if {$frozen_floorplan ne ""} {
  set placed {}
  foreach macro $frozen_macros {
    lassign $macro name master x y orient status
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      error "frozen macro $name is no macro of the netlist"
    }
    if {[[$inst getMaster] getName] ne $master} {
      error "frozen macro $name is a $master, the netlist has a [[$inst getMaster] getName]"
    }
    if {$status ni {FIRM LOCKED}} {
      error "frozen macro $name has status $status"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus $status
    set box [$inst getBBox]
    if {[$box xMin] != [to_dbu $x] || [$box yMin] != [to_dbu $y] || [$inst getOrient] ne $orient} {
      error "macro $name stands at [$box xMin] [$box yMin] [$inst getOrient], frozen at $x $y $orient"
    }
    lappend placed $name
  }
  if {[llength $placed] != [llength $macros] || [llength [lsort -unique $placed]] != [llength $placed]} {
    error "[llength $macros] macros in the netlist, [llength $placed] frozen placements"
  }
} else {
  # Each pair stands mirrored, pins facing the channel between its two
  # macros. Pairs abut, the outer macros are flush with the core edges to
  # within a site, and the north tier is flush with the top, so no short
  # untapped rows are left. Macros stand on the site grid, and the outline
  # grid keeps their M4 pins on the M4 tracks.
  set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $micron}]
  dict for {tier pairs} $tier_insts {
    set free [expr {$core_width - [dict get $tier_widths $tier]}]
    set channel [expr {floor($free / $pair_count / $site_width) * $site_width}]
    set x $core_llx
    set index 0
    foreach pair $pairs {
      lassign $pair left right
      set left_width [expr {double([[$left getMaster] getWidth]) / $micron}]
      set right_width [expr {double([[$right getMaster] getWidth]) / $micron}]
      set right_x [expr {$x + $left_width + $channel}]
      if {[incr index] == $pair_count} {
        set right_x [expr {$core_urx - $right_width}]
      }
      set right_x [expr {$core_llx + [snap_down [expr {$right_x - $core_llx}] $site_width]}]
      foreach inst [list $left $right] orient {MY R0} position [list $x $right_x] {
        set height [expr {double([[$inst getMaster] getHeight]) / $micron}]
        set y [expr {$tier eq "north" ? $core_ury - $height : $core_lly}]
        place_macro -macro_name [$inst getName] -location [list $position $y] -orientation $orient
        $inst setPlacementStatus FIRM
      }
      set x [expr {$core_llx + [snap_up [expr {$right_x + $right_width - $core_llx}] $site_width]}]
    }
  }
}

# The halo becomes a hard blockage, which global placement respects as well
set halo [expr {round($macro_halo * $micron)}]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/pdn.tcl

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc macro_span {insts} {
  global micron
  set low {}
  set high {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend low [expr {double([$box xMin]) / $micron}]
    lappend high [expr {double([$box xMax]) / $micron}]
  }
  return [format "%.3f-%.3f" [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

# Frozen pins are placed one by one and read back, and the pin placer never
# runs, so no pin follows the netlist
if {$frozen_floorplan ne ""} {
  file delete -force $results/2_floorplan.pins.tcl
  set frozen_names {}
  foreach pin $frozen_pins {
    lassign $pin edge name layer x_low y_low x_high y_high
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      error "frozen pin $name is no signal port of the netlist"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]] \
      -pin_size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
      lappend boxes {*}[$bpin getBoxes]
    }
    set box [lindex $boxes 0]
    set frozen_box [lmap value [list $x_low $y_low $x_high $y_high] {to_dbu $value}]
    if {[llength $boxes] != 1 || [[$box getTechLayer] getName] ne $layer
        || [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $frozen_box} {
      error "pin $name placed off its frozen box $layer $frozen_box"
    }
    lappend frozen_names $name
  }
  set unfrozen {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $frozen_names} {
      lappend unfrozen [$bterm getName]
    }
  }
  if {[llength $unfrozen] || [llength $frozen_names] != [llength [lsort -unique $frozen_names]]} {
    error "frozen pins leave out [llength $unfrozen] ports ([lrange $unfrozen 0 4]) or repeat a port"
  }
} else {
  set north_pairs [dict get $tier_insts north]
  set south_pairs [dict get $tier_insts south]
  set middle_low [expr {$core_lly + [dict get $tier_heights south] + $macro_halo}]
  set middle_high [expr {$core_ury - [dict get $tier_heights north] - $macro_halo}]
  set middle_x [expr {($core_llx + $core_urx) / 2.0}]

  # The decision pins keep a short stretch of their own at the east side of
  # the reconstructed pair's channel, because spread along the whole span they
  # pulled their flops apart and dec_ready missed at their load enables
  set recon_pair [lindex $south_pairs 1]
  set recon_west [lindex [split [macro_span $recon_pair] -] 0]
  set decision_east [expr {double([[[lindex $recon_pair 1] getBBox] xMin]) / $micron}]
  set decision_west [expr {$decision_east - 10.0}]

  # Pixels over the original buffers, clock and reset at the middle of north
  set pin_groups [list \
    [port_names {pix_*}] \
      top:[macro_span [concat {*}[lrange $north_pairs 1 2]]] \
    [port_names {clk rst_n}] \
      top:[format "%.3f-%.3f" [expr {$middle_x - 2.0}] [expr {$middle_x + 2.0}]] \
    [port_names {rec_*}] \
      bottom:[format "%.3f-%.3f" $recon_west $decision_west] \
    [port_names {dec_*}] \
      bottom:[format "%.3f-%.3f" $decision_west $decision_east] \
    [port_names {ring_in_* ring_clk ring_rst_n test_mode scan_en scan_in*}] \
      left:[format "%.3f-%.3f" $middle_low $middle_high] \
    [port_names {ring_out_* scan_out*}] \
      right:[format "%.3f-%.3f" $middle_low $middle_high]]

  # Global placement places the pins again under the same constraints
  set grouped {}
  set channel [open $results/2_floorplan.pins.tcl w]
  foreach {names region} $pin_groups {
    set_io_pin_constraint -pin_names $names -region $region
    puts $channel [list set_io_pin_constraint -pin_names $names -region $region]
    lappend grouped {*}$names
  }
  close $channel
  set ungrouped {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
      lappend ungrouped [$bterm getName]
    }
  }
  if {[llength $ungrouped] || [llength $grouped] != [llength [lsort -unique $grouped]]} {
    error "pin groups leave out [lrange $ungrouped 0 4] or repeat a port"
  }

  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# -----------------------------------------------------------------------------
# Checks and database
# -----------------------------------------------------------------------------

require_supply_connections
report_stage floorplan
write_db $results/2_floorplan.odb
