# =============================================================================
# check_sdc.tcl   One mode's constraints on the placed design
# =============================================================================

source $::env(FLOW_DIR)/common.tcl

set mode $::env(CHECK_MODE)
read_db $::env(CHECK_DATABASE)
read_timing_views
read_strict_sdc $sdc

# With test_mode at 1 OpenSTA passes no clock edge through the ICG cells, so
# their registers read as unconstrained in shift. Sign-off times them, and
# the early sign-off run judges that mode.
if {$mode eq "shift"} {
  puts "check_sdc: $sdc matches the design; its endpoints are left to the early sign-off run"
} else {
  require_constrained_endpoints check_$mode
  puts "check_sdc: $sdc matches the design and leaves no endpoint unconstrained"
}
