# =============================================================================
# scan.tcl   Scan flop swap and chain stitching by location
# =============================================================================

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc swap_scan_flops {} {
  global scan_swaps
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $name -> plain flavour]} continue
    if {![dict exists $scan_swaps $plain]} {
      error "no scan twin for [$inst getName] ($name)"
    }
    set master [$db findMaster [dict get $scan_swaps $plain]$flavour]

    # swapMaster refuses masters with more pins, so the flop is built anew
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set flop_name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $flop_name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
  if {$left} {
    error "$left flops without a scan twin remain"
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# Registers whose data comes from another clock or from an asynchronous input
proc first_stages {flops others} {
  global async_inputs
  set found {}
  foreach inst $flops {
    set pin [get_pins -of_objects $::scan_cells([$inst getName]) -filter "lib_pin_name == D"]
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[$start is_top_level_port]} {
        set foreign [expr {[get_full_name $start] in $async_inputs}]
      } else {
        set owner [sta::sta_to_db_inst [$start instance]]
        set foreign [dict exists $others [$owner getName]]
      }
      if {$foreign} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Columns of a few microns, read upward and downward in turn
proc order_by_location {flops} {
  set column_width [expr {3.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $column_width)}]
    set row [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $row [$inst getName] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]
}

# After the tree, flops that share a leaf net of the clock follow each other,
# so that only the steps between leaves can need hold buffers. Leaves are read
# in columns of ten microns by their centre.
proc order_by_clock_leaf {flops} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set column_width [expr {10.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  dict for {name members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set column [expr {int($sum_x / [llength $members] / $column_width)}]
    set row [expr {round($sum_y / [llength $members])}]
    lappend keyed [list $column [expr {$column % 2 ? -$row : $row}] $name [order_by_location $members]]
  }
  return [concat {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]]
}

# Bands of about equal count from south to north that never split a leaf
proc leaf_bands {flops count} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {name members} $leaves {
    set sum_y 0.0
    foreach inst $members {
      set sum_y [expr {$sum_y + [lindex [$inst getLocation] 1]}]
    }
    lappend keyed [list [expr {$sum_y / [llength $members]}] $name $members]
  }
  set bands {}
  set band {}
  set size [expr {double([llength $flops]) / $count}]
  set taken 0
  foreach entry [lsort -real -index 0 [lsort -index 1 $keyed]] {
    set members [lindex $entry 2]
    if {[llength $band] && [llength $bands] < $count - 1 && $taken + [llength $members] / 2.0 > $size * ([llength $bands] + 1)} {
      lappend bands $band
      set band {}
    }
    lappend band {*}$members
    incr taken [llength $members]
  }
  lappend bands $band
  return $bands
}

# Buffers and ties left without loads once the chains are stitched again
proc remove_unloaded_drivers {} {
  set block [ord::get_db_block]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {!$loads && [$net getFirstOutput] ne "NULL"
        && [regexp {^(TIE|BUF)} [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      lappend names [$net getName]
    }
  }

  # Nets are removed only after the walk over the block's nets
  set removed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_unloaded $net
      incr removed
    }
  }
  return $removed
}

# Drivers left without loads after a port moves are removed, ties and port
# buffers alike
proc remove_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {$loads || [llength $drivers] != 1} {
      return
    }
    set inst [[lindex $drivers 0] getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
    set upstream "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# A net that a port leaves keeps the port's name, and a Verilog view written
# from it joins the net's loads to that port again. The tie-low net behind
# scan_out is such a net, so it is named after its driver instead.
proc rename_port_net {port_name target} {
  set block [ord::get_db_block]
  set net [$block findNet $port_name]
  if {$net eq "NULL" || $net eq $target} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set stem "[[$driver getInst] getName]_[[$driver getMTerm] getName]"
  } else {
    set stem "[regsub -all {\W+} $port_name _]undriven"
  }
  set name $stem
  set suffix 0
  while {[$block findNet $name] ne "NULL" || [$block findBTerm $name] ne "NULL"} {
    set name "${stem}_[incr suffix]"
  }
  if {![$net rename $name]} {
    error "scan: net $port_name cannot be renamed $name"
  }
  puts "scan: net $port_name renamed $name, [llength [$net getITerms]] pins and [llength [$net getBTerms]] ports stay on it"
}

