# =============================================================================
# wire_check_fails.tcl   The wire check of the ECO stage, on a bad input
# =============================================================================

# Four cells of the route are swapped to another threshold inside the
# global router's incremental session, whose plain end takes their nets'
# wires out: the check must stop on those nets. Four other cells are then
# swapped the way the ECO stage does it, and the check must pass.

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/wire_hold.tcl

set results $::env(RESULTS_DIR)
read_db $results/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc pick_cells {block count skip} {
  set picks {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $skip $inst] >= 0} continue
    if {[regexp {^(INVx2|NAND2xp5|NOR2xp33)_ASAP7_75t_L$} [[$inst getMaster] getName]]} {
      lappend picks $inst
      if {[llength $picks] == $count} break
    }
  }
  if {[llength $picks] != $count} {
    error "wire check demonstration: fewer than $count cells to swap"
  }
  return $picks
}

proc swap_to_rvt {picks} {
  foreach inst $picks {
    $inst swapMaster [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _R]]
  }
}

set before $results/damaged_wires.before
set after  $results/damaged_wires.after
write_wire_signatures $block $before

set bad [pick_cells $block 4 {}]
global_route -start_incremental
swap_to_rvt $bad
global_route -end_incremental
write_wire_signatures $block $after
if {![catch {check_kept_wires $block $before $after {} "the plain swap"} message]} {
  puts "wire check demonstration: the check passed wires that the global router took out"
  exit 1
}
puts $message

write_wire_signatures $block $before
set good [pick_cells $block 4 $bad]
global_route -start_incremental
swap_to_rvt $good
end_incremental_keeping_wires $block {}
write_wire_signatures $block $after
check_kept_wires $block $before $after {} "the swap that keeps wires"
puts "wire check demonstration: the check stops on the plain swap and passes the swap that keeps wires"
