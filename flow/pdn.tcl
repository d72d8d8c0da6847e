# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Offsets count from the core corner. They put the M5 to M7 straps on routing tracks and the
# M8 and M9 straps at 2.5 and 7.5 um from the die origin in every 10 um, under the bump pads.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.568 -pitch 5.376 -offset [expr {2.556 - $margin}]
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 2.528 -pitch 5.376 -offset [expr {2.576 - $margin}]
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 5.088 -pitch 10.752 -offset [expr {2.576 - $margin}]
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 3.2 -pitch 10.0 -offset [expr {2.5 - $margin}]
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 3.2 -pitch 10.0 -offset [expr {2.5 - $margin}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memory grid
define_pdn_grid -name memories -macro -cells $memory_masters
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