# A port buffer in front of scan_out stays, and only its input moves
proc connect_port_to_output {port_name iterm} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set target [$iterm getNet]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block "${port_name}_chain"]
    $iterm connect $target
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [llength [$old getITerms]] == 1} {
      # The buffer moves beside its pin, since it stood by the chain's old end
      set port_buffer [$driver getInst]
      if {[$port_buffer isPlaced]} {
        set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set core [$block getCoreArea]
        set width [[$port_buffer getMaster] getWidth]
        set height [[$port_buffer getMaster] getHeight]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
        $port_buffer setLocation $x $y
      }
      foreach input [$port_buffer getITerms] {
        if {[$input isInputSignal]} {
          set previous [$input getNet]
          $input disconnect
          $input connect $target
          remove_unloaded $previous
        }
      }
      return
    }
    $bterm disconnect
    remove_unloaded $old
    rename_port_net $port_name $target
  }
  $bterm connect $target
}

# Seven core chains in bands from south to north, chain 7 for the ring. Once
# the clock tree stands, chains are ordered by clock leaf instead.
proc stitch_scan_chains {core_clock ring_clock core_chains {order location}} {
  set block [ord::get_db_block]
  set domains {}
  foreach clock [list $core_clock $ring_clock] {
    set members {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        dict set members [$inst getName] $inst
        set ::scan_cells([$inst getName]) $cell
      }
    }
    dict set domains $clock $members
  }
  set total 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      incr total
    }
  }
  set core [dict get $domains $core_clock]
  set ring [dict get $domains $ring_clock]
  if {[dict size $core] + [dict size $ring] != $total} {
    error "scan: [expr {$total - [dict size $core] - [dict size $ring]}] scan flops belong to neither clock, or to both"
  }

  # Bands of equal count for the core clock
  set chains {}
  if {$order eq "leaf"} {
    foreach band [leaf_bands [dict values $core] $core_chains] {
      lappend chains [list $core [order_by_clock_leaf $band] $ring]
    }
    lappend chains [list $ring [order_by_clock_leaf [dict values $ring]] $core]
  } else {
    set keyed {}
    dict for {name inst} $core {
      lappend keyed [list [lindex [$inst getLocation] 1] $name $inst]
    }
    set sorted [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]
    set size [expr {([llength $sorted] + $core_chains - 1) / $core_chains}]
    for {set index 0} {$index < $core_chains} {incr index} {
      lappend chains [list $core [order_by_location [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]] $ring]
    }
    lappend chains [list $ring [order_by_location [dict values $ring]] $core]
  }

  set index 0
  foreach chain $chains {
    lassign $chain own flops others
    if {![llength $flops]} {
      error "scan chain $index is empty"
    }

    # The last flop drives scan_out, so it must not be a synchronizer's first stage
    set tail [lrange $flops end-7 end]
    set unsafe [first_stages $tail $others]
    set safe {}
    foreach inst $tail {
      if {$inst ni $unsafe} {
        lappend safe $inst
      }
    }
    if {![llength $safe]} {
      error "scan chain $index: no safe last flop among the final eight"
    }
    set last [lindex $safe end]
    set flops [concat [lsearch -all -inline -not -exact $flops $last] [list $last]]

    # A port buffer behind scan_in stays and feeds the first flop
    set previous [port_net scan_in\[$index\]]
    set loads [$previous getITerms]
    if {[llength $loads] == 1} {
      set port_buffer [[lindex $loads 0] getInst]
      if {[regexp {^BUF} [[$port_buffer getMaster] getName]]} {
        foreach iterm [$port_buffer getITerms] {
          if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] eq "NULL"} {
              $iterm connect [odb::dbNet_create $block "scan_in_${index}_buffered"]
            }
            set previous [$iterm getNet]
          }
        }
      }
    }
    foreach inst $flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[incr ::scan_net_count]"]
        $qn connect $previous
      }
    }
    connect_port_to_output scan_out\[$index\] [$last findITerm QN]
    puts "scan: chain $index has [llength $flops] flops, ends at [$last getName]"
    incr index
  }
}
