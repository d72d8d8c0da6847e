# Release 1.1 functional ECO

source flow/platform.tcl
read_db build/flow/7_eco.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/corbina_ht_flow.sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7
set db [ord::get_db]
set block [ord::get_db_block]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set out_dir build/eco/flow
set report_dir $out_dir/reports
file mkdir $report_dir

# Margins
# The same as release 1.0's ECO stage: hold keeps 15 ps for the chip's flat
# timing and 10 ps for the difference between this session and sign-off.
set setup_margin 5
set hold_margin 25

# Extract the routed wires for each corner
proc extract_corners {spef_file} {
  extract_parasitics -ext_model_file $::rules
  write_spef $spef_file
  foreach corner {ss ff} {
    read_spef -corner $corner $spef_file
  }
}

# Report slack and limits
proc report_state {label} {
  set setup_ss [worst_slack -corner ss -max]
  set hold_ss [worst_slack -corner ss -min]
  set hold_ff [worst_slack -corner ff -min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts [format "eco: %s setup %.1f ps at ss, hold %.1f ps at ss and %.1f ps at ff, slew %d, capacitance %d, fanout %d" \
    $label $setup_ss $hold_ss $hold_ff $slew $capacitance $fanout]
  return [list [format %.1f $setup_ss] [format %.1f $hold_ss] [format %.1f $hold_ff] $slew $capacitance $fanout]
}

# Record each cell's master and place
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# Find an object by its netlist name
# The database escapes brackets that are not a bus index.
proc find_object {kind name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach candidate [list $name $escaped] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco: no $kind $name"
}

proc touch_net {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched_nets [$net getName] $net
  }
}

# Edits written by the cone script
set new_cells {}
set new_flops {}
set flop_clock [dict create]
set touched_nets [dict create]

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net_name} $pins {
    set net [find_object Net $net_name]
    [$inst findITerm $pin] connect $net
    touch_net $net
  }
  lappend ::new_cells $inst
}

proc eco_flop {name master_name data output clock} {
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    error "eco: no scan twin for $master_name"
  }
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $::block [$::db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net_name} [list D $data QN $output] {
    set net [find_object Net $net_name]
    [$inst findITerm $pin] connect $net
    touch_net $net
  }
  lappend ::new_cells $inst
  lappend ::new_flops $inst
  dict set ::flop_clock $inst $clock
}

proc eco_rewire {inst_name pin net_name} {
  set iterm [[find_object Inst $inst_name] findITerm $pin]
  touch_net [$iterm getNet]
  $iterm disconnect
  set net [find_object Net $net_name]
  $iterm connect $net
  touch_net $net
}

# Count cells that drive nothing
proc unloaded_cells {} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0} {
        incr loaded
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loaded
          break
        }
      }
    }
    if {$outputs > 0 && $loaded == 0} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Time the released layout
extract_corners $out_dir/eco_before.spef
set before [report_state before]
set cells_before [cell_state]
set unloaded_before [unloaded_cells]

remove_fillers

# Apply the new cones
global_route -start_incremental
source $out_dir/eco_edits.tcl
puts "eco: [llength $new_cells] cells added by the patch, [llength $new_flops] of them flops"

