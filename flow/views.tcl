# Hand-off views

set corner $::env(VIEW_CORNER)
set platform_corners [list $corner]
source flow/platform.tcl
read_db build/flow/7_eco.odb
file mkdir build/flow/views

# Drop the boundary drivers from the constraints
# A timing model written with the driving cells counts the clock port's
# driver into every arc, which hides hold at the level above.
set sdc_in [open constraints/corbina_ht_func.sdc]
set sdc_out [open build/flow/views/corbina_ht_func_nodrive.sdc w]
foreach line [split [read $sdc_in] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out

# Time the routed block at this corner
read_spef build/flow/7_eco.spef
set clock_tree_built 1
read_sdc build/flow/views/corbina_ht_func_nodrive.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 5

# Write the timing model and, once, the abstract
write_timing_model -corner $corner build/flow/views/corbina_ht_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers build/flow/views/corbina_ht.lef
}
