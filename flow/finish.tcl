# =============================================================================
# finish.tcl   Final views and extracted timing
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_reports.tcl

# The ECO's database, or that of its second round of threshold swaps
# (FINAL_INPUT 5_trim.odb, flow/Makefile.inc)
load_stage $results/$::env(FINAL_INPUT) final

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Filler went in after detailed routing, so every row is full
check_placement -verbose
global_connect
require_supply_connections

# A Verilog netlist cannot hold a wire and an instance of one name
source $::env(FLOW_DIR)/net_names.tcl
rename_nets_like_instances final

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# The kit has no layout of the SRAMs, so they stay black boxes in the GDS
set channel [open $results/6_final.views w]
puts $channel "tech $platform_dir/KLayout/asap7.lyt"
foreach file [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $channel "lef $file"
}
foreach vt $vt_flavours {
  puts $channel "gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds"
}
foreach master $macro_masters {
  puts $channel "blackbox $master"
}
close $channel

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

# The kit has one extraction rule set, so both corners read the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}

report_stage final
report_units final
report_clock_trees final
report_port_flops final 30
report_macro_hold final
