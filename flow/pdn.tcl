# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Offsets count from the core corner. They put the M5 to M7 straps on routing tracks and the
# M8 and M9 straps at a quarter and three quarters of their pitch from the die origin, under
# the bump pads. A level may set grid_top_pitch and grid_top_width; the block's are 10 and 1.8 um.
if {![info exists grid_top_pitch]} {
    set grid_top_pitch 10.0
}
if {![info exists grid_top_width]} {
    set grid_top_width 1.8
}
set top_spacing [expr {$grid_top_pitch / 2 - $grid_top_width}]
set top_offset [expr {$grid_top_pitch / 4 - $margin}]
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.568 -pitch 5.376 -offset [expr {2.556 - $margin}]
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 2.528 -pitch 5.376 -offset [expr {2.576 - $margin}]
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 5.088 -pitch 10.752 -offset [expr {2.576 - $margin}]
add_pdn_stripe -grid core -layer M8 -width $grid_top_width -spacing $top_spacing -pitch $grid_top_pitch -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width $grid_top_width -spacing $top_spacing -pitch $grid_top_pitch -offset $top_offset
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
