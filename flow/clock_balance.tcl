# =============================================================================
# clock_balance.tcl   Latency balancing of gated and free clock branches
# =============================================================================

# The tree builder balances the branches behind clock gates against the free
# registers only coarsely. Each branch is treated here as a unit: a gate with
# everything behind it, or a leaf buffer of free registers. A late unit takes
# its clock from a net higher up the tree through a buffer of its own, and an
# early unit gets delay buffers in front of it.

proc clock_input_iterm {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^BUF} $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
  }
  return ""
}

proc iterm_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Input pins from a unit's own pin up to the root, one for each tree level
proc clock_ancestor_pins {iterm} {
  set pins [list $iterm]
  while 1 {
    set driver [[[lindex $pins end] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set input [clock_input_iterm [$driver getInst]]
    if {$input eq ""} break
    lappend pins $input
  }
  return $pins
}

# {unit pin, register arrivals} for every gate and every free leaf buffer
proc clock_units {clock} {
  sta::worst_slack -max
  set units {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[catch {clock_pin_arrival $pin $clock slow} arrival]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set unit ""
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set input [clock_input_iterm [$driver getInst]]
      if {$input eq ""} break
      if {$unit eq "" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set unit $input
      }
      if {[string match ICG* [[[$driver getInst] getMaster] getName]]} break
      set net [$input getNet]
    }
    if {$unit ne ""} {
      dict lappend units $unit $arrival
    }
  }
  return $units
}

# Pin of a net nearest to a point, as {distance_um x y} in database units
proc nearest_net_pin {net x y} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($micron)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $tap_x $tap_y]
    }
  }
  return $nearest
}

