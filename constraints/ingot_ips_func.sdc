# =============================================================================
# ingot_ips_func.sdc   Functional mode, core at 1.125 GHz
# =============================================================================

set sdc_mode         func
set core_period      888.8
set ring_period      10000.0
set test_pin_value   0

# Port budgets in ps from the mean clock arrival
set pix_budget       355.0
set rec_budget       445.0
set dec_budget       400.0
set ring_budget      5000.0
set scan_budget      400.0
set ring_scan_budget 400.0

source [file join [file dirname [info script]] ingot_ips_common.sdc]
