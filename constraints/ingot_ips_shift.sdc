# =============================================================================
# ingot_ips_shift.sdc   Scan shift mode, both clocks at 100 MHz
# =============================================================================

set sdc_mode         shift
set core_period      10000.0
set ring_period      10000.0
set test_pin_value   1

# Every port gets 40% of the shift period, in ps from the mean clock arrival
set pix_budget       4000.0
set rec_budget       4000.0
set dec_budget       4000.0
set ring_budget      4000.0
set scan_budget      4000.0
set ring_scan_budget 4000.0

source [file join [file dirname [info script]] ingot_ips_common.sdc]
