# Hand-off views

set corner $::env(VIEW_CORNER)
set platform_corners [list $corner]
source flow/platform.tcl
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "build/flow/7_eco.odb"}]
set spef_file [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "build/flow/7_eco.spef"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/flow/views"}]
set sdc_file [expr {[info exists ::env(VIEW_SDC_IN)] ? $::env(VIEW_SDC_IN) : "constraints/corbina_ht_func.sdc"}]
read_db $database
file mkdir $view_dir

# Drop the boundary drivers from the constraints
# A timing model written with the driving cells counts the clock port's
# driver into every arc, which hides hold at the level above.
# The layout's further constraint files (VIEW_SDC_EXTRA) follow the mode's,
# so that the views carry their exceptions too.
set sdc_files [list $sdc_file]
if {[info exists ::env(VIEW_SDC_EXTRA)]} {
    lappend sdc_files {*}$::env(VIEW_SDC_EXTRA)
}
set sdc_out [open $view_dir/corbina_ht_func_nodrive.sdc w]
foreach file $sdc_files {
    set sdc_in [open $file]
    foreach line [split [read $sdc_in] "\n"] {
        if {![string match "set_driving_cell*" [string trim $line]]} {
            puts $sdc_out $line
        }
    }
    close $sdc_in
}
close $sdc_out

# Time the routed block at this corner
read_spef $spef_file
set clock_tree_built 1
read_sdc $view_dir/corbina_ht_func_nodrive.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 5

# Write the timing model and, once, the abstract
write_timing_model -corner $corner $view_dir/corbina_ht_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/corbina_ht.lef
}
