# Global route of a placed design, to judge a floorplan

source flow/platform.tcl
source flow/settings.tcl
read_db $flow_dir/3_place.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc $flow_sdc
set_wire_rc -clock -layer M5
set_dont_use $flow_dont_use
file mkdir $flow_dir/reports

# Report placed timing at the slow corner, with ideal clocks
estimate_parasitics -placement
puts "trial: placed setup"
report_worst_slack -max -digits 1
report_tns -digits 1

# Route globally as the route stage does
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $flow_dir/reports/trial_congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
puts "trial: setup on global routes"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -corner ss -path_delay max -group_path_count 5 > $flow_dir/reports/trial_setup.rpt
write_guides $flow_dir/reports/trial.guide
