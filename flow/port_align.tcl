# =============================================================================
# port_align.tcl   Port flops aligned on the timer's arrivals (ECO stage)
# =============================================================================

# align_port_flops (clock_balance.tcl) picks each group's feed net by that
# net's arrival plus the group's present leaf stage. Behind a slow leaf net
# that stage is long, and a buffer beside a few flops is a short one: on run
# 040's extracted route ten groups went to clknet_3_6_0_clk, and
# u_decision_out.dec_data[18] came out 127.5 ps before the mean at SS,
# against the 30 ps asked of a port flop. Here each new buffer tries its old
# leaf net and every net above it on the timer, and keeps the one whose
# flops land nearest the mean at SS. When none lands nearer than the flops
# stood before, the buffer goes and the flops return to their leaf.

# Largest distance of the flops' clock arrivals from the mean at SS, in ps
proc port_group_offset {pins clock mean} {
  sta::worst_slack -max
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, abs([clock_pin_arrival $pin $clock slow] - $mean))}]
  }
  return $worst
}

proc align_port_flops_measured {limit_ps pass} {
  set block [ord::get_db_block]

  # Each port flop's clock and leaf net, and the nets above that leaf,
  # before any move
  set flop_clock {}
  set flop_leaf {}
  set leaf_ancestry {}
  set means {}
  foreach clock {clk ring_clk} {
    lassign [arrival_summary [register_arrivals $clock slow]] count low mean high
    dict set means $clock $mean
    foreach pin [port_registers $clock] {
      set name [get_full_name $pin]
      set iterm [sta::sta_to_db_pin $pin]
      set leaf [[$iterm getNet] getName]
      dict set flop_clock $name $clock
      dict set flop_leaf $name $leaf
      if {![dict exists $leaf_ancestry $leaf]} {
        lassign [clock_ancestry $iterm] nets pins
        dict set leaf_ancestry $leaf [lmap net $nets {$net getName}]
      }
    }
  }

  set groups [align_port_flops $limit_ps $pass 0]
  set kept 0
  set returned 0
  for {set index 1} {$index <= $groups} {incr index} {
    set buffer [$block findInst port_clock_buffer_${pass}_$index]
    set net [$block findNet port_clock_${pass}_$index]
    set input [$buffer findITerm A]
    set flops {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend flops $iterm
      }
    }
    set pins [lmap iterm $flops {iterm_pin $iterm}]
    set first [get_full_name [lindex $pins 0]]
    set clock [dict get $flop_clock $first]
    set mean [dict get $means $clock]
    set leaf [$block findNet [dict get $flop_leaf $first]]

    # The flops on their old leaf, as they stood
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $leaf
    }
    set best [list [port_group_offset $pins $clock $mean] ""]
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $net
    }

    # The buffer fed from each net of the leaf's ancestry, upwards. Arrivals
    # fall level by level, so once the offset grows past the best the
    # climb stops.
    set previous ""
    foreach feed_name [dict get $leaf_ancestry [$leaf getName]] {
      set feed [$block findNet $feed_name]
      $input disconnect
      $input connect $feed
      set offset [port_group_offset $pins $clock $mean]
      if {$offset < [lindex $best 0]} {
        set best [list $offset $feed]
      } elseif {$previous ne "" && $offset > $previous} {
        break
      }
      set previous $offset
    }

    lassign $best offset feed
    if {$feed eq ""} {
      $input disconnect
      foreach iterm $flops {
        $iterm disconnect
        $iterm connect $leaf
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr returned
      puts [format "port align: %d flops stay on %s, %.1f ps from the mean at SS" \
        [llength $flops] [$leaf getName] $offset]
    } else {
      $input disconnect
      $input connect $feed
      incr kept
      puts [format "port align: %d flops from %s fed from %s, %.1f ps from the mean at SS" \
        [llength $flops] [$leaf getName] [$feed getName] $offset]
    }
  }
  puts "port align: $kept groups moved, $returned left on their leaf"
  return $kept
}
