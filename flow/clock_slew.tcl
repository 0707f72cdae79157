# =============================================================================
# clock_slew.tcl   Clock pin slew on extracted wires, for the ECO stage
# =============================================================================

# Sign-off holds every register clock pin to 60 ps of slew at TT on the
# extracted wires, which the tree's estimate does not see. The driver of each
# clock net with a pin over the limit takes the next larger size, and the
# pins are measured again, for at most the given number of rounds. A driver
# that is already the largest on the ladder gets a buffer of its own at the
# centre of its pins over the limit, since its net is then too long for any
# size (run 036: a leaf buffer 80 um from its registers, 164 ps at TT).
# Returns the number of drivers resized and buffers added.
set clock_driver_ladder {
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}

proc clock_pin_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set found [sta::find_scene $scene]
  return [expr {max([$vertex slew_scenes_string rise $found max 0 4], [$vertex slew_scenes_string fall $found max 0 4])}]
}

set clock_slew_buffers 0

proc repair_clock_pin_slew {limit_ps scene rounds} {
  global clock_driver_ladder
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set resized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::worst_slack -max
    set drivers {}
    set over_pins {}
    set worst 0.0
    set over 0
    foreach pin [all_registers -clock_pins] {
      set slew [clock_pin_slew $pin $scene]
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $limit_ps} continue
      incr over
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      dict set drivers [[$driver getInst] getName] [$driver getInst]
      dict lappend over_pins [[$driver getInst] getName] $pin
    }
    puts [format "clock slew: round %d, %d register clock pins over %.0f ps at %s (worst %.1f ps), %d drivers" \
      $round $over $limit_ps $scene $worst [dict size $drivers]]
    if {![dict size $drivers]} break
    set changed 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      if {![dict exists $clock_driver_ladder $master]} {
        set pins [dict get $over_pins $name]
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
          lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
          set sum_x [expr {$sum_x + $x / $micron}]
          set sum_y [expr {$sum_y + $y / $micron}]
        }
        incr ::clock_slew_buffers
        set label clock_slew_$::clock_slew_buffers
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins \
          -location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]] \
          -buffer_name $label -net_name ${label}_net
        puts "clock slew: $name ($master) is the largest size, so $label drives its [llength $pins] pins over the limit"
        incr changed
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [dict get $clock_driver_ladder $master]]
      incr changed
    }
    incr resized $changed
    if {!$changed} break
  }
  return $resized
}