# Two flow settings change how a late unit moves up: clock_move_at_tap puts
# its buffer (BUFx8) beside the upper net's pin nearest the unit, instead of
# at the unit, and clock_moves_per_net caps the moves one upper net takes.
# A revision that sets neither balances as the base revision did in run 037.
proc balance_clock_units {clock target_ps limit_ps pass actions {legalize 1}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  if {[info exists ::clock_move_at_tap]} {
    set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  }
  # With clock_move_repeat_um, a move at the tap gets a BUFx12 there and a
  # repeater midway on a wire longer than that, which counts as one more
  # tree stage when the move's level is chosen
  set repeat_um ""
  if {[info exists ::clock_move_at_tap] && [info exists ::clock_move_repeat_um]} {
    set repeat_um $::clock_move_repeat_um
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  }
  set repeater_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set delay_stage_ps 28.0
  set moved 0
  set delayed 0
  set repeated 0

  # Every unit is measured before the tree changes
  set plans {}
  set taps_used {}
  if {[info exists ::clock_moves_per_net]} {
    # Moves of earlier passes count against the same limit
    foreach inst [$block getInsts] {
      if {[string match clock_balance_* [$inst getName]]} {
        set input [$inst findITerm A]
        if {[$input getNet] ne "NULL"} {
          dict incr taps_used [[$input getNet] getName]
        }
      }
    }
  }
  dict for {unit arrivals} [clock_units $clock] {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set error [expr {$mean - $target_ps}]
    if {abs($error) <= $limit_ps} continue
    set pins [clock_ancestor_pins $unit]
    set arrivals_up [lmap iterm $pins {clock_pin_arrival [iterm_pin $iterm] $clock slow}]
    set entry [lindex $arrivals_up 0]
    set internal [expr {$mean - $entry}]

    if {$error > 0 && "up" in $actions} {
      # A new buffer on the net k levels up stands in for one tree stage. A
      # unit that has moved moves again only when still far off, so that the
      # upper nets gain few loads.
      if {[llength $pins] < 3} continue
      set driver [[$unit getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match clock_balance_* [[$driver getInst] getName]] && $error < 2 * $limit_ps} continue
      set stage [expr {$entry - [lindex $arrivals_up 1]}]
      set best 0
      set best_offset [expr {abs($error)}]
      lassign [$unit getAvgXY] found unit_x unit_y
      set extra {}
      for {set level 0} {$level < [llength $pins]} {incr level} {
        set added 0.0
        if {$repeat_um ne "" && $level >= 2} {
          set nearest [nearest_net_pin [[lindex $pins $level] getNet] $unit_x $unit_y]
          if {[lindex $nearest 0] > $repeat_um} {
            set added $stage
          }
        }
        lappend extra $added
      }
      for {set level 2} {$level < [llength $pins]} {incr level} {
        set estimate [expr {[lindex $arrivals_up $level] + $stage + [lindex $extra $level] + $internal - $target_ps}]
        if {abs($estimate) < $best_offset} {
          set best $level
          set best_offset [expr {abs($estimate)}]
        }
      }
      if {!$best || $best_offset > abs($error) - 10.0} continue
      set tap [[lindex $pins $best] getNet]
      if {[info exists ::clock_moves_per_net]} {
        # An upper net takes a few moves only, since each one slows all its
        # other loads; the next best level takes the rest
        set levels {}
        for {set level 2} {$level < [llength $pins]} {incr level} {
          set estimate [expr {abs([lindex $arrivals_up $level] + $stage + [lindex $extra $level] + $internal - $target_ps)}]
          if {$estimate <= abs($error) - 10.0} {
            lappend levels [list $estimate [[lindex $pins $level] getNet]]
          }
        }
        set tap ""
        foreach candidate [lsort -real -index 0 $levels] {
          set name [[lindex $candidate 1] getName]
          if {![dict exists $taps_used $name] || [dict get $taps_used $name] < $::clock_moves_per_net} {
            set tap [lindex $candidate 1]
            dict incr taps_used $name
            break
          }
        }
        if {$tap eq ""} continue
      }
      lappend plans [list $unit up $tap]
    } elseif {$error < 0 && "delay" in $actions} {
      set count [expr {min(4, int(round(-$error / $delay_stage_ps)))}]
      if {$count >= 1} {
        lappend plans [list $unit delay $count]
      }
    }
  }

  set index 0
  foreach plan $plans {
    lassign $plan unit action argument
    lassign [$unit getAvgXY] found x y
    incr index
    if {$action eq "up"} {
      if {[info exists ::clock_move_at_tap]} {
        # The new buffer stands beside the upper net's pin nearest the unit,
        # so the upper net gains a short stub and one pin, and the buffer
        # drives the long wire to the unit
        set nearest ""
        foreach iterm [$argument getITerms] {
          lassign [$iterm getAvgXY] found tap_x tap_y
          set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
          if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $tap_x $tap_y]
          }
        }
        lassign $nearest distance x y
      }
      lassign [$unit getAvgXY] found unit_x unit_y
      set buffer [odb::dbInst_create $block $master clock_balance_${pass}_$index]
      set net [odb::dbNet_create $block clock_balance_net_${pass}_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $argument
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      set micron [$block getDbUnitsPerMicron]
      if {$repeat_um ne "" && (abs($x - $unit_x) + abs($y - $unit_y)) / double($micron) > $repeat_um} {
        set repeater [odb::dbInst_create $block $repeater_master clock_repeat_${pass}_$index]
        set far [odb::dbNet_create $block clock_repeat_net_${pass}_$index]
        $far setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $far
        $repeater setLocation [expr {round(($x + $unit_x) / 2.0)}] [expr {round(($y + $unit_y) / 2.0)}]
        $repeater setPlacementStatus PLACED
        set net $far
        incr repeated
      }
      $unit disconnect
      $unit connect $net
      incr moved
    } else {
      set net [$unit getNet]
      for {set stage 0} {$stage < $argument} {incr stage} {
        set buffer [odb::dbInst_create $block $delay_master clock_delay_${pass}_${index}_$stage]
        set output [odb::dbNet_create $block clock_delay_net_${pass}_${index}_$stage]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        set net $output
      }
      $unit disconnect
      $unit connect $net
      incr delayed
    }
  }
  puts "clock balance: pass $pass, $moved units moved up the tree ($repeated with a repeater), $delayed delayed, target $target_ps ps"
  global_connect
  if {$legalize} {
    detailed_placement -max_displacement {80 60}
    estimate_parasitics -placement
  }
  return [expr {$moved + $delayed}]
}

