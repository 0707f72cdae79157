# =============================================================================
# common.tcl   Views, corners and parasitics for OpenROAD stages
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).tcl
source $::env(FLOW_DIR)/reports.tcl

# The kit's fast RVT view adds non-unate XOR arcs that the slow view lacks
suppress_message STA 1111
suppress_message STA 1212

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set sdc     $::env(SDC_FILE)

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
}

# The kit's cell libraries go first, so ps and fF stay the session units.
# SRAM views are typical only and serve every corner.
proc read_timing_views {{corners {slow fast}}} {
  global macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $file
    }
  }
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # The kit gives M8 and M9 no resistance, which stops the drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

  # Clock wires are estimated on M5, not with the kit's 51 ohm/um average
  set_wire_rc -clock -layer M5
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Every query in the constraints must find something, so a constraint on a
# missing name stops the flow instead of passing with a warning
proc read_strict_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::sta::QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraint query QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# The mode's own constraints are checked first. The flow then times shift and
# function in one pass, so the test pins are freed and shift paths get repaired.
proc read_constraints {stage} {
  global sdc
  read_strict_sdc $sdc
  require_constrained_endpoints $stage
  unset_case_analysis [get_ports {test_mode scan_en}]
}

proc load_stage {database stage {corners {slow fast}}} {
  global dont_use_cells
  read_db $database
  read_timing_views $corners
  read_constraints $stage
  set_parasitics
  set_dont_use $dont_use_cells
}
