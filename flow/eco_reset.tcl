# Functional ECO of a routed layout

source flow/platform.tcl
source flow/supply_check.tcl
set eco_database $::env(ECO_DB)
set eco_sdc $::env(ECO_SDC)
set out_dir $::env(ECO_DIR)

# Name the stage's views, new cells and fill
# Release 1.9's reset change is the default. A later change on its layout
# takes a name, a cell prefix and constraint files of its own.
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "reset"}]
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco19"}]
set eco_extra_sdc [expr {[info exists ::env(ECO_EXTRA_SDC)] ? $::env(ECO_EXTRA_SDC) : "constraints/corbina_ht_reset_gates.sdc"}]
set filler_prefix FILLER_[string toupper $eco_name]_
set replaces [expr {[info exists ::env(ECO_REPLACES)] ? $::env(ECO_REPLACES) : ""}]
set edits $out_dir/eco_edits.tcl
set report_dir $out_dir/reports
file mkdir $report_dir

read_db $eco_database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $eco_sdc
foreach file $eco_extra_sdc {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7
set db [ord::get_db]
set block [ord::get_db_block]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Margins
# The same as the layouts' own ECO stage: hold keeps 15 ps for the chip's
# flat timing and 10 ps for the difference between this session and sign-off.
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
  puts [format "reset_eco: %s setup %.1f ps at ss, hold %.1f ps at ss and %.1f ps at ff, slew %d, capacitance %d, fanout %d" \
    $label $setup_ss $hold_ss $hold_ff $slew $capacitance $fanout]
  return [list [format %.1f $setup_ss] [format %.1f $hold_ss] [format %.1f $hold_ff] $slew $capacitance $fanout]
}

# Record each cell's master and place
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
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
  error "reset_eco: no $kind $name"
}

proc touch_net {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched_nets [$net getName] $net
  }
}

# Edits written by the cone script
# The change adds no register, so a flop in the edits is an error.
set new_cells {}
set touched_nets [dict create]

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "reset_eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net_name} $pins {
    set net [find_object Net $net_name]
    [$inst findITerm $pin] connect $net
    touch_net $net
  }
  lappend ::new_cells $inst
}

proc eco_flop {args} {
  error "reset_eco: the edits add a register, which this stage does not place or stitch"
}

proc eco_rewire {inst_name pin net_name} {
  set iterm [[find_object Inst $inst_name] findITerm $pin]
  touch_net [$iterm getNet]
  $iterm disconnect
  set net [find_object Net $net_name]
  $iterm connect $net
  touch_net $net
}

# Time the layout before the change
extract_corners $out_dir/${eco_name}_before.spef
set before [report_state before]
set cells_before [cell_state]

remove_fillers

# Apply the new cones
global_route -start_incremental
source $edits
puts "reset_eco: [llength $new_cells] cells added by the patch"

# Take out the earlier change's cells that the new cones replace
# The edits move each changed output onto its new gate, so the earlier
# change's gate for it drives nothing. Only cells with that change's prefix
# (ECO_REPLACES) may go, once no pin or port reads them, and a cell that only
# fed such a gate follows it.
proc unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}
set replaced {}
if {$replaces ne ""} {
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match "${replaces}_*" [$inst getName]] || ![unloaded $inst]} continue
      set name [$inst getName]
      set outputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        touch_net $net
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          lappend outputs $net
        }
      }
      odb::dbInst_destroy $inst
      foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          dict unset touched_nets [$net getName]
          odb::dbNet_destroy $net
        }
      }
      lappend replaced $name
      puts "reset_eco: $name of the earlier change removed, since nothing reads it"
      set found 1
    }
  }
}

# Put each new cell at the middle of its placed pins
# A second and third pass pull a chain of new cells towards the old cells at
# its ends.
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

# Keep every cell of the layout where it is
# Repair may then only add buffers and size the new cells. The cells are
# locked before repair too, because the buffers that it inserts are
# legalized at once.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}

# Repair the new paths
# Hold is not repaired here, since the layout's other paths sit below this
# stage's margin by design and would all take buffers. The new paths are
# timed below and must keep the margin on their own.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves

