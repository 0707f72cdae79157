# =============================================================================
# synth.tcl   Yosys synthesis to ASAP7 at the slow corner
# =============================================================================

yosys -import
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).tcl

set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
set local_libs $::env(LIB_COPY_DIR)

# ABC reads no gzip, so the flow keeps unpacked copies of the slow views
file mkdir $local_libs
set slow_libs {}
foreach file [corner_libs slow $synth_flavours] {
  set copy $local_libs/[regsub {\.gz$} [file tail $file] {}]
  if {![file exists $copy]} {
    exec gzip -dcf $file > $copy
  }
  lappend slow_libs $copy
}
set liberty_args {}
foreach file $slow_libs {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs {*}$macro_libs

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

# Every SRAM stays, even one whose read port the RTL leaves open, because
# the floorplan and the requirements fix all sixteen
setattr -set keep 1 {*}[lmap master $macro_masters {string cat t:$master}]

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

# Kogge-Stone carry chains and no ABC pass inside synth: both were faster on ASAP7.
# State machines stay recoded one-hot. Their RTL encoding (-nofsm) put a
# decode of u_ctu_control.slot_state on paths into u_recon_in and u_pixel_in,
# 66 to 104 ps slower, while the rtl check pairs the recoded flops (runs/032).
synth -flatten -top $design_top -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# Flops take the names of their registers, for equivalence and for scan reports
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

set seq_lib [lsearch -inline -glob $slow_libs *SEQ_[lindex $synth_flavours 0]VT*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set constraints $results/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell [lindex $buffer_cell 0]"
puts $channel "set_load 3.898"
close $channel

# The delay-mapping script, with buffering and sizing against the stage target
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -script $abc_script -D $synth_logic_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell
check -assert -mapped

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

tee -o $reports/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap file $macro_libs {list -liberty $file}]]
set all_cells [lindex [tee -q -s result.string select -count t:*] 0]
set support_cells [lindex [tee -q -s result.string select -count t:BUF* t:TIE* t:HB*] 0]
set channel [open $reports/synth_cells.txt w]
puts $channel "cells_all        $all_cells"
puts $channel "cells_no_buffers [expr {$all_cells - $support_cells}]"
close $channel

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
