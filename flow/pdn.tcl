# =============================================================================
# pdn.tcl   Power grid from M1 rails to M9 straps
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Every M5 strap takes a via stack from each rail of its net through M3 and
# M4. Rails drop at most 2.7 mV between straps 5.4 um apart (run 024), so
# the straps stand 8.1 um apart, which leaves a third fewer stacks for about
# 3 mV more drop against the 5.4 mV of margin.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 8.1  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.0

# One VDD and one VSS strap in every 40 um, under the bump pads of each rail
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 10.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default cut arrays break the deck's V6 and V8 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# SRAM supply pins are M4 bars, joined by the core grid's M5 straps above
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
