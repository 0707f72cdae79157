# ==============================================================================
# ingot_ips_coverage.toml   Coverage exclusions of the RTL, with reasons
# ==============================================================================

# Search slot state machine
[[coverage.exclude]]
module = "ips_ctu_control"
text   = ["default: begin"]
reason = "slot_state resets to SLOT_EMPTY and is only ever assigned one of the seven named states, so the eighth code cannot occur"

# Picture edge of the search context
[[coverage.exclude]]
module = "ips_search_engines"
text   = ["if (columns_left[10]) begin", "if (rows_left[10]) begin"]
reason = "the configuration synchronizer turns a width or height of 0 into 8, and the pixel input numbers CTUs only inside the picture, so a CTU origin always lies inside its picture and neither remainder can be negative"
