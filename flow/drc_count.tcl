# =============================================================================
# drc_count.tcl   Violation count of a detailed-routing report
# =============================================================================

# Every marker has a type line and a box line. A report that holds text
# without them is not understood, so it stops the flow instead of counting 0.
proc count_route_markers {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set markers [regexp -all -line {^\s*violation type:} $text]
  set boxes [regexp -all -line {^\s*bbox = } $text]
  if {$markers != $boxes || ($markers == 0 && [string trim $text] ne "")} {
    error "$file: $markers violation types against $boxes boxes"
  }
  return $markers
}

if {[info exists argv0] && [file tail $argv0] eq "drc_count.tcl"} {
  puts "[lindex $argv 0]: [count_route_markers [lindex $argv 0]] violations"
}
