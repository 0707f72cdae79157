# =============================================================================
# repair.tcl   Endpoint repairs after repair_timing, for global route and ECO
# =============================================================================

# New cells are named after the stage that adds them
set repair_stage repair

# Slack in ps of the worst path of one kind to a pin, or 1e9 without one
proc endpoint_slack {pin delay} {
  set ends [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Endpoints that hold repair leaves under its margin (RSZ-0064, run 037:
# select_valid/SI at -15.8 ps after 25 passes) get a buffer of their own on
# the endpoint pin, placed beside it, while the pin keeps its setup margin.
# A buffer on the load pin delays no other sink of the net. Returns the
# number of buffers added.
set hold_mend_buffers 0

proc mend_hold {margin_ps setup_room_ps rounds} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 2000 -endpoint_path_count 1]
    set pins {}
    foreach end $ends {
      dict set pins [get_full_name [$end pin]] [list [$end pin] [expr {[$end slack] * 1e12}]]
    }
    puts [format "hold mend: round %d, %d endpoints under %.0f ps" $round [dict size $pins] $margin_ps]
    if {![dict size $pins]} break
    set changed 0
    dict for {name entry} $pins {
      lassign $entry pin hold
      set setup [endpoint_slack $pin max]
      if {$setup < $setup_room_ps} {
        puts [format "hold mend: %s at %.1f ps hold keeps its %.1f ps of setup" $name $hold $setup]
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      lassign [$iterm getAvgXY] found x y
      incr ::hold_mend_buffers
      set label ${::repair_stage}_hold_$::hold_mend_buffers
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name $label -net_name ${label}_net
      incr changed
    }
    incr added $changed
    if {!$changed} break
  }
  return $added
}

# Setup endpoints that repair left under zero, where the launching register
# is clocked late (run 037: dc_step[0] at 450 ps against its capture
# register's 349 ps at SS, -69.8 ps before the ECO and -6.3 ps after its
# repair), take their margin from the clock instead: the capture register's
# clock pin gets a buffer of its own beside it (13 ps at SS on run 037's
# route). The buffer is measured and taken out again unless setup at the
# endpoint improves, every data pin of the register keeps hold_floor_ps of
# hold and the paths it launches keep launch_room_ps of setup. Returns the
# number of buffers kept.
set clock_skew_buffers 0

proc register_slacks {cell} {
  set hold 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && ![string match */CLK [get_full_name $pin]]} {
      set hold [expr {min($hold, [endpoint_slack $pin min])}]
    }
  }
  set ends [find_timing_paths -path_delay max -from $cell -group_path_count 1 -endpoint_path_count 1]
  set launched [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e9}]
  return [list $hold $launched]
}

proc delay_capture_clocks {hold_floor_ps launch_room_ps count} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set kept 0
  # Path ends do not outlive a change of the netlist, so their pins and
  # slacks are taken first
  set endpoints {}
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count $count -endpoint_path_count 1] {
    lappend endpoints [list [$end pin] [expr {[$end slack] * 1e12}]]
  }
  foreach endpoint $endpoints {
    lassign $endpoint pin setup
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set clock_iterm [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
    set setup [endpoint_slack $pin max]
    if {$setup >= 0} continue
    set cell [get_cells -of_objects $pin]
    lassign [register_slacks $cell] hold launched
    if {$hold < $hold_floor_ps + 5 || $launched < $launch_room_ps + 5} {
      puts [format "clock skew: %s at %.1f ps setup keeps its clock (hold %.1f ps, launched %.1f ps)" $name $setup $hold $launched]
      continue
    }
    lassign [$inst getLocation] x y
    incr ::clock_skew_buffers
    set label ${::repair_stage}_skew_$::clock_skew_buffers
    set clock_pin {}
    foreach candidate [get_pins -of_objects $cell] {
      if {[string match */CLK [get_full_name $candidate]]} {
        set clock_pin $candidate
      }
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clock_pin \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name $label -net_name ${label}_net
    # insert_buffer can decline without an error (run 039, the final
    # revision's global route: the fifth buffer was not found), so the
    # buffer is looked up before it is measured
    if {[$block findInst $label] eq "NULL"} {
      puts [format "clock skew: %s at %.1f ps setup, no buffer inserted on its clock pin" $name $setup]
      continue
    }
    set new_setup [endpoint_slack $pin max]
    lassign [register_slacks $cell] new_hold new_launched
    if {$new_setup <= $setup || $new_hold < $hold_floor_ps || $new_launched < $launch_room_ps} {
      set buffer [get_cells $label]
      if {[llength $buffer] != 1} {
        error "clock skew: $label not found once"
      }
      remove_buffers $buffer
      puts [format "clock skew: %s buffer taken out again (setup %.1f, hold %.1f, launched %.1f ps)" $name $new_setup $new_hold $new_launched]
      continue
    }
    puts [format "clock skew: %s setup %.1f to %.1f ps, hold %.1f, launched %.1f ps" $name $setup $new_setup $new_hold $new_launched]
    incr kept
  }
  return $kept
}
