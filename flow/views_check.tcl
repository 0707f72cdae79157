# =============================================================================
# views_check.tcl   Hand-off views read back by their consumers
# =============================================================================

set check_dir $::env(CHECK_DIR)
set step      $::env(CHECK_STEP)
set failures  0

proc result {name passed detail} {
  global failures
  puts [format "%-4s  %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc finish {label} {
  global failures
  if {$failures} {
    puts "VIEWS CHECK FAIL  $label: $failures failed"
    exit 1
  }
  puts "VIEWS CHECK PASS  $label"
  exit 0
}

proc brief {items} {
  if {[llength $items] > 6} {
    return "[join [lrange $items 0 5] {, }] and [expr {[llength $items] - 6}] more"
  }
  return [join $items {, }]
}

# Base name of a bus bit, the group by which arcs are counted
proc port_group {name} {
  regsub {\[\d+\]$} $name {} group
  return $group
}

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------

set reference [dict create ports {} registered {}]
set channel [open $check_dir/reference.txt]
while {[gets $channel line] >= 0} {
  set fields [split [regsub -all { +} [string trim $line] { }] { }]
  switch [lindex $fields 0] {
    ""         -
    "#"        { }
    top        { dict set reference top [lindex $fields 1] }
    die        { dict set reference die [lrange $fields 1 4] }
    cells      { dict set reference cells [lindex $fields 1] }
    physical   { dict set reference physical [lindex $fields 1]
                 dict set reference physical_masters [lrange $fields 2 end] }
    registered { dict set reference registered [lindex $fields 1] [lindex $fields 2] }
    port       { dict set reference ports [lindex $fields 1] [lrange $fields 2 4] }
    default    { error "reference.txt: unparsed line '$line'" }
  }
}
close $channel
set top [dict get $reference top]

# Held by case analysis in the functional mode, so the models give them no arcs
set static_ports {test_mode scan_en}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

proc check_abstract {} {
  global reference top
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    result lef 0 "no macro $top"
    return
  }
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [dict get $reference die] x0 y0 x1 y1
  set size [format "%.3f x %.3f" [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
  set planned [format "%.3f x %.3f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  result lef-size [expr {$size eq $planned}] "$top is $size um, die $planned um"

  set found {}
  foreach mterm [$master getMTerms] {
    dict set found [$mterm getName] [list [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]]
  }
  set problems {}
  dict for {name entry} [dict get $reference ports] {
    lassign $entry direction use
    if {![dict exists $found $name]} {
      lappend problems "$name missing"
    } elseif {[dict get $found $name] ne [list $direction $use]} {
      lappend problems "$name is [dict get $found $name], planned $direction $use"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $reference ports $name]} {
      lappend problems "$name not in the block"
    }
  }
  result lef-ports [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [brief $problems] : "[dict size $found] pins, direction and use as in the block"}]
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

proc check_model {} {
  global reference top static_ports
  set cells [get_lib_cells -quiet */$top]
  if {[llength $cells] != 1} {
    result lib 0 "[llength $cells] cells named $top"
    return
  }
  set cell [lindex $cells 0]

  set problems {}
  set signals 0
  dict for {name entry} [dict get $reference ports] {
    lassign $entry direction use
    if {$use ne "signal"} {
      continue
    }
    incr signals
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL"} {
      lappend problems "$name missing"
    } elseif {[get_property $port direction] ne $direction} {
      lappend problems "$name is [get_property $port direction], planned $direction"
    }
  }
  result lib-ports [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [brief $problems] : "$signals signal pins, direction as in the block"}]

  # Arcs by the port they end on, as role and clock
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    dict lappend arcs [[$arc_set to] name] [list [$arc_set role] [expr {$from eq "NULL" ? "" : [$from name]}]]
  }
  set clocks [lsort -unique [dict values [dict get $reference registered]]]

  set groups {}
  set missing {}
  dict for {name entry} [dict get $reference ports] {
    lassign $entry direction use connected
    set group [port_group $name]
    if {$use ne "signal" || $name in $static_ports} {
      continue
    }
    dict incr groups "$group ports"
    if {$connected ne "connected"} {
      dict incr groups "$group open"
      continue
    }
    if {$name in $clocks} {
      set needed "max clock tree path"
    } elseif {$direction eq "input"} {
      set needed setup
    } else {
      set needed "Reg Clk to Q"
    }
    set have 0
    foreach arc [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}] {
      lassign $arc role related
      if {$role eq $needed && ($needed eq "max clock tree path" || $related in $clocks)} {
        set have 1
      }
    }
    if {$have} {
      dict incr groups "$group arcs"
    } else {
      lappend missing "$name has no $needed arc"
    }
  }

  puts [format "      %-16s %6s %6s %6s" group ports open arcs]
  foreach group [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
    set row {}
    foreach kind {ports open arcs} {
      lappend row [expr {[dict exists $groups "$group $kind"] ? [dict get $groups "$group $kind"] : 0}]
    }
    puts [format "      %-16s %6d %6d %6d" $group {*}$row]
  }
  result lib-arcs [expr {![llength $missing]}] [expr {[llength $missing] ? [brief $missing] \
    : "setup on every connected input, clock to output on every connected output"}]
}