# Put each new cell at the middle of its placed pins
# Cells that feed each other are placed in turn, so a second pass pulls a
# chain of new cells towards the old cells at its ends.
foreach pass {1 2 3} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Clock each new flop from the nearest leaf of its clock
# The source of a flop's clock is the port or clock gate reached from its
# clock pin through the tree's buffers. The leaf of the nearest flop with the
# same source as in the new netlist takes the new flop.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] == 1 ? [[lindex $bterms 0] getName] : ""}]
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return [string map {\\ {}} [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set leaf_source [dict create]
set clocked_flops [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_flops $inst] >= 0} continue
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![string match clknet_leaf_* [$clock_net getName]]} continue
  if {![dict exists $leaf_source [$clock_net getName]]} {
    dict set leaf_source [$clock_net getName] [clock_source $clock_net]
  }
  dict lappend clocked_flops [dict get $leaf_source [$clock_net getName]] $inst
}
foreach flop $new_flops {
  set source [dict get $flop_clock $flop]
  if {![dict exists $clocked_flops $source]} {
    error "eco: no clock leaf comes from $source"
  }
  set candidates [dict get $clocked_flops $source]
  set nearest [lindex [lsort -integer -index 1 [lmap inst $candidates {list $inst [distance $inst $flop]}]] 0 0]
  set leaf [[$nearest findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  touch_net $leaf
  puts "eco: [$flop getName] clocked from [$leaf getName] of $source, beside [$nearest getName]"
}

# Join each new flop to the scan chain of its nearest flop
# The new flop goes just ahead of that flop, which then shifts from the new
# flop's output, so the chain grows by one and keeps its clock order.
set chain_rows {}
set stream [open build/flow/reports/scan_chains.tsv]
gets $stream chain_header
while {[gets $stream line] >= 0} {
  lappend chain_rows [split $line "\t"]
}
close $stream
foreach flop $new_flops {
  set best ""
  set best_distance 0
  set same_clock [dict create]
  foreach inst [dict get $clocked_flops [dict get $flop_clock $flop]] {
    dict set same_clock [string map {\\ {}} [$inst getName]] $inst
  }
  foreach row $chain_rows {
    lassign $row chain position kind name clocks
    if {$kind ne "flop" || ![dict exists $same_clock $name]} continue
    set inst [dict get $same_clock $name]
    set gap [distance $inst $flop]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  set scan_in [[$best findITerm SI] getNet]
  touch_net $scan_in
  [$flop findITerm SI] connect $scan_in
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  touch_net [[$best findITerm SE] getNet]
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [[$flop findITerm QN] getNet]
  set index [lsearch -exact -index 3 $chain_rows [string map {\\ {}} [$best getName]]]
  set row [lindex $chain_rows $index]
  lassign [$flop getLocation] x y
  set chain_rows [linsert $chain_rows $index [list [lindex $row 0] 0 flop [string map {\\ {}} [$flop getName]] clk,scan_clk \
    [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]]]]
  puts "eco: [$flop getName] joins chain [lindex $row 0] ahead of [$best getName]"
}

# Renumber the chains
set stream [open $report_dir/scan_chains.tsv w]
puts $stream $chain_header
set positions [dict create]
foreach row $chain_rows {
  set chain [lindex $row 0]
  dict incr positions $chain
  lset row 1 [expr {[dict get $positions $chain] - 1}]
  puts $stream [join $row "\t"]
}
close $stream

# Keep every released cell as it is
# Repair may then only add buffers and size the new cells.
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    $inst setDoNotTouch 1
  }
}

# Repair the new paths
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

# Legalize the new cells around the locked released ones
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} continue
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
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Compare with the released cells
set cells_after [cell_state]
set added 0
set changed 0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER_* $name]} continue
  if {![dict exists $cells_before $name]} {
    incr added
    foreach iterm [$inst getITerms] {
      touch_net [$iterm getNet]
    }
  } elseif {[dict get $cells_before $name] ne [dict get $cells_after $name]} {
    incr changed
    puts "eco: released cell $name changed from [dict get $cells_before $name] to [dict get $cells_after $name]"
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] && ![string match FILLER_* $name]} {
    incr removed
    puts "eco: released cell $name removed"
  }
}
if {$changed + $removed > 0} {
  error "eco: $changed released cells changed and $removed removed"
}

# Reroute the touched nets
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, [dict size $touched_nets] nets to reroute"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64

# Reroute the nets next to faults in full
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  set stream [open $report_dir/eco_drc.rpt]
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
    touch_net $net
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64
  set violations [drt::detailed_route_num_drvs]
}
puts "eco: $violations router violations left"
if {$violations > 0} {
  error "eco: $violations router violations, listed in $report_dir/eco_drc.rpt"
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

# Time the patched design
extract_corners $out_dir/eco.spef
set after [report_state after]
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/eco_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/eco_hold.rpt
report_checks -corner ss -path_delay max -through [get_pins -of_objects [get_cells eco11_*]] -group_path_count 5 > $report_dir/eco_new_setup.rpt
report_checks -corner ff -path_delay min -through [get_pins -of_objects [get_cells eco11_*]] -group_path_count 5 > $report_dir/eco_new_hold.rpt

# List the released cells that the patch left without a load
set unloaded {}
foreach name [unloaded_cells] {
  if {[lsearch -exact $unloaded_before $name] < 0} {
    lappend unloaded $name
  }
}
set stream [open $report_dir/eco_unloaded.txt w]
puts $stream [join $unloaded "\n"]
close $stream

# Write the summary
set stream [open $report_dir/eco_summary.txt w]
puts $stream "figure\tbefore\tafter"
foreach label {setup_ss_ps hold_ss_ps hold_ff_ps slew_violations capacitance_violations fanout_violations} old $before new $after {
  puts $stream [format "%s\t%s\t%s" $label $old $new]
}
puts $stream "cells_added\t\t$added"
puts $stream "cells_from_patch\t\t[llength $new_cells]"
puts $stream "released_cells_changed\t\t$changed"
puts $stream "released_cells_left_unloaded\t\t[llength $unloaded]"
puts $stream "nets_rerouted\t\t[dict size $touched_nets]"
puts $stream "router_violations\t\t$violations"
close $stream

# Write the patched views
write_db $out_dir/eco.odb
write_def $out_dir/eco.def
write_verilog -remove_cells [concat $fillers {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL}] $out_dir/eco.v

# Merge the GDS
exec python3 flow/merge_gds.py --def $out_dir/eco.def --out $out_dir/eco.gds >@ stdout 2>@ stderr
