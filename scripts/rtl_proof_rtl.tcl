# =============================================================================
# rtl_proof_rtl.tcl   RTL read into gates for the netlist proof
# =============================================================================

yosys -import
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).tcl
set out $::env(PROOF_DIR)

# -----------------------------------------------------------------------------
# Read, with the front end and arguments of synthesis
# -----------------------------------------------------------------------------

set slow_libs [corner_libs slow $synth_flavours]
read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs {*}$macro_libs
write_json $out/rtl_cells.json
set channel [open $out/rtl_views.txt w]
puts $channel [join [concat [lsearch -all -inline -glob $slow_libs *_SEQ_*] $macro_libs] \n]
close $channel

set slang_args [list --top $design_top -D SYNTHESIS --keep-hierarchy --ignore-assertions]
foreach define $::env(RTL_DEFINES) {
  lappend slang_args -D $define
}
foreach cell $macro_masters {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_top

# -----------------------------------------------------------------------------
# Elaboration to gates
# -----------------------------------------------------------------------------

# Arrays become one flop per word without memory_share, so every word keeps
# the name of its RTL register
yosys proc
flatten -noscopeinfo
chformal -remove
delete t:\$print
opt_expr
opt_clean
memory_collect
memory_map
opt_expr
opt_clean
techmap
dffunmap
opt_clean

tee -o $out/rtl_stat.txt stat
write_blif -cname $out/rtl.blif
