# Scan chain order by clock leaf

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Weigh a late hop against wire
# A hop whose capture flop is clocked after its launch flop needs hold delay
# for the difference. One picosecond of it is weighed as one micron of wire.
set late_weight_um 1.0
source flow/scan_procs.tcl

proc is_lockup {inst} {
  return [string match scan_lockup_* [$inst getName]]
}

proc location_um {inst} {
  set location [$inst getLocation]
  return [list [micron [lindex $location 0]] [micron [lindex $location 1]]]
}

proc table_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Name the pins that carry the chain into and out of a cell
proc scan_input {inst} {
  if {[is_scan_flop $inst]} {
    return [$inst findITerm SI]
  } elseif {[is_lockup $inst]} {
    return [$inst findITerm D]
  }
  return [$inst findITerm A]
}

proc scan_output {inst} {
  if {[is_scan_flop $inst]} {
    return [$inst findITerm QN]
  } elseif {[is_lockup $inst]} {
    return [$inst findITerm Q]
  }
  return [$inst findITerm Y]
}

# Follow a net through repeaters to the pins that continue the chain
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [signal_loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {([is_scan_flop $inst] && $pin eq "SI") || ([is_lockup $inst] && $pin eq "D") \
          || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
        lappend found $iterm
      } elseif {[is_repeater $inst]} {
        set output [output_iterm $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Trace one chain from its input gate to its output gate
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set element [$block findInst scan_in_gate_$chain]
  if {$element eq "NULL"} {
    error "scan_reorder: no cell scan_in_gate_$chain"
  }
  set elements {}
  while {1} {
    set net [[scan_output $element] getNet]
    if {$net eq "NULL"} {
      error "scan_reorder: chain $chain stops at [$element getName]"
    }
    set next [chain_loads $net]
    if {[llength $next] != 1} {
      error "scan_reorder: chain $chain has [llength $next] successors after [$element getName]"
    }
    set element [[lindex $next 0] getInst]
    if {[string match scan_out_gate_* [$element getName]]} {
      if {[$element getName] ne "scan_out_gate_$chain"} {
        error "scan_reorder: chain $chain ends on [$element getName]"
      }
      return $elements
    }
    if {[lsearch -exact $elements $element] >= 0 || [llength $elements] > 100000} {
      error "scan_reorder: chain $chain loops at [$element getName]"
    }
    lappend elements $element
  }
}

# Sum the hop lengths of a chain, gates included
proc chain_wire {chain elements} {
  set block [ord::get_db_block]
  set points [list [location_um [$block findInst scan_in_gate_$chain]]]
  foreach element $elements {
    lappend points [location_um $element]
  }
  lappend points [location_um [$block findInst scan_out_gate_$chain]]
  set total 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $total
}

# Count hops between leaves and hops clocked later at the capture end
proc hop_counts {elements} {
  set leaf_changes 0
  set late 0
  set previous ""
  foreach element $elements {
    if {![is_scan_flop $element]} {
      set previous ""
      continue
    }
    if {$previous ne ""} {
      if {[dict get $::scan_leaf $previous] ne [dict get $::scan_leaf $element]} {
        incr leaf_changes
      }
      if {[dict get $::scan_arrival $element] > [dict get $::scan_arrival $previous] + 0.05} {
        incr late
      }
    }
    set previous $element
  }
  return [list $leaf_changes $late]
}

# Write a chain table from traced chains
proc write_chain_table {path traced} {
  set stream [open $path w]
  puts $stream "chain\tposition\tkind\tinstance\tclocks\tx_um\ty_um"
  foreach chain [lsort -integer [dict keys $traced]] {
    set position 0
    set clock_key ""
    foreach element [dict get $traced $chain] {
      if {[is_scan_flop $element]} {
        set kind flop
        set clock_key [dict get $::scan_clock $element]
      } else {
        set kind lockup
      }
      puts $stream [join [list $chain $position $kind [table_name $element] $clock_key {*}[location_um $element]] "\t"]
      incr position
    }
  }
  close $stream
}

# Read the chain, kind and instance columns of a chain table
proc read_chain_order {path} {
  set stream [open $path]
  set rows [lrange [split [string trimright [read $stream] "\n"] "\n"] 1 end]
  close $stream
  return [lsort [lmap row $rows {join [lrange [split $row "\t"] 0 3] "\t"}]]
}

proc traced_order {traced} {
  set rows {}
  foreach chain [lsort -integer [dict keys $traced]] {
    set position 0
    foreach element [dict get $traced $chain] {
      set kind [expr {[is_scan_flop $element] ? "flop" : "lockup"}]
      lappend rows [join [list $chain $position $kind [table_name $element]] "\t"]
      incr position
    }
  }
  return [lsort $rows]
}

# Remove repeaters left driving nothing
proc prune_net {net} {
  if {[$net getSigType] eq "CLOCK" || [llength [signal_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    return 0
  }
  set inst [$driver getInst]
  if {![is_repeater $inst]} {
    return 0
  }
  set input_net [[input_iterm $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set removed 1
  if {$input_net ne "NULL"} {
    incr removed [prune_net $input_net]
  }
  return $removed
}

# Trace the placed chains
set traced [dict create]
set scan_clock [dict create]
set scan_leaf [dict create]
set scan_arrival [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [trace_chain $chain]
  dict set traced $chain $elements
  foreach element $elements {
    if {![is_scan_flop $element]} continue
    set pin [sta::find_pin "[$element getName]/CLK"]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    dict set scan_clock $element [join [lsort $clocks] ","]
    dict set scan_leaf $element [[[$element findITerm CLK] getNet] getName]
    dict set scan_arrival $element [get_property $pin arrival_max_rise]
  }
}
puts "scan_reorder: traced $chain_count chains with [dict size $scan_clock] flops"

# Keep the placement's table
# A second run of this stage on the same folder finds the reordered table in
# scan_chains.tsv, so the placement's copy is kept once it matches the placed
# netlist.
set place_table $report_dir/scan_chains_place.tsv
set placed_order [traced_order $traced]
if {[file exists $place_table] && [read_chain_order $place_table] eq $placed_order} {
  puts "scan_reorder: $place_table matches the placed chains"
} elseif {[read_chain_order $report_dir/scan_chains.tsv] eq $placed_order} {
  file copy -force $report_dir/scan_chains.tsv $place_table
  puts "scan_reorder: placement table kept as $place_table"
} else {
  error "scan_reorder: no chain table in $report_dir matches the placed chains"
}

# Find synchronizer pairs
# A first stage samples an input port through repeaters, and its output feeds
# exactly one flop input other than the chain. The pair stays one unit, first
# stage ahead of its second.
proc functional_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [signal_loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {([is_scan_flop $inst] && $pin eq "SI") || ([is_lockup $inst] && $pin eq "D") \
          || [string match scan_out_gate_* [$inst getName]]} continue
      if {[is_repeater $inst]} {
        lappend pending [[output_iterm $inst] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

set follower [dict create]
dict for {inst clock_key} $scan_clock {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} break
    set net [[input_iterm [$driver getInst]] getNet]
  }
  if {$net eq "NULL" || [net_driver $net] ne "" || [llength [$net getBTerms]] == 0} continue
  set loads [functional_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] != 1} continue
  set next [[lindex $loads 0] getInst]
  if {[is_scan_flop $next] && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
    dict set follower $inst $next
  }
}
dict for {first second} $follower {
  puts "scan_reorder: synchronizer pair [table_name $first] ahead of [table_name $second]"
}

# Cost of a hop from one leaf's last flop to the next leaf's first
proc hop_cost {from to} {
  global leaf_entry leaf_exit late_weight_um
  lassign $leaf_exit($from) x0 y0 arrival0
  lassign $leaf_entry($to) x1 y1 arrival1
  set cost [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$arrival0 ne "" && $arrival1 ne "" && $arrival1 > $arrival0} {
    set cost [expr {$cost + $late_weight_um * ($arrival1 - $arrival0)}]
  }
  return $cost
}

# Sum hop costs along a path, forward and backward
proc prefix_costs {path} {
  set forward {0.0}
  set backward {0.0}
  for {set k 1} {$k < [llength $path]} {incr k} {
    set a [lindex $path [expr {$k - 1}]]
    set b [lindex $path $k]
    lappend forward [expr {[lindex $forward end] + [hop_cost $a $b]}]
    lappend backward [expr {[lindex $backward end] + [hop_cost $b $a]}]
  }
  return [list $forward $backward]
}

# Order leaves as a short path
# The path starts at a fixed point and, for the last group, ends at one. A
# greedy walk is improved by segment reversals. The costs are kept as prefix
# sums in both directions, because a late hop costs only one way.
proc leaf_path {start leaves end} {
  set path [list $start]
  set remaining $leaves
  while {[llength $remaining] > 0} {
    set best ""
    foreach leaf $remaining {
      set cost [hop_cost [lindex $path end] $leaf]
      if {$best eq "" || $cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
    lappend path $best
    set remaining [lsearch -all -inline -not -exact $remaining $best]
  }
  if {$end ne ""} {
    lappend path $end
  }
  set last [llength $leaves]

  for {set pass 0} {$pass < 100} {incr pass} {
    lassign [prefix_costs $path] forward backward
    set improved 0
    for {set i 0} {$i < $last - 1} {incr i} {
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set a [lindex $path $i]
        set b [lindex $path [expr {$i + 1}]]
        set c [lindex $path $j]
        set old [expr {[lindex $forward $j] - [lindex $forward $i]}]
        set new [expr {[hop_cost $a $c] + [lindex $backward $j] - [lindex $backward [expr {$i + 1}]]}]
        if {$j < [llength $path] - 1} {
          set d [lindex $path [expr {$j + 1}]]
          set old [expr {$old + [hop_cost $c $d]}]
          set new [expr {$new + [hop_cost $b $d]}]
        }
        if {$new < $old - 0.01} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] [lrange $path [expr {$j + 1}] end]]
          lassign [prefix_costs $path] forward backward
          incr improved
        }
      }
    }
    if {!$improved} break
  }
  return [lrange $path 1 $last]
}

# Order each chain
set reordered [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [dict get $traced $chain]

  # Build units in clock groups, in the order the placement met them
  set groups [dict create]
  set seconds [dict values $follower]
  foreach element $elements {
    if {![is_scan_flop $element] || [lsearch -exact $seconds $element] >= 0} continue
    set members [list $element]
    if {[dict exists $follower $element]} {
      lappend members [dict get $follower $element]
    }
    dict lappend groups [dict get $scan_clock $element] $members
  }

  set start_inst [$block findInst scan_in_gate_$chain]
  set end_inst [$block findInst scan_out_gate_$chain]
  set leaf_entry(@start) [list {*}[location_um $start_inst] ""]
  set leaf_exit(@start) $leaf_entry(@start)
  set leaf_entry(@end) [list {*}[location_um $end_inst] ""]
  set leaf_exit(@end) $leaf_entry(@end)
  set order {}
  set group_index 0
  dict for {clock_key units} $groups {
    incr group_index

    # Sort each leaf's units by falling arrival
    set by_leaf [dict create]
    foreach members $units {
      dict lappend by_leaf [dict get $scan_leaf [lindex $members 0]] $members
    }
    set leaves [dict keys $by_leaf]
    foreach leaf $leaves {
      set keyed [lmap members [dict get $by_leaf $leaf] {list [dict get $scan_arrival [lindex $members 0]] $members}]
      set sorted [lmap item [lsort -real -decreasing -index 0 $keyed] {lindex $item 1}]
      dict set by_leaf $leaf $sorted
      set first [lindex $sorted 0 0]
      set last [lindex $sorted end end]
      set leaf_entry($leaf) [list {*}[location_um $first] [dict get $scan_arrival $first]]
      set leaf_exit($leaf) [list {*}[location_um $last] [dict get $scan_arrival $last]]
    }

    # Walk the leaves, ending at the output gate after the last group
    set end [expr {$group_index == [dict size $groups] ? "@end" : ""}]
    set path [leaf_path @start $leaves $end]
    foreach leaf $path {
      foreach members [dict get $by_leaf $leaf] {
        lappend order {*}$members
      }
    }

    # Start the next group where this one ends, clocked apart by a lockup
    set leaf_entry(@start) [list {*}[lrange $leaf_exit([lindex $path end]) 0 1] ""]
    set leaf_exit(@start) $leaf_entry(@start)
    if {$group_index < [dict size $groups]} {
      lappend order lockup
    }
  }
  array unset leaf_entry
  array unset leaf_exit

  # Check that the chain keeps its own flops
  set old_flops {}
  foreach element $elements {
    if {[is_scan_flop $element]} {
      lappend old_flops [$element getName]
    }
  }
  set new_flops [lmap element [lsearch -all -inline -not -exact $order lockup] {$element getName}]
  if {[lsort $old_flops] ne [lsort $new_flops]} {
    error "scan_reorder: chain $chain would change its flops"
  }
  dict set reordered $chain $order
}

# Cut every chain open
# Each scan input comes off its net, and repeaters that then drive nothing
# go with it.
set loose_nets {}
set old_lockups [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach element [concat [dict get $traced $chain] [list [$block findInst scan_out_gate_$chain]]] {
    set iterm [scan_input $element]
    lappend loose_nets [[$iterm getNet] getName]
    $iterm disconnect
    if {[is_lockup $element]} {
      dict lappend old_lockups $chain $element
    }
  }
}

# Link the new order
set lockup_created 0
set lockup_removed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set spare_lockups [expr {[dict exists $old_lockups $chain] ? [dict get $old_lockups $chain] : {}}]
  set previous_net [[scan_output [$block findInst scan_in_gate_$chain]] getNet]
  set previous_inst ""
  set lockup_index 0
  set linked {}
  foreach element [dict get $reordered $chain] {
    if {$element eq "lockup"} {
      if {[llength $spare_lockups] > 0} {
        set element [lindex $spare_lockups 0]
        set spare_lockups [lrange $spare_lockups 1 end]
        [$element findITerm CLK] disconnect
      } else {
        while {[$block findInst scan_lockup_${chain}_$lockup_index] ne "NULL"} {
          incr lockup_index
        }
        set element [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_${chain}_$lockup_index]
        incr lockup_created
      }
      [$element findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      $element setLocation {*}[$previous_inst getLocation]
      $element setPlacementStatus PLACED
      if {[[$element findITerm Q] getNet] eq "NULL"} {
        [$element findITerm Q] connect [odb::dbNet_create $block "[$element getName]_q"]
      }
    } else {
      set previous_inst $element
    }
    [scan_input $element] connect $previous_net
    set output [scan_output $element]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$element getName]_scan_q"]
    }
    set previous_net [$output getNet]
    lappend linked $element
  }
  [scan_input [$block findInst scan_out_gate_$chain]] connect $previous_net
  dict set reordered $chain $linked

  # Drop lockups that no group change needs
  foreach element $spare_lockups {
    foreach pin {D Q} {
      set iterm [$element findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        lappend loose_nets [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
    [$element findITerm CLK] disconnect
    odb::dbInst_destroy $element
    incr lockup_removed
  }
}

set pruned 0
foreach name [lsort -unique $loose_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr pruned [prune_net $net]
  }
}
puts "scan_reorder: $pruned repeaters removed, $lockup_created lockup latches added, $lockup_removed removed"

# Trace the chains again and write the table
set retraced [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set retraced $chain [trace_chain $chain]
  if {[dict get $retraced $chain] ne [dict get $reordered $chain]} {
    error "scan_reorder: chain $chain traces differently from its new order"
  }
}
write_chain_table $report_dir/scan_chains.tsv $retraced

# Report the change
set wire_before_total 0.0
set wire_after_total 0.0
set lengths {}
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set before [dict get $traced $chain]
  set after [dict get $retraced $chain]
  set wire_before [chain_wire $chain $before]
  set wire_after [chain_wire $chain $after]
  set wire_before_total [expr {$wire_before_total + $wire_before}]
  set wire_after_total [expr {$wire_after_total + $wire_after}]
  lassign [hop_counts $before] leaves_before late_before
  lassign [hop_counts $after] leaves_after late_after
  set lockups [llength [lmap element $after {if {[is_lockup $element]} {set element} else continue}]]
  set flops [expr {[llength $after] - $lockups}]
  lappend lengths $flops
  incr lockup_total $lockups
  puts [format "scan_reorder: chain %d, %d flops, %d lockups, leaf changes %d to %d, late hops %d to %d, wire %.0f to %.0f um" \
    $chain $flops $lockups $leaves_before $leaves_after $late_before $late_after $wire_before $wire_after]
}
puts [format "scan_reorder: %d chains of %d to %d flops, %d lockup latches, wire %.0f to %.0f um, table in %s" \
  $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockup_total \
  $wire_before_total $wire_after_total $report_dir/scan_chains.tsv]