# -----------------------------------------------------------------------------
# Wrapper placed and timed
# -----------------------------------------------------------------------------

proc place_wrapper {} {
  global reference site_name top
  lassign [dict get $reference die] x0 y0 x1 y1
  set margin 20.0
  set width  [expr {$x1 - $x0 + 2 * $margin}]
  set height [expr {$y1 - $y0 + 2 * $margin}]
  initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] \
    -core_area [list 2 2 [expr {$width - 2}] [expr {$height - 2}]]
  source $::platform_dir/openRoad/make_tracks.tcl
  place_inst -name u_block -location [list $margin $margin] -status FIRM
  place_pins -hor_layers M4 -ver_layers M5

  # Each flop starts just outside the pin it serves
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set macro [$block findInst u_block]
  set box [$macro getBBox]
  dict for {name clock} [dict get $reference registered] {
    set pin [[$macro findITerm $name] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $micron}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $micron}]
    set west  [expr {[$box xMin] / double($micron)}]
    set east  [expr {[$box xMax] / double($micron)}]
    set south [expr {[$box yMin] / double($micron)}]
    set north [expr {[$box yMax] / double($micron)}]
    set edges [dict create west [expr {$x - $west}] east [expr {$east - $x}] \
                 south [expr {$y - $south}] north [expr {$north - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -real $edges] 0]
    switch $edge {
      west  { set x [expr {$west - 8}] }
      east  { set x [expr {$east + 3}] }
      south { set y [expr {$south - 8}] }
      north { set y [expr {$north + 3}] }
    }
    place_inst -name wrap_$name -location [list $x $y] -status PLACED
  }
  detailed_placement
  set failed [catch {check_placement} message]
  result placement [expr {!$failed}] [expr {$failed ? $message \
    : "$top and [dict size [dict get $reference registered]] flops legal in [format "%.1f x %.1f" $width $height] um"}]
}

proc time_wrapper {letters} {
  global reference check_dir top
  # Functional periods. The clocks are propagated, so the model's own
  # insertion delay enters every arc as it will at the top.
  foreach {clock period} {clk 888.8 ring_clk 10000.0} {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_parasitics
  estimate_parasitics -placement

  set problems {}
  set channel [open $check_dir/timing_$letters.txt w]
  puts [format "      %-16s %-6s %-9s %10s %10s" port dir clock arrival slack]
  dict for {name clock} [dict get $reference registered] {
    set direction [lindex [dict get $reference ports $name] 0]
    if {$direction eq "input"} {
      set ends [find_timing_paths -path_delay max -from [get_pins wrap_$name/CLK] -to [get_pins u_block/$name]]
    } else {
      set ends [find_timing_paths -path_delay max -through [get_pins u_block/$name] -to [get_pins wrap_$name/D]]
    }
    if {![llength $ends]} {
      lappend problems "$name has no constrained path"
      puts [format "      %-16s %-6s %-9s %10s %10s" $name $direction $clock - -]
      continue
    }
    set end [lindex $ends 0]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    set slack [get_property $end slack]
    puts [format "      %-16s %-6s %-9s %10.1f %10.1f" $name $direction $clock $arrival $slack]
    puts $channel "$name $direction $arrival $slack"
  }
  close $channel
  result wrapper [expr {![llength $problems]}] [expr {[llength $problems] ? [brief $problems] \
    : "[dict size [dict get $reference registered]] registered ports timed through the model"}]
}

proc check_corner {letters} {
  global reference top corner_letters
  set names {SS slow TT typical FF fast}
  dict set corner_letters typical TT

  read_physical_views
  read_lef $::env(CHECK_LEF)
  check_abstract

  foreach file [corner_libs [dict get $names $letters]] {
    read_liberty $file
  }
  read_liberty $::env(CHECK_LIB)
  check_model

  if {[catch {
    read_verilog $::env(CHECK_DIR)/wrapper.v
    link_design ${top}_wrapper
  } message]} {
    result link 0 $message
    return
  }

  # The database side of the link drops a connection to a pin that the
  # abstract lacks, with no message
  set signals [llength [lsearch -all -index 1 [dict values [dict get $reference ports]] signal]]
  set connected 0
  foreach iterm [[[ord::get_db_block] findInst u_block] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      incr connected
    }
  }
  result link [expr {$connected == $signals}] \
    "${top}_wrapper linked, $connected of $signals block pins connected in the database"
  if {$connected != $signals} {
    return
  }
  place_wrapper
  time_wrapper $letters
}

