# =============================================================================
# rtl_proof_netlist.tcl   Gate netlist read for the netlist proof
# =============================================================================

yosys -import
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).tcl
set out $::env(PROOF_DIR)

# -----------------------------------------------------------------------------
# Cell views
# -----------------------------------------------------------------------------

# Flops, clock gates and macros stay boxes, and the proof models them from
# their Liberty groups. Logic cells take their Liberty functions.
set slow_libs  [corner_libs slow $synth_flavours]
set seq_libs   [lsearch -all -inline -glob $slow_libs *_SEQ_*]
set logic_libs [lsearch -all -inline -not -glob $slow_libs *_SEQ_*]
read_liberty -lib {*}$seq_libs {*}$macro_libs
write_json $out/netlist_cells.json
set channel [open $out/netlist_views.txt w]
puts $channel [join [concat $seq_libs $macro_libs] \n]
close $channel
read_liberty {*}$logic_libs

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

read_verilog $::env(NETLIST)
hierarchy -check -top $design_top
flatten -noscopeinfo
techmap
aigmap
opt_clean

tee -o $out/netlist_stat.txt stat
write_blif -cname $out/netlist.blif
