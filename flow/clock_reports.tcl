# =============================================================================
# clock_reports.tcl   Clock arrivals, port flops and SRAM hold
# =============================================================================

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# Rising arrival of the clock at a register pin in ps, midway between the
# early and the late arrival at one corner
proc clock_pin_arrival {pin clock scene} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \^\S+ (\S+) \^ \(clock} [$path tag] -> path_scene path_clock]
          && $path_scene eq $scene && $path_clock eq $clock} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no rising arrival of $clock at [get_full_name $pin] in $scene"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# {pin arrival} for every register of the clock, at one corner
proc register_arrivals {clock scene} {
  sta::worst_slack -max
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set arrivals [get_full_name $pin] [clock_pin_arrival $pin $clock $scene]
  }
  return $arrivals
}

proc arrival_summary {arrivals} {
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# -----------------------------------------------------------------------------
# Skew and insertion
# -----------------------------------------------------------------------------

proc report_clock_trees {stage} {
  global reports
  set file $reports/$stage.clock_tree.rpt
  set channel [open $file w]
  puts $channel [format "%-9s %-5s %7s %9s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps spread_ps]
  foreach clock {clk ring_clk} {
    foreach scene {slow fast} {
      lassign [arrival_summary [register_arrivals $clock $scene]] count low mean high
      set line [format "%-9s %-5s %7d %9.1f %9.1f %9.1f %9.1f" $clock $scene $count $low $mean $high [expr {$high - $low}]]
      puts $channel $line
      puts "clock tree: $line"
    }
  }
  close $channel
  foreach scene {slow fast} {
    report_clock_skew -setup -scenes $scene >> $file
    report_clock_latency -scenes $scene >> $file
  }
}

# -----------------------------------------------------------------------------
# Port flops
# -----------------------------------------------------------------------------

# Registers that start or end a path at a data port, clock and static pins
# left out
proc port_registers {clock} {
  global async_inputs
  set skipped [concat $async_inputs {clk ring_clk test_mode scan_en}]
  set registers {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $skipped} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        dict set registers [get_full_name [$pin instance]] 1
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[dict exists $registers [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_port_flops {stage limit_ps} {
  global reports
  set channel [open $reports/$stage.port_flops.rpt w]
  puts $channel [format "%-9s %-5s %6s %9s %11s %11s  %s" clock corner flops mean_ps earliest_ps latest_ps "worst flop"]
  set worst 0.0
  foreach clock {clk ring_clk} {
    set port_pins [port_registers $clock]
    foreach scene {slow fast} {
      lassign [arrival_summary [register_arrivals $clock $scene]] count low mean high
      set early 0.0
      set late 0.0
      set far ""
      foreach pin $port_pins {
        set offset [expr {[clock_pin_arrival $pin $clock $scene] - $mean}]
        if {abs($offset) > max(abs($early), abs($late))} {
          set far [get_full_name $pin]
        }
        set early [expr {min($early, $offset)}]
        set late [expr {max($late, $offset)}]
      }
      set worst [expr {max($worst, -$early, $late)}]
      set line [format "%-9s %-5s %6d %9.1f %+11.1f %+11.1f  %s" $clock $scene [llength $port_pins] $mean $early $late $far]
      puts $channel $line
      puts "port flops: $line"
    }
  }
  set verdict [expr {$worst <= $limit_ps ? "within" : "outside"}]
  puts $channel [format "port flops %s %.0f ps of the mean arrival, furthest %.1f ps" $verdict $limit_ps $worst]
  puts [format "port flops: %s %.0f ps of the mean arrival, furthest %.1f ps" $verdict $limit_ps $worst]
  close $channel
  return $worst
}

# -----------------------------------------------------------------------------
# SRAM inputs
# -----------------------------------------------------------------------------

proc macro_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {![sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Worst hold slack at FF over the SRAM data, address and enable pins
proc report_macro_hold {stage} {
  global reports
  set pins [macro_input_pins]
  set paths [find_timing_paths -path_delay min -to $pins -scenes fast -group_path_count [llength $pins] -endpoint_path_count 1]
  set worst {}
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  set line [format "sram inputs %d, timed %d, hold wns at fast %.1f ps, failing %d" [llength $pins] [llength $paths] $worst $failing]
  set channel [open $reports/$stage.sram_hold.rpt w]
  puts $channel $line
  close $channel
  report_checks -path_delay min -to $pins -scenes fast -fields {capacitance slew} >> $reports/$stage.sram_hold.rpt
  puts "sram hold: $line"
  return [list $worst $failing]
}

# Hold buffers, given as a dict of names, that feed an SRAM input
proc count_macro_hold_buffers {buffers} {
  set found {}
  foreach pin [macro_input_pins] {
    foreach cell [get_fanin -to $pin -flat -only_cells] {
      set name [get_full_name $cell]
      if {[dict exists $buffers $name]} {
        dict set found $name 1
      }
    }
  }
  return [dict size $found]
}
