# =============================================================================
# extract.tcl   Parasitics of a routed database, in a session of its own
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs apart from any stage that writes the database
read_db $::env(EXTRACT_DATABASE)
source $::env(FLOW_DIR)/net_names.tcl
rename_nets_like_instances extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
