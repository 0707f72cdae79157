# =============================================================================
# global_place.tcl   Global placement, pin placement and scan stitching
# =============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl

load_stage $results/2_floorplan.odb gplace

buffer_ports
global_connect

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# A first placement without pins tells the pin placer where the logic is.
# Frozen pins were placed with the floorplan and stay where they are.
if {![info exists frozen_floorplan]} {
  set frozen_floorplan ""
}
if {$frozen_floorplan eq ""} {
  global_placement -skip_io -density $place_density
  source $results/2_floorplan.pins.tcl
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

global_placement -density $place_density
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

stitch_scan_chains clk ring_clk 7
global_connect
estimate_parasitics -placement

require_supply_connections
report_stage gplace
report_channels gplace
write_db $results/3_1_gplace.odb
