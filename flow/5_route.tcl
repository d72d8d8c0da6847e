# Routing

source flow/platform.tcl
source flow/settings.tcl
read_db $flow_dir/4_cts.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_dont_use $flow_dont_use

# Keep signals off M8 and M9
# Those layers carry only the supply straps under the bumps.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally with no overflow
global_route -congestion_report_file $flow_dir/reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
global_route -start_incremental
repair_design

# Recover power where setup allows
# A level that sets flow_recover_power sizes down and raises the threshold of
# cells on paths with slack above its margin, before the wires are drawn.
if {$flow_recover_power ne ""} {
  repair_timing -recover_power $flow_recover_power -setup_margin $flow_recover_margin
}
repair_timing -setup -setup_margin 5
repair_hold 25
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

# Protect gates from long wires
# The kit has no antenna rules, so this finds nothing today and is kept for a
# kit that does.
repair_antennas

# Route in detail
detailed_route -output_drc $flow_dir/reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64
check_antennas
write_db $flow_dir/5_route.odb

# Stop on what the router left
set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations left"
if {$violations > 0} {
  error "route: $violations router violations, listed in $flow_dir/reports/5_route_drc.rpt"
}

# Report routed timing
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $flow_dir/5_route.spef
read_spef $flow_dir/5_route.spef
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
report_checks -corner ss -path_delay max -group_path_count 10 > $flow_dir/reports/5_route_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 10 > $flow_dir/reports/5_route_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
