# =============================================================================
# wire_hold.tcl   Wires held as fixed shapes while the router lays others
# =============================================================================

# The detailed router lays again every regular net in each worker of its
# first pass, wires that stand included, and it moves the clock trunks and
# the neighbours of the nets it lays. A net that is special is no work of
# the router: its special wires are fixed shapes that it routes around. So
# an ECO's reroute holds every net that it did not touch as a special net,
# with its wire's shapes as special wires, routes the rest, and gives each
# held net its own wire back.

# A wire's shapes, in the order of its paths, each as a segment on a layer
# or a via at its origin. Two wires with the same list draw the same metal.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list V [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list S [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Each net with a wire, other than the nets named in skip (a dict keyed by
# name), becomes special, with one special wire that carries its wire's
# shapes. The wire itself is taken off the net and kept in the block, and
# its guides are kept aside. The result names each held net with its wire,
# its shape count and its guides.
proc hold_wires {block skip} {
  set held {}
  set shapes_total 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [wire_shapes $wire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "V"} {
        lassign $shape kind name x y
        set via [[$block getTech] findVia $name]
        if {$via eq "NULL"} {
          set via [$block findVia $name]
        }
        if {$via eq "NULL"} {
          error "wire hold: net [$net getName] has a via $name that is neither in the technology nor in the block"
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        odb::dbSBox_create $swire [[$block getTech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
    }
    # The router reads the guides of special nets too and stops on those
    # that reach no pin it routes (DRT-0218), so the guides are kept aside
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via_layer [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $net $wire [llength $shapes] $guides]
    incr shapes_total [llength $shapes]
  }
  puts "wire hold: [dict size $held] nets held as special wires, $shapes_total shapes"
  return $held
}

# Each held net loses its special wires and its special state and gets its
# own wire and guides back. A held net that the router gave a wire of its own, or whose
# wire came back with other shapes than it left with, stops the session.
proc release_wires {held} {
  set tech [ord::get_db_tech]
  dict for {name entry} $held {
    lassign $entry net wire count guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[llength [$net getGuides]]} {
      error "wire release: held net $name was given guides while it was held"
    }
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
      set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
      set box [odb::new_Rect $x1 $y1 $x2 $y2]
      set new [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $box $congested]
      odb::delete_Rect $box
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $to_term
    }
    if {[$net getWire] ne "NULL"} {
      error "wire release: held net $name was given a wire while it was held"
    }
    $wire attach $net
    if {[llength [wire_shapes [$net getWire]]] != $count} {
      error "wire release: held net $name came back with other shapes"
    }
  }
  puts "wire release: [dict size $held] nets have their own wires again"
}

# Signature of every regular net's wire, one line a net: its name, its
# shape count and a checksum of its shapes. Two databases whose lines for
# a net agree draw the same wire for it.
proc write_wire_signatures {block file} {
  set channel [open $file w]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts $channel [list [$net getName] 0 0]
      continue
    }
    set shapes [wire_shapes $wire]
    puts $channel [list [$net getName] [llength $shapes] [zlib crc32 [join $shapes \n]]]
  }
  close $channel
}

# The global router lays new guides at the end of an incremental session
# for every net that it holds dirty, and it takes the detailed wires out of
# each of them: a cell swapped between thresholds, whose pins stay where
# they were, lost the wires of all its nets so (runs/045). The wires of
# every net outside keep_out (a dict keyed by name) are taken off their
# nets for that step and given back after it.
proc end_incremental_keeping_wires {block keep_out args} {
  set kept {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $keep_out [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      lappend kept $net $wire
    }
  }
  global_route -end_incremental {*}$args
  foreach {net wire} $kept {
    if {[$net getWire] ne "NULL"} {
      error "wire keep: the global router gave net [$net getName] a wire of its own"
    }
    $wire attach $net
  }
  puts "wire keep: [expr {[llength $kept] / 2}] nets kept their wires through the global router's end"
}

# The nets whose wires differ between two signature files, one name a line
# in the result; a net in one file alone counts as different
proc read_wire_signatures {file} {
  set signatures {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 3} {
      error "$file: line '$line' is not a net with its shape count and checksum"
    }
    dict set signatures [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  if {![dict size $signatures]} {
    error "$file holds no net"
  }
  return $signatures
}

proc changed_wires {before_file after_file} {
  set before [read_wire_signatures $before_file]
  set after [read_wire_signatures $after_file]
  set changed {}
  dict for {name signature} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $signature} {
      lappend changed $name
    }
  }
  dict for {name signature} $after {
    if {![dict exists $before $name]} {
      lappend changed $name
    }
  }
  return $changed
}

# Stops the session when a net outside allowed (a dict keyed by name) has a
# wire other than its wire in the first file, unless the block no longer
# holds the net. Returns the number of nets whose wires changed.
proc check_kept_wires {block before_file after_file allowed what} {
  set changed [changed_wires $before_file $after_file]
  set wrong {}
  foreach name $changed {
    if {[dict exists $allowed $name]} continue
    if {[$block findNet $name] eq "NULL"} continue
    lappend wrong $name
  }
  if {[llength $wrong]} {
    error "wire check: $what changed the wires of [llength $wrong] nets it should have kept, among them [join [lrange $wrong 0 4] {, }]"
  }
  puts "wire check: $what kept every other wire; [llength $changed] nets have new wires or none"
  return [llength $changed]
}

# Nets whose wires on the lowest layers (M1 and M2, and the vias from them)
# cross the area of a cell that the ECO placed, sized or moved, bloated by
# bloat database units. Such a wire may cover the cell's new pins, and a
# held wire cannot give way: on run 044's repair, held so, the router
# stopped at 16 shorts on M2 that it could not clear (runs/045).
proc nets_over_cells {block cell_names bloat} {
  set bin 5000
  set bins {}
  foreach name $cell_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "wire hold: changed cell $name is not in the block"
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $bloat}]
    set y1 [expr {[$box yMin] - $bloat}]
    set x2 [expr {[$box xMax] + $bloat}]
    set y2 [expr {[$box yMax] + $bloat}]
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        dict lappend bins $bx,$by [list $x1 $y1 $x2 $y2]
      }
    }
  }
  set low {M1 M2}
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $low} continue
        set sx1 [$shape xMin]
        set sy1 [$shape yMin]
        set sx2 [$shape xMax]
        set sy2 [$shape yMax]
        foreach key [list [expr {$sx1 / $bin}],[expr {$sy1 / $bin}] [expr {$sx2 / $bin}],[expr {$sy2 / $bin}] \
                          [expr {$sx1 / $bin}],[expr {$sy2 / $bin}] [expr {$sx2 / $bin}],[expr {$sy1 / $bin}]] {
          if {![dict exists $bins $key]} continue
          foreach box [dict get $bins $key] {
            lassign $box x1 y1 x2 y2
            if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
              set hit 1
              break
            }
          }
          if {$hit} break
        }
        if {$hit} break
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# The nets that a detailed router's report names in its violations, each
# once, by its sources: nets, and the nets of instance pins (inst/pin)
proc marker_nets {block file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      regsub {^(net|iterm):} $source {} name
      set net [$block findNet $name]
      set slash [string last / $name]
      if {$net eq "NULL" && $slash > 0} {
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# The touched nets' file, written again with every name in touched
proc add_touched_nets {file touched} {
  set channel [open $file w]
  foreach name [dict keys $touched] {
    puts $channel [list $name]
  }
  close $channel
}
