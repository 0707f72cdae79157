# =============================================================================
# net_names.tcl   Nets that share a name with an instance
# =============================================================================

# The tree's own buffers and their nets can share a name (sram_clock_feed_8,
# say). A Verilog netlist cannot hold a wire and an instance of one name, and
# a SPEF written with such a net is read back against the instance: on run
# 040's route, OpenSTA read three SRAM clock feeds without their wires
# (STA-1652). Each such net takes the suffix _net, before any SPEF or
# netlist is written and before a SPEF is read.
proc rename_nets_like_instances {stage} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "$stage: $renamed nets renamed apart from instances"
  return $renamed
}
