# =============================================================================
# place.tcl   Electrical and timing repair, detailed placement
# =============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage $results/3_1_gplace.odb place
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design
repair_tie_fanout [get_lib_pins [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]]
repair_tie_fanout [get_lib_pins [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

require_supply_connections
report_stage place
report_channels place
report_units place
write_placement_boxes $results/3_place.boxes
write_db $results/3_place.odb
