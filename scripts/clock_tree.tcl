# =============================================================================
# clock_tree.tcl   Clock insertion, skew and port flop arrival
# =============================================================================

source $::env(FLOW_DIR)/common.tcl

set database $::env(CLOCK_DATABASE)
set corner   $::env(CLOCK_CORNER)
set report   $::env(CLOCK_REPORT)

set clocks          {clk ring_clk}
set port_limit_ps   30.0
set sram_lead_plan  {40 50}
set pass_cells      {^(BUF|INV|HB)}

# A built tree drives each register through nets of a few dozen loads. Before
# the tree, the port and every clock gate drive hundreds at once.
set tree_fanout_limit 64

proc fail {message} {
  puts "FAIL  clock tree  $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Netlist tracing
# -----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc is_flop {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}
}

# Clock nets from a port through buffers, inverters and clock gates, with
# the largest fanout met
proc clock_network {port} {
  global pass_cells
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port is missing or unconnected"
  }
  set pending [list [$bterm getNet]]
  set seen {}
  set nets 0
  set widest 0
  set widest_net ""
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    incr nets
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $pass_cells $master] || [string match ICG* $master]} {
        set next [output_net $inst]
        if {$next ne ""} {
          lappend pending $next
        }
      }
    }
    if {$loads > $widest} {
      set widest $loads
      set widest_net [$net getName]
    }
  }
  return [list $nets $widest $widest_net]
}

# Flops on a data port through buffers and inverters only
proc port_flops {port} {
  global pass_cells
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set flops {}
  set pending [list [$bterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "" || $net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] in {D SI}} {
          lappend flops [$inst getName]
        } elseif {[regexp $pass_cells [[$inst getMaster] getName]]} {
          lappend pending [output_net $inst]
        }
      }
    } else {
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[is_flop $inst]} {
        lappend flops [$inst getName]
      } elseif {[regexp $pass_cells [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend pending [$iterm getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# Flops that drive the SRAM inputs through buffers and inverters
proc wrapper_flops {macro} {
  global pass_cells
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[is_flop $inst]} {
        lappend flops [$inst getName]
        break
      }
      if {![regexp $pass_cells [[$inst getMaster] getName]]} break
      set net ""
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set net [$input getNet]
        }
      }
      if {$net eq ""} break
    }
  }
  return [lsort -unique $flops]
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# Rising arrival midway between early and late, in a session of one corner
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# -----------------------------------------------------------------------------
# Damaged copy
# -----------------------------------------------------------------------------

# A chain of buffers in front of one port flop's clock pin
proc delay_port_flop {output count} {
  set block [ord::get_db_block]
  set flop [$block findInst [lindex [port_flops pix_data\[0\]] 0]]
  if {$flop eq "NULL"} {
    fail "no port flop behind pix_data\[0\] to delay"
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set clock_pin [$flop findITerm CLK]
  lassign [$flop getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $master clock_delay_$index]
    set delayed [odb::dbNet_create $block clock_delay_net_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $clock_pin disconnect
    $clock_pin connect $delayed
  }
  write_db $output
  puts "damaged copy $output: $count buffers before [$flop getName]/CLK"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {![file exists $database]} {
  fail "$database does not exist"
}
read_db $database
if {[info exists ::env(CLOCK_DAMAGE)]} {
  delay_port_flop $::env(CLOCK_DAMAGE) 10
  exit 0
}

read_timing_views $corner
set ::clock_tree_built 1
read_strict_sdc $sdc
set_parasitics

# The finishing stage writes its extraction beside the database
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "parasitics from $spef"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
sta::worst_slack -max

set block [ord::get_db_block]
set channel [open $report w]
puts $channel "clock tree: $database, corner $corner, $parasitics"
puts "clock tree: $database, corner $corner, $parasitics"
set problems {}

# -----------------------------------------------------------------------------
# Propagation and tree
# -----------------------------------------------------------------------------

foreach clock $clocks {
  set found [sta::find_clock $clock]
  if {$found eq "NULL"} {
    fail "the constraints define no clock $clock"
  }
  if {![$found is_propagated]} {
    lappend problems "$clock is not propagated"
  }
  lassign [clock_network $clock] nets widest widest_net
  set line [format "  %-9s %5d nets, largest fanout %d on %s" $clock $nets $widest $widest_net]
  puts $channel $line
  puts $line
  if {$widest > $tree_fanout_limit} {
    lappend problems "$clock has no tree: $widest_net drives $widest loads"
  }
}

# -----------------------------------------------------------------------------
# Insertion and skew
# -----------------------------------------------------------------------------

set flop_arrivals {}
set macro_arrivals {}
foreach clock $clocks {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      dict set macro_arrivals $clock [$inst getName] [arrival $pin]
    } elseif {[is_flop $inst]} {
      dict set flop_arrivals $clock [$inst getName] [arrival $pin]
    }
  }
}

