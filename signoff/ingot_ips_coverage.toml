# ==============================================================================
# ingot_ips_coverage.toml   Coverage exclusions of the RTL, with reasons
# ==============================================================================
