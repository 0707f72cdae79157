# =============================================================================
# platform.tcl   ASAP7 views and cell choices for every tool
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# -----------------------------------------------------------------------------
# Threshold flavours
# -----------------------------------------------------------------------------

# LVT comes first, so flops, ties and buffers are LVT. SLVT is left to
# timing repair, which swaps cells on failing paths only.
set vt_flavours    {L R SL}
set synth_flavours {L R}

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set macro_masters {fakeram7_64x256 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------

# Kit corner letters: SS for slow (0.63 V, 100 C), FF for fast (0.77 V, 25 C)
set corner_letters {slow SS fast FF}

proc corner_libs {corner {flavours {}}} {
  global lib_dir vt_flavours corner_letters
  if {![llength $flavours]} {
    set flavours $vt_flavours
  }
  set letters [dict get $corner_letters $corner]
  set files {}
  foreach vt $flavours {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${letters}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${letters}_nldm_220123.lib
  }
  return $files
}

# -----------------------------------------------------------------------------
# Cell choices
# -----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set synth_dont_use [concat $dont_use_cells SDF*]

set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell  {TIELOx1_ASAP7_75t_L L}
set buffer_cell   {BUFx2_ASAP7_75t_L A Y}
set tap_cell      TAPCELL_ASAP7_75t_L
set scan_swaps    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set site_name     asap7sc7p5t