set header [format "  %-9s %7s %9s %9s %9s %9s" clock flops min_ps mean_ps max_ps skew_ps]
puts $channel $header
puts $header
set means {}
foreach clock $clocks {
  if {![dict exists $flop_arrivals $clock]} {
    fail "$clock reaches no flop"
  }
  lassign [summary [dict values [dict get $flop_arrivals $clock]]] count low mean high
  dict set means $clock $mean
  set line [format "  %-9s %7d %9.1f %9.1f %9.1f %9.1f" $clock $count $low $mean $high [expr {$high - $low}]]
  puts $channel $line
  puts $line
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "the block holds no SRAM"
}
set leads {}
set earliest_leads {}
puts $channel [format "  %-32s %9s %9s %9s %9s" sram clock_ps flops_ps lead_ps earliest_ps]
foreach macro $macros {
  set name [$macro getName]
  set clock ""
  foreach candidate $clocks {
    if {[dict exists $macro_arrivals $candidate $name]} {
      set clock $candidate
    }
  }
  if {$clock eq ""} {
    fail "the clock pin of $name is on no clock"
  }
  set flops [wrapper_flops $macro]
  if {![llength $flops]} {
    fail "no wrapper flops found for $name"
  }
  set flop_times {}
  foreach flop $flops {
    if {![dict exists $flop_arrivals $clock $flop]} {
      fail "wrapper flop $flop of $name is not on $clock"
    }
    lappend flop_times [dict get $flop_arrivals $clock $flop]
  }
  set pin_time [dict get $macro_arrivals $clock $name]
  lassign [summary $flop_times] flop_count flop_low flop_mean
  lappend leads [expr {$flop_mean - $pin_time}]
  lappend earliest_leads [expr {$flop_low - $pin_time}]
  puts $channel [format "  %-32s %9.1f %9.1f %9.1f %9.1f" $name $pin_time $flop_mean [expr {$flop_mean - $pin_time}] [expr {$flop_low - $pin_time}]]
}
lassign [summary $leads] count low mean high
set line [format "  SRAM clock pins: %d, lead over wrapper flops min %.1f, mean %.1f, max %.1f ps (plan %d to %d, not judged)" \
  $count $low $mean $high {*}$sram_lead_plan]
puts $channel $line
puts $line
# Hold at an SRAM input binds on its earliest flop
lassign [summary $earliest_leads] count low mean high
set line [format "  SRAM clock pins: %d, lead over the earliest wrapper flop min %.1f, mean %.1f, max %.1f ps" \
  $count $low $mean $high]
puts $channel $line
puts $line

# -----------------------------------------------------------------------------
# Port flops
# -----------------------------------------------------------------------------

set skipped [concat $clocks $async_inputs {test_mode scan_en}]
set offsets {}
set worst 0.0
set worst_flop ""
set outside 0
set groups {}
puts $channel [format "  %-24s %-44s %-9s %9s" port flop clock offset_ps]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $port in $skipped} continue
  foreach flop [port_flops $port] {
    set clock ""
    foreach candidate $clocks {
      if {[dict exists $flop_arrivals $candidate $flop]} {
        set clock $candidate
      }
    }
    if {$clock eq ""} {
      fail "port flop $flop of $port is on no clock"
    }
    set offset [expr {[dict get $flop_arrivals $clock $flop] - [dict get $means $clock]}]
    dict lappend offsets $clock $offset
    dict lappend groups [list [regsub {\[\d+\]$} $port {}] $clock] $offset
    puts $channel [format "  %-24s %-44s %-9s %+9.1f" $port $flop $clock $offset]
    if {abs($offset) > $port_limit_ps} {
      incr outside
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_flop "$flop ($port)"
    }
  }
}
foreach clock $clocks {
  if {![dict exists $offsets $clock]} {
    fail "no port flop found on $clock"
  }
}
set header [format "  %-16s %-9s %7s %11s %11s" "port flops" clock flops earliest_ps latest_ps]
puts $channel $header
puts $header
foreach key [lsort [dict keys $groups]] {
  lassign $key group clock
  set values [dict get $groups $key]
  set line [format "  %-16s %-9s %7d %+11.1f %+11.1f" $group $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  puts $channel $line
  puts $line
}
if {$outside} {
  lappend problems [format "%d of %d port flops outside %.0f ps of the mean arrival, worst %s at %+.1f ps" \
    $outside [llength [concat {*}[dict values $offsets]]] $port_limit_ps $worst_flop $worst]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $problems]} {
  foreach problem $problems {
    puts $channel "FAIL  $problem"
  }
  close $channel
  fail "$corner: [join $problems {; }]"
}
set verdict [format "PASS  clock tree  %s: clocks propagated through a tree, port flops within %.0f ps (worst %+.1f ps)" \
  $corner $port_limit_ps $worst]
puts $channel $verdict
close $channel
puts $verdict
