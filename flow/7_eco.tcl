# Post-route ECO

source flow/platform.tcl
source flow/settings.tcl
read_db $flow_dir/6_final.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_dont_use $flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set report_dir $flow_dir/reports

# Margins
# Hold keeps 15 ps for the chip's flat timing and 10 ps for the difference
# between this session's timing and sign-off's.
set setup_margin 5
set hold_margin 25

# Extract the routed wires for each corner
# The kit has one set of extraction rules, so both corners read the same
# file, each loaded for its own corner as sign-off does.
proc extract_corners {spef_file} {
  extract_parasitics -ext_model_file $::rules
  write_spef $spef_file
  foreach corner {ss ff} {
    read_spef -corner $corner $spef_file
  }
}

# Report slack and limits
proc report_state {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set setup_ss [worst_slack -corner ss -max]
  set hold_ss [worst_slack -corner ss -min]
  set hold_ff [worst_slack -corner ff -min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  set hold_ends [llength [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $::hold_margin]]
  puts [format "eco: %s setup %.1f ps (ss %.1f), hold %.1f ps (ss %.1f, ff %.1f), %d ends under %d ps hold, slew %d, capacitance %d, fanout %d" \
    $label $setup $setup_ss $hold $hold_ss $hold_ff $hold_ends $::hold_margin $slew $capacitance $fanout]
  return [list [format %.1f $setup] [format %.1f $hold] $hold_ends $slew $capacitance $fanout]
}

# Record each cell's master and place
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# Time the routed design
extract_corners $flow_dir/7_eco_before.spef
set before [report_state before]
report_checks -corner ss -path_delay max -group_path_count 5 > $report_dir/7_eco_setup_before.rpt
report_checks -corner ff -path_delay min -group_path_count 5 > $report_dir/7_eco_hold_before.rpt

# Repair what still misses
remove_fillers
set cells_before [cell_state]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_hold $hold_margin -hold_missed_only

# Legalize only new and resized cells
# Cells that kept their master and place are locked for the legalizer and
# released after, so that routed cells stay where their wires are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Find the changed cells and their nets
set cells_after [cell_state]
set added 0
set changed 0
set removed 0
set touched_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [dict get $cells_after $name]} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}

# Reroute the touched nets
# Their old wires are removed, so the router lays them again from the
# updated guides while every other net keeps its wiring.
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, $changed resized or moved, $removed removed, [dict size $touched_nets] nets to reroute"
global_route -end_incremental
detailed_route -output_drc $report_dir/7_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64

# Reroute the nets next to faults in full
# A detailed route on a routed block can leave pins without access on nets
# that were not touched. Their wires are removed too and the route is run again.
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  set stream [open $report_dir/7_eco_drc.rpt]
  set faulty [dict create]
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set faulty $name $net
    }
  }
  close $stream
  puts "eco: $violations violations after the first route, [dict size $faulty] nets rerouted in full"
  global_route -start_incremental
  foreach net [dict values $faulty] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/7_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64
  set violations [drt::detailed_route_num_drvs]
}
puts "eco: $violations router violations left"
if {$violations > 0} {
  error "eco: $violations router violations, listed in $report_dir/7_eco_drc.rpt"
}

# Fill the rows again
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Time the repaired design
extract_corners $flow_dir/7_eco.spef
set after [report_state after]
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/7_eco_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/7_eco_hold.rpt

# Write the summary
set stream [open $report_dir/7_eco_summary.txt w]
puts $stream "figure\tbefore\tafter"
foreach label {setup_ps hold_ps hold_ends_under_margin slew_violations capacitance_violations fanout_violations} old $before new $after {
  puts $stream [format "%s\t%s\t%s" $label $old $new]
}
puts $stream "cells_added\t\t$added"
puts $stream "cells_resized_or_moved\t\t$changed"
puts $stream "cells_removed\t\t$removed"
puts $stream "nets_rerouted\t\t[dict size $touched_nets]"
puts $stream "router_violations\t\t$violations"
close $stream
if {$added + $changed + $removed == 0} {
  puts "eco: no cell changed, so the layout equals the finish stage's apart from its fill"
}

# Write the final views
write_db $flow_dir/7_eco.odb
write_def $flow_dir/7_eco.def
write_verilog -remove_cells [concat $fillers {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL}] $flow_dir/7_eco.v

# Merge the GDS
exec python3 flow/merge_gds.py --def $flow_dir/7_eco.def --out $flow_dir/7_eco.gds >@ stdout 2>@ stderr
