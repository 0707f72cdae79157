# =============================================================================
# reports.tcl   Stage figures, timing reports and flow guards
# =============================================================================

# -----------------------------------------------------------------------------
# Area and cell figures
# -----------------------------------------------------------------------------

proc design_figures {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  set macro_area 0.0
  set tap_area 0.0
  set cell_area 0.0
  set cells 0
  set support_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[regexp {^(BUF|TIE|HB)} [$master getName]]} {
        incr support_cells
      }
    }
  }
  return [dict create \
    core_area_um2     [format %.1f $core_area] \
    macro_area_um2    [format %.1f $macro_area] \
    cell_area_um2     [format %.1f $cell_area] \
    tap_area_um2      [format %.1f $tap_area] \
    utilization_pct   [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]] \
    cells             $cells \
    cells_no_buffers  [expr {$cells - $support_cells}]]
}

# -----------------------------------------------------------------------------
# Stage report
# -----------------------------------------------------------------------------

proc report_stage {stage} {
  global reports
  set figures [design_figures]
  if {[sta::network_is_linked] && [llength [all_clocks]]} {
    dict set figures setup_wns_ps [format %.1f [sta::worst_slack -max -corner slow]]
    dict set figures setup_tns_ps [format %.1f [sta::total_negative_slack -max -corner slow]]
    if {[sta::find_scene fast] ne "NULL"} {
      dict set figures hold_wns_ps [format %.1f [sta::worst_slack -min -corner fast]]
    }
  }

  set channel [open $reports/$stage.figures w]
  dict for {key value} $figures {
    puts $channel [format "%-18s %s" $key $value]
    puts [format "%-18s %s" $key $value]
  }
  close $channel

  if {[dict exists $figures setup_wns_ps]} {
    report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $reports/$stage.setup_paths.rpt
    report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} >> $reports/$stage.setup_paths.rpt
    if {[sta::find_scene fast] ne "NULL"} {
      report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $reports/$stage.hold_paths.rpt
    }
  }
  return $figures
}

# -----------------------------------------------------------------------------
# Guards
# -----------------------------------------------------------------------------

# An endpoint reached only from an asynchronous input is timed by its
# set_max_delay, which check_setup does not count, so each listed endpoint
# must still have a timed path
proc require_constrained_endpoints {stage} {
  global reports
  set file $reports/$stage.check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  if {[llength $lines] > 200} {
    error "check_setup: [lindex $lines 0] see $file"
  }
  set problems {}
  set heading ""
  foreach line $lines {
    if {[regexp {^Warning: (.*)} $line -> heading]} continue
    set item [string trim $line]
    if {$item eq ""} continue
    if {[string match "*unconstrained endpoints*" $heading]} {
      set pin [sta::find_pin $item]
      if {$pin ne "NULL" && [llength [find_timing_paths -to $pin -path_delay max]]} continue
    }
    lappend problems "$heading $item"
  }
  if {[llength $problems]} {
    error "check_setup: [llength $problems] problems, first [lindex $problems 0], see $file"
  }
}

proc require_supply_connections {} {
  set block [ord::get_db_block]
  set open_pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open_pins]} {
    error "[llength $open_pins] supply pins are not on a supply net, first [lrange $open_pins 0 4]"
  }
}

# -----------------------------------------------------------------------------
# Placement density
# -----------------------------------------------------------------------------

# Cell area over row area in 10 um bins, by tier and middle channel
proc report_channels {stage} {
  global reports
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bin [expr {10 * $micron}]
  set columns [expr {int(ceil(double([$core dx]) / $bin))}]
  set rows [expr {int(ceil(double([$core dy]) / $bin))}]

  set north_low [$core yMax]
  set south_high [$core yMin]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 > $middle_y} {
      set north_low [expr {min($north_low, [$box yMin])}]
    } else {
      set south_high [expr {max($south_high, [$box yMax])}]
    }
  }

  array set free {}
  array set used {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set column 0} {$column < $columns} {incr column} {
      set low [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
      set high [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
      if {$high <= $low} continue
      set key $column,[expr {([$box yMin] - [$core yMin]) / $bin}]
      set free($key) [expr {[info exists free($key)] ? $free($key) : 0.0}]
      set free($key) [expr {$free($key) + double($high - $low) * ([$box yMax] - [$box yMin])}]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [expr {($x - [$core xMin]) / $bin}],[expr {($y - [$core yMin]) / $bin}]
    set used($key) [expr {[info exists used($key)] ? $used($key) : 0.0}]
    set used($key) [expr {$used($key) + double([$master getWidth]) * [$master getHeight]}]
  }

  set channel [open $reports/$stage.density.rpt w]
  puts $channel [format "%-8s %6s %8s %8s" region bins mean_pct max_pct]
  foreach region {north middle south} {
    set count 0
    set total_used 0.0
    set total_free 0.0
    set peak 0.0
    foreach key [array names free] {
      lassign [split $key ,] column row
      set y [expr {[$core yMin] + ($row + 0.5) * $bin}]
      set where [expr {$y >= $north_low ? "north" : ($y <= $south_high ? "south" : "middle")}]
      if {$where ne $region || $free($key) < 0.25 * $bin * $bin} continue
      set area [expr {[info exists used($key)] ? $used($key) : 0.0}]
      incr count
      set total_used [expr {$total_used + $area}]
      set total_free [expr {$total_free + $free($key)}]
      set peak [expr {max($peak, 100.0 * $area / $free($key))}]
    }
    set mean [expr {$total_free > 0 ? 100.0 * $total_used / $total_free : 0.0}]
    puts $channel [format "%-8s %6d %8.1f %8.1f" $region $count $mean $peak]
    puts [format "density %-8s mean %5.1f%% peak %5.1f%%" $region $mean $peak]
  }
  close $channel
}

# -----------------------------------------------------------------------------
# Violations by unit
# -----------------------------------------------------------------------------

# Combinational cells lose their hierarchy in a flat netlist, so a path is
# charged to the unit of its endpoint register
proc report_units {stage} {
  global reports
  set units {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set unit [lindex [split $endpoint ./] 0]
    if {![regexp {^u_} $unit]} {
      set unit top
    }
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 0.0 $slack $startpoint $endpoint]
    }
    lassign [dict get $units $unit] count total worst from to
    dict set units $unit [list [incr count] [expr {$total + $slack}] $worst $from $to]
  }
  set channel [open $reports/$stage.units.rpt w]
  puts $channel [format "%-16s %9s %11s %9s  %s" unit endpoints tns_ps wns_ps "worst path"]
  foreach entry [lsort -real -index 3 [lmap {unit values} $units {list $unit {*}$values}]] {
    lassign $entry unit count total worst from to
    puts $channel [format "%-16s %9d %11.1f %9.1f  %s -> %s" $unit $count $total $worst $from $to]
  }
  close $channel
}

# -----------------------------------------------------------------------------
# Placement picture
# -----------------------------------------------------------------------------

# One box a line, in um, for the picture drawn by place_image.py
proc write_placement_boxes {file} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set channel [open $file w]
  set die [$block getDieArea]
  puts $channel [format "die %.3f %.3f %.3f %.3f" \
    [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getType] ne "CORE"} {
      set kind tap
    } elseif {[regexp {^SDF|^DFF} $name]} {
      set kind flop
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set kind buffer
    } else {
      set kind logic
    }
    set box [$inst getBBox]
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind \
      [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $channel [format "pin %.3f %.3f %.3f %.3f" \
          [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
      }
    }
  }
  close $channel
}
