# =============================================================================
# views.tcl   Hand-off views of the signed-off block
# =============================================================================

source $::env(FLOW_DIR)/common.tcl

set views   $::env(VIEWS_DIR)
set step    $::env(VIEWS_STEP)
set top     $design_top

# Corners by the kit's letters, each with its own extraction
dict set corner_letters typical TT
set corner_names {SS slow TT typical FF fast}

# A session of one corner reads no corner name
proc read_corner_views {letters {scene {}}} {
  global macro_libs corner_names
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach file [concat [corner_libs [dict get $corner_names $letters]] $macro_libs] {
    read_liberty {*}$option $file
  }
  set spef [file join $::env(VIEWS_SPEF_DIR) $letters.spef]
  if {![file exists $spef]} {
    error "no extraction for $letters: $spef"
  }
  read_spef {*}$option $spef
}

# The budgets refer to the mean arrival of the built tree, so the SDC is read
# with propagated clocks and after the parasitics
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Abstract and netlists
# -----------------------------------------------------------------------------

proc write_physical_views {} {
  global views top
  write_abstract_lef $views/$top.lef

  # Fill, decap and tap cells carry no signal pin
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $physical [$master getName]]} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      dict set physical [$master getName] 1
    }
  }

  write_verilog -remove_cells [dict keys $physical] $views/$top.v
  write_verilog -include_pwr_gnd $views/${top}_physical.v
  puts "views: $top.lef, $top.v and ${top}_physical.v written,\
    [dict size $physical] physical-only masters left out of $top.v"
}

# -----------------------------------------------------------------------------
# Timing model of one corner
# -----------------------------------------------------------------------------

# A driving cell on a clock port adds its delay to every arc of the model, so
# the clock ports are left undriven here and the top drives them itself
proc read_model_constraints {file} {
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {
    set sources {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
      }
    }
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni $sources} {
        lappend ports $port
      }
    }
    ::views_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
  set failed [catch {read_strict_sdc $file} message]
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
  if {$failed} {
    error $message
  }
}

proc write_model {letters} {
  global views top sdc
  read_corner_views $letters
  read_model_constraints $sdc
  write_timing_model -library_name ${top}_$letters -cell_name $top $views/${top}_$letters.lib
  report_checks -path_delay max -format end -group_path_count 1
  report_checks -path_delay min -format end -group_path_count 1
  puts [format "views: %s written, worst setup slack %.1f ps and hold slack %.1f ps at %s" ${top}_$letters.lib \
    [sta::worst_slack -max] [sta::worst_slack -min] $letters]
}

# -----------------------------------------------------------------------------
# Constraints of one mode
# -----------------------------------------------------------------------------

# All three corners are loaded, so the reference register of every budget is
# the one nearest the mean arrival at each corner, as sign-off picks it
proc write_mode {mode} {
  global views top sdc
  define_corners SS TT FF
  foreach letters {SS TT FF} {
    read_corner_views $letters $letters
  }
  read_strict_sdc $sdc
  write_sdc -no_timestamp $views/${top}_$mode.sdc
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "views: ${top}_$mode.sdc budgets on $clock refer to $pin"
  }
}

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

read_db $::env(VIEWS_DATABASE)

switch $step {
  physical { write_physical_views }
  model    { write_model $::env(VIEWS_CORNER) }
  mode     { write_mode $::env(VIEWS_MODE) }
  default  { error "unknown views step $step" }
}
