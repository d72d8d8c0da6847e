# Metal revision: views of the spliced layout

source flow/platform.tcl
set out_dir build/metal/flow
if {[info exists ::env(METAL_DIR)]} {
  set out_dir $::env(METAL_DIR)
}
set report_dir $out_dir/reports
read_def $out_dir/metal.def
set block [ord::get_db_block]
set ::clock_tree_built 1
set sdc_file constraints/corbina_ht_900_flow.sdc
if {[info exists ::env(METAL_SDC)]} {
  set sdc_file $::env(METAL_SDC)
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Mark the spares dont_touch again
# The DEF does not carry the flag, and a later edit must see which cells are spares.
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
puts "metal: $spares spare and tie cells set dont_touch"

# Check the power grid and the routing
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_placement -verbose

# Extract the routed wires for each corner
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out_dir/metal.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/metal.spef
}

# Time the revision
set setup_ss [worst_slack -corner ss -max]
set hold_ss [worst_slack -corner ss -min]
set hold_ff [worst_slack -corner ff -min]
puts [format "metal: setup %.1f ps at ss, hold %.1f ps at ss and %.1f ps at ff" $setup_ss $hold_ss $hold_ff]
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/metal_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/metal_hold.rpt
report_checks -corner ss -path_delay max -through [get_pins -of_objects [get_cells spare_*]] -group_path_count 5 \
  > $report_dir/metal_spare_setup.rpt
report_checks -corner ff -path_delay min -through [get_pins -of_objects [get_cells spare_*]] -group_path_count 5 \
  > $report_dir/metal_spare_hold.rpt
set stream [open $report_dir/metal_timing.txt w]
puts $stream [format "setup_ss_ps\t%.1f\nhold_ss_ps\t%.1f\nhold_ff_ps\t%.1f" $setup_ss $hold_ss $hold_ff]
close $stream

# Write the views
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_db $out_dir/metal.odb
write_verilog -remove_cells [concat $fillers {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL}] $out_dir/metal.v

# Merge the GDS
exec python3 flow/merge_gds.py --def $out_dir/metal.def --out $out_dir/metal.gds >@ stdout 2>@ stderr
