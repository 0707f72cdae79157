# =============================================================================
# scan_shift_write.tcl   Verilog netlist of a placed database
# =============================================================================

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# A net can keep a port's name after stitching moves the port to another net
# (the scan_out ties that still feed SRAM inputs). write_verilog would print
# it as the port itself and drive the port twice, so it is renamed here.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  set suffix 0
  while {[$block findNet "${name}_moved$suffix"] ne "NULL"} {
    incr suffix
  }
  $net rename "${name}_moved$suffix"
  puts "renamed net $name to ${name}_moved$suffix, since port $name drives [[$bterm getNet] getName]"
}

write_verilog $::env(SCAN_NETLIST)
