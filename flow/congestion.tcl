# =============================================================================
# congestion.tcl   Global routing estimate of the placed design
# =============================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $results/3_place.odb

# Signals stay on M2 to M7, and the clock above M4 as in the later stages
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $route_adjustment

global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $reports/place.congestion.rpt -verbose