# Port budgets count from the mean arrival, so a port flop far from it costs
# its port that much. Such flops move, in groups that share a leaf net, to a
# buffer of their own fed from the tree net whose arrival plus one leaf stage
# lands nearest the mean. The ECO stage runs it again on extracted wires and
# legalizes the buffers itself.
proc clock_ancestry {flop_clock} {
  set nets [list [$flop_clock getNet]]
  set pins [list $flop_clock]
  while 1 {
    set driver [[lindex $nets end] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    lappend pins $input
    lappend nets [$input getNet]
  }
  return [list $nets $pins]
}

proc iterm_arrival {iterm clock} {
  clock_pin_arrival [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $clock slow
}

proc align_port_flops {limit_ps pass {legalize 1}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set groups {}
  foreach clock {clk ring_clk} {
    lassign [arrival_summary [register_arrivals $clock slow]] count low mean high
    foreach pin [port_registers $clock] {
      set arrival [clock_pin_arrival $pin $clock slow]
      if {abs($arrival - $mean) <= $limit_ps} continue
      set flop_clock [sta::sta_to_db_pin $pin]
      lassign [clock_ancestry $flop_clock] nets pins
      if {[llength $nets] < 2} continue

      # Level 0 adds a stage below the present leaf, level k feeds the new
      # buffer from the net k levels up
      set stage [expr {$arrival - [iterm_arrival [lindex $pins 1] $clock]}]
      set best 0
      set best_offset [expr {abs($arrival + $stage - $mean)}]
      for {set level 2} {$level < [llength $nets]} {incr level} {
        set offset [expr {abs([iterm_arrival [lindex $pins [expr {$level - 1}]] $clock] + $stage - $mean)}]
        if {$offset < $best_offset} {
          set best $level
          set best_offset $offset
        }
      }
      if {$best_offset < abs($arrival - $mean)} {
        dict lappend groups [list [[lindex $nets $best] getName] [[lindex $nets 0] getName]] $flop_clock
      }
    }
  }

  set index 0
  dict for {key flops} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $flops {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    incr index
    set buffer [odb::dbInst_create $block $master port_clock_buffer_${pass}_$index]
    set net [odb::dbNet_create $block port_clock_${pass}_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet [lindex $key 0]]
    [$buffer findITerm Y] connect $net
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {round($sum_x / [llength $flops])}] [expr {round($sum_y / [llength $flops])}]
    $buffer setPlacementStatus PLACED
    puts "cts: [llength $flops] port flops from [lindex $key 1] to [$net getName] on [lindex $key 0]"
  }
  global_connect
  if {$legalize} {
    detailed_placement -max_displacement {80 60}
    estimate_parasitics -placement
  }
  return $index
}

# Weighted mean of the unit means, a spread figure and the worst units
proc report_clock_units {clock} {
  set lines {}
  set total 0
  set sum 0.0
  set low ""
  set high ""
  dict for {unit arrivals} [clock_units $clock] {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend lines [list $mean [llength $arrivals] [[$unit getInst] getName]]
    incr total [llength $arrivals]
    set sum [expr {$sum + $mean * [llength $arrivals]}]
  }
  set lines [lsort -real -index 0 $lines]
  foreach line [lrange $lines end-5 end] {
    puts [format "clock units: late %.1f ps, %d registers behind %s" {*}$line]
  }
  puts [format "clock units: %d units, %d registers, weighted mean %.1f ps, unit means %.1f to %.1f ps" \
    [llength $lines] $total [expr {$sum / $total}] [lindex $lines 0 0] [lindex $lines end 0]]
  return [expr {$sum / $total}]
}

# Leaf nets that spread over a long wire leave the far registers with a slow
# edge (up to 142 ps at TT at global route, against the 60 ps limit). Their
# loads are split along the net's long side into groups that each get a
# buffer of their own at their centre.
proc split_wide_clock_nets {span_um group_um {apply 1}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [clock_input_iterm [$driver getInst]] eq ""} continue
    set loads {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {$x / $micron}] [expr {$y / $micron}] $iterm]
        if {[clock_input_iterm [$iterm getInst]] eq ""} {
          incr registers
        }
      }
    }
    if {[llength $loads] < 2 || !$registers} continue

    # The driver counts too, since legalization can leave it far from a
    # tight group of loads
    lassign [$driver getAvgXY] found driver_x driver_y
    set xs [concat [lmap load $loads {lindex $load 0}] [expr {$driver_x / $micron}]]
    set ys [concat [lmap load $loads {lindex $load 1}] [expr {$driver_y / $micron}]]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height > $span_um} {
      lappend wide [list $net $loads [expr {$width >= $height ? 0 : 1}] [expr {max($width, $height)}]]
    }
  }
  if {!$apply} {
    return [llength $wide]
  }

  set index 0
  foreach entry $wide {
    lassign $entry net loads axis length
    set count [expr {max(2, int(ceil($length / $group_um)))}]
    set sorted [lsort -real -index $axis $loads]
    set size [expr {int(ceil(double([llength $sorted]) / $count))}]
    for {set start 0} {$start < [llength $sorted]} {incr start $size} {
      set group [lrange $sorted $start [expr {$start + $size - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 0]}]
        set sum_y [expr {$sum_y + [lindex $load 1]}]
      }
      incr index
      set buffer [odb::dbInst_create $block $master clock_split_$index]
      set output [odb::dbNet_create $block clock_split_net_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation [expr {round($sum_x / [llength $group] * $micron)}] [expr {round($sum_y / [llength $group] * $micron)}]
      $buffer setPlacementStatus PLACED
    }
  }
  puts "clock split: [llength $wide] nets over $span_um um split into $index groups"
  return [llength $wide]
}

