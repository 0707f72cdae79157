# =============================================================================
# eco.tcl   Timing repair on the routed database, as a variant
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/drc_count.tcl

# The routed database of the base run is read, and the variant is written to
# a folder of its own
set variant $::env(ECO_RESULTS_DIR)
load_stage $results/6_final.odb eco
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

remove_fillers
set before [cell_state]
global_route -start_incremental

set hold_margin_ps 10
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent -max_passes 2 -verbose
repair_timing -hold -hold_margin $hold_margin_ps -verbose

# Only new and resized cells may move
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend resized $inst
  }
}
detailed_placement -max_displacement {80 60}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# -----------------------------------------------------------------------------
# Wires of changed nets
# -----------------------------------------------------------------------------

# Every net on a cell that is new, resized or moved loses its wires, so the
# router lays them again from the new guides
set after [cell_state]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $resized] new or resized cells, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt

# -----------------------------------------------------------------------------
# Fill and routing
# -----------------------------------------------------------------------------

# As in the main flow, decap and filler go in ahead of the router, which
# then clears any wire that a decap obstruction meets
set fill_cells {}
foreach vt $vt_flavours {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect
require_supply_connections

detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
set markers [count_route_markers $reports/eco.drc.rpt]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

file mkdir $variant
write_db $variant/6_final.odb
write_def $variant/6_final.def
write_verilog $variant/6_final.v
file copy -force $results/6_final.views $variant/6_final.views

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $variant/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $variant/6_final.spef
}
set reports $variant
report_stage eco
puts "eco: $markers violations after routing"