# -----------------------------------------------------------------------------
# Corner order
# -----------------------------------------------------------------------------

# A model written with several corners loaded gives the fast view the slow
# delays, so every output must leave the block earlier at FF than at TT and SS
proc check_order {files} {
  set arrivals {}
  foreach letters {SS TT FF} file $files {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      lassign $line name direction arrival
      if {$direction eq "output"} {
        dict set arrivals $name $letters $arrival
      }
    }
    close $channel
  }
  set problems {}
  dict for {name times} $arrivals {
    if {[dict size $times] != 3} {
      lappend problems "$name not timed at every corner"
      continue
    }
    set slow [dict get $times SS]
    set typical [dict get $times TT]
    set fast [dict get $times FF]
    if {!($slow > $typical && $typical > $fast)} {
      lappend problems "$name leaves at $slow, $typical and $fast ps"
    }
  }
  if {![dict size $arrivals]} {
    lappend problems "no output timed"
  }
  result corners [expr {![llength $problems]}] [expr {[llength $problems] ? [brief $problems] \
    : "[dict size $arrivals] outputs leave earlier at TT than SS and at FF than TT"}]
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Fill, decap and tap cells have no timing view, so they may stay black boxes
# in the physical netlist and nowhere else
proc check_netlist {file physical} {
  global reference top macro_libs
  foreach path [concat [corner_libs slow] $macro_libs] {
    read_liberty $path
  }
  if {[catch {
    read_verilog $file
    link_design $top
  } message]} {
    result link 0 $message
    return
  }

  set allowed [expr {$physical ? [dict get $reference physical_masters] : {}}]
  set cells 0
  set boxes {}
  foreach inst [get_cells *] {
    incr cells
    if {[get_property $inst liberty_cell] eq "NULL"} {
      set master [get_property $inst ref_name]
      if {$master ni $allowed} {
        dict incr boxes $master
      }
    }
  }
  set planned [expr {[dict get $reference cells] + ($physical ? [dict get $reference physical] : 0)}]
  result cells [expr {$cells == $planned && ![dict size $boxes]}] [expr {[dict size $boxes] \
    ? "black boxes: [brief [dict keys $boxes]]" : "$cells instances, $planned in the database"}]

  set problems {}
  set ports 0
  dict for {name entry} [dict get $reference ports] {
    lassign $entry direction use
    if {$use ne "signal" && !$physical} {
      continue
    }
    incr ports
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      lappend problems "$name missing"
      continue
    }
    set found [string map {bidirect inout} [get_property $port direction]]
    if {$found ne $direction} {
      lappend problems "$name is $found, planned $direction"
    }
  }
  if {[llength [get_ports *]] != $ports} {
    lappend problems "[llength [get_ports *]] ports, planned $ports"
  }
  result ports [expr {![llength $problems]}] [expr {[llength $problems] ? [brief $problems] \
    : "$ports ports, direction as in the block"}]
}

# Every query of the written constraints must find its object in the netlist
proc check_constraints {file} {
  global reference
  if {[catch {read_strict_sdc $file} message]} {
    result sdc 0 "[file tail $file]: $message"
    return
  }
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  set planned [lsort -unique [dict values [dict get $reference registered]]]
  set ideal {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      lappend ideal [get_name $clock]
    }
  }
  result sdc [expr {$clocks eq $planned && ![llength $ideal]}] [expr {[llength $ideal] \
    ? "[file tail $file]: ideal clocks [join $ideal {, }]" : "[file tail $file]: clocks [join $clocks {, }], propagated"}]
}

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

switch $step {
  corner {
    source $::env(FLOW_DIR)/common.tcl
    check_corner $::env(CHECK_CORNER)
    finish "corner $::env(CHECK_CORNER), [file tail $::env(CHECK_LIB)], [file tail $::env(CHECK_LEF)]"
  }
  order {
    check_order $::env(CHECK_TIMINGS)
    finish "corner order"
  }
  netlist {
    # OpenSTA alone names the message filter differently
    proc suppress_message {tool id} {
      suppress_msg $id
    }
    source $::env(FLOW_DIR)/common.tcl
    check_netlist $::env(CHECK_NETLIST) $::env(CHECK_PHYSICAL)
    set label [file tail $::env(CHECK_NETLIST)]
    if {[info exists ::env(CHECK_SDC)]} {
      check_constraints $::env(CHECK_SDC)
      append label " with [file tail $::env(CHECK_SDC)]"
    }
    finish $label
  }
  default {
    error "unknown check step $step"
  }
}
