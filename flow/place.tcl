# =============================================================================
# place.tcl   Electrical and timing repair, detailed placement
# =============================================================================

source $::env(FLOW_DIR)/common.tcl

# Placement repairs setup and slews, both worst at the slow corner, so the
# fast corner waits for the clock tree and hold repair
load_stage $results/3_1_gplace.odb place slow

# -----------------------------------------------------------------------------
# High-fanout nets
# -----------------------------------------------------------------------------

# repair_design estimates a net again after every buffer it adds, which takes
# hours on the scan enable (one load per flop) and on the engines' wide
# selects. Such nets get a tree of buffers over clusters of nearby loads
# first, before any parasitics exist, so that no insertion waits for them.
proc buffer_tree {net cell fanout} {
  set block [ord::get_db_block]
  set name [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  while {[llength $loads] > $fanout} {
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
    set column [expr {max(1.0, sqrt($area * $fanout / [llength $loads]))}]
    set keyed {}
    foreach iterm $loads x $xs y $ys {
      set index [expr {int($x / $column)}]
      lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $x $y $iterm]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set next {}
    for {set start 0} {$start < [llength $keyed]} {incr start $fanout} {
      set group [lrange $keyed $start [expr {$start + $fanout - 1}]]
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $group {
        lassign $entry index key x y iterm
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set micron [$block getDbUnitsPerMicron]
      set location [list [expr {$sum_x / [llength $group] / $micron}] [expr {$sum_y / [llength $group] / $micron}]]
      insert_buffer -buffer_cell $cell -net [get_nets $name] -load_pins $pins -location $location -buffer_name fanout_buffer
      set buffer [[[[lindex $group 0 4] getNet] getFirstOutput] getInst]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next $iterm
        }
      }
    }
    set loads $next
    incr level
  }
  return $level
}

set trees 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set count [llength [$net getITerms]]
  if {$count <= $tree_threshold} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [sta::is_clock [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]} continue
  set levels [buffer_tree $net $tree_buffer $tree_fanout]
  puts "fanout: [$net getName] with $count loads, $levels levels"
  incr trees
}
puts "fanout: $trees nets buffered as trees"
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design
repair_tie_fanout [get_lib_pins [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]]
repair_tie_fanout [get_lib_pins [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent
write_db $results/3_2_repair.odb

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

# Repair buffers on long nets can land over a macro, 47 um from the nearest
# row, beyond the legalizer's default reach
detailed_placement -max_displacement {80 60}
optimize_mirroring
estimate_parasitics -placement

# Legalization moves those buffers by tens of microns, which cost up to
# 100 ps on long nets, so timing is repaired once more on legal positions
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent
detailed_placement -max_displacement {80 60}
check_placement -verbose
global_connect
estimate_parasitics -placement

require_supply_connections
report_stage place
report_channels place
report_units place
write_placement_boxes $results/3_place.boxes
write_db $results/3_place.odb