# A leaf buffer that drives registers and also a clock gate or a further
# buffer ties the two units together, so that delaying the registers
# delayed the gate as well. Such loads move to a buffer of their own, fed
# from the same net as the leaf buffer.
proc separate_clock_units {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set mixed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set registers 0
    set branches {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[clock_input_iterm [$iterm getInst]] eq ""} {
        incr registers
      } else {
        lappend branches $iterm
      }
    }
    if {$registers && [llength $branches]} {
      lappend mixed [list [clock_input_iterm [$driver getInst]] $branches]
    }
  }
  set index 0
  foreach entry $mixed {
    lassign $entry input branches
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $branches {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    incr index
    set buffer [odb::dbInst_create $block $master clock_branch_$index]
    set output [odb::dbNet_create $block clock_branch_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $output
    foreach iterm $branches {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {round($sum_x / [llength $branches])}] [expr {round($sum_y / [llength $branches])}]
    $buffer setPlacementStatus PLACED
  }
  puts "clock units: $index leaf nets gave their gates and buffers a buffer of their own"
  return $index
}

# Legalization left some leaf buffers far from their registers, one of them
# 80 um away at the core's edge with 154 ps of slew at TT on its loads. A
# leaf buffer further than the limit from the centre of its loads moves
# there before the next legalization.
proc centre_clock_leaf_drivers {limit_um} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        if {[clock_input_iterm [$iterm getInst]] eq ""} {
          incr registers
        }
      }
    }
    if {!$registers} continue
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    lassign [$driver getAvgXY] found x y
    if {abs($x - $centre_x) + abs($y - $centre_y) > $limit_um * $micron} {
      set inst [$driver getInst]
      $inst setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "clock drivers: $moved buffers moved to the centre of their loads"
  return $moved
}