# Keep every new cell within reach of a whole spare group
# Repair buffers a long new net where it must, and beside the PLL keep-out
# that can be out of every group's reach. Such a cell moves towards its
# nearest group before legalization; the cells of the layout stay locked.
proc reach_move {name dx dy} {
  set inst [$::block findInst $name]
  set dbu [$::block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
}
set movable [open $out_dir/reach_movable.txt w]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    puts $movable [$inst getName]
  }
}
close $movable
write_def $out_dir/reach_check.def
puts [exec python3 scripts/check_spare_reach.py mend $out_dir/reach_check.def \
  $out_dir/reach_movable.txt $out_dir/reach_moves.tcl]
source $out_dir/reach_moves.tcl
file delete $out_dir/reach_check.def

# Legalize the new cells around the locked ones
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
supply_rules $block
global_connect
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Compare with the cells before the change
set cells_after [cell_state]
set added 0
set changed 0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} continue
  if {![dict exists $cells_before $name]} {
    incr added
    foreach iterm [$inst getITerms] {
      touch_net [$iterm getNet]
    }
  } elseif {[dict get $cells_before $name] ne [dict get $cells_after $name]} {
    incr changed
    puts "reset_eco: cell $name changed from [dict get $cells_before $name] to [dict get $cells_after $name]"
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] && [lsearch -exact $replaced $name] < 0} {
    incr removed
    puts "reset_eco: cell $name removed"
  }
}
if {$changed + $removed > 0} {
  error "reset_eco: $changed cells of the layout changed and $removed removed"
}

# Reroute the touched nets
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "reset_eco: $added cells added, [dict size $touched_nets] nets to reroute"
global_route -end_incremental
detailed_route -output_drc $report_dir/${eco_name}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64

# Reroute the nets next to faults in full
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  set stream [open $report_dir/${eco_name}_drc.rpt]
  set faulty [dict create]
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set faulty $name $net
    }
  }
  close $stream
  puts "reset_eco: $violations violations after the first route, [dict size $faulty] nets rerouted in full"
  global_route -start_incremental
  foreach net [dict values $faulty] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    touch_net $net
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/${eco_name}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64
  set violations [drt::detailed_route_num_drvs]
}
puts "reset_eco: $violations router violations left"
if {$violations > 0} {
  error "reset_eco: $violations router violations, listed in $report_dir/${eco_name}_drc.rpt"
}

# Fill the rows again
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix $filler_prefix $fillers
global_connect
check_supply_pins $block
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Time the changed design
extract_corners $out_dir/$eco_name.spef
set after [report_state after]
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/${eco_name}_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/${eco_name}_hold.rpt
set eco_pins [get_pins -of_objects [get_cells ${eco_prefix}_*]]
report_checks -corner ss -path_delay max -through $eco_pins -group_path_count 5 > $report_dir/${eco_name}_new_setup.rpt
report_checks -corner ff -path_delay min -through $eco_pins -group_path_count 5 > $report_dir/${eco_name}_new_hold.rpt

# Hold the new paths to the margins
set new_hold 1e30
foreach corner {ss ff} {
  foreach path [find_timing_paths -corner $corner -path_delay min -through $eco_pins -group_path_count 1000 -endpoint_path_count 1] {
    set new_hold [expr {min($new_hold, [sta::time_sta_ui [$path slack]])}]
  }
}
puts [format "reset_eco: worst hold through the new cells %.1f ps" $new_hold]
if {$new_hold < $hold_margin - 10} {
  error [format "reset_eco: hold through the new cells is %.1f ps, under the block's 15 ps reserve" $new_hold]
}

# Write the summary
set stream [open $report_dir/${eco_name}_summary.txt w]
puts $stream "figure\tbefore\tafter"
foreach label {setup_ss_ps hold_ss_ps hold_ff_ps slew_violations capacitance_violations fanout_violations} old $before new $after {
  puts $stream [format "%s\t%s\t%s" $label $old $new]
}
puts $stream "cells_added\t\t$added"
puts $stream "cells_from_patch\t\t[llength $new_cells]"
puts $stream "cells_changed\t\t$changed"
puts $stream "cells_replaced\t\t[llength $replaced]"
puts $stream "nets_rerouted\t\t[dict size $touched_nets]"
puts $stream "router_violations\t\t$violations"
close $stream

# Write the changed views
write_db $out_dir/$eco_name.odb
write_def $out_dir/$eco_name.def
write_verilog -remove_cells [concat $fillers {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL}] $out_dir/$eco_name.v

# Merge the GDS
exec python3 flow/merge_gds.py --def $out_dir/$eco_name.def --out $out_dir/$eco_name.gds >@ stdout 2>@ stderr
