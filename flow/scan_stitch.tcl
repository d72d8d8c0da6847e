# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set band_um 2.16
set scan_en_fanout 32
source flow/scan_procs.tcl

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Drive the shift enable tree from the port itself
# Timing-driven placement may already have put repeaters, inverters among
# them, behind the port. These stay as sinks of the new tree.
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_mode_net [[$block findBTerm scan_mode] getNet]

# Collect the scan flops and their clocks
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  set clock_key [join [lsort $clocks] ","]
  if {$clock_key eq ""} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  dict set flop_clock $inst $clock_key
  lappend flops $inst
}
set flop_total [llength $flops]
if {$flop_total < $chain_count} {
  error "scan_stitch: only $flop_total scan flops"
}

# Find synchronizer first stages
# A flop that samples an input port through repeaters and feeds exactly one
# flop through repeaters is kept just ahead of that flop in its chain, so that
# no chain ends on it and its output feeds nothing but the next stage.
set follower [dict create]
foreach inst $flops {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} break
    set net [[input_iterm [$driver getInst]] getNet]
  }
  if {$net eq "NULL" || [net_driver $net] ne "" || [llength [$net getBTerms]] == 0} continue

  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} continue
  set loads [signal_loads $output_net]
  while {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    set loads [signal_loads [[output_iterm [[lindex $loads 0] getInst]] getNet]]
  }
  if {[llength $loads] != 1} continue
  set next [[lindex $loads 0] getInst]
  if {[is_scan_flop $next] && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
    dict set follower $inst $next
  }
}
set paired_second [dict values $follower]

# Build placement units, one flop or a synchronizer pair
set units {}
foreach inst $flops {
  if {[lsearch -exact $paired_second $inst] >= 0} continue
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  set location [$inst getLocation]
  lappend units [list $members [micron [lindex $location 0]] [micron [lindex $location 1]] [dict get $flop_clock $inst]]
}
puts "scan_stitch: $flop_total scan flops, [dict size $follower] synchronizer pairs"

# Cut the die into stripes of equal flop count, west to east
set units [lsort -real -index 1 $units]
set stripes {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend stripes {}
}
set placed 0
foreach unit $units {
  set stripe [expr {min($chain_count - 1, $placed * $chain_count / $flop_total)}]
  lset stripes $stripe [concat [lindex $stripes $stripe] [list $unit]]
  incr placed [llength [lindex $unit 0]]
}

# Order units in bands, alternating direction
proc serpentine {units band_um descending} {
  set keyed {}
  foreach unit $units {
    set band [expr {int(floor([lindex $unit 2] / $band_um))}]
    lappend keyed [list $band [lindex $unit 1] $unit]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set keyed [lsort -integer $order -index 0 [lsort -real -index 1 $keyed]]
  set result {}
  set row {}
  set current ""
  set flip 0
  foreach item $keyed {
    if {[lindex $item 0] ne $current} {
      if {$flip} {set row [lreverse $row]}
      set result [concat $result $row]
      set row {}
      if {$current ne ""} {set flip [expr {!$flip}]}
      set current [lindex $item 0]
    }
    lappend row [lindex $item 2]
  }
  if {$flip} {set row [lreverse $row]}
  return [concat $result $row]
}

# Match stripes to scan ports by position
set port_order {}
for {set i 0} {$i < $chain_count} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port scan_in\[$i\]"
  }
  set x $i
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set x [micron [[lindex [$bpin getBoxes] 0] xMin]]
    }
  }
  lappend port_order [list $i $x]
}
set port_order [lsort -real -index 1 $port_order]

set report_file [open $report_dir/scan_chains.tsv w]
puts $report_file "chain\tposition\tkind\tinstance\tclocks\tx_um\ty_um"
set lockup_total 0
set lengths {}

for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
  set chain [lindex $port_order $stripe 0]
  set members [lindex $stripes $stripe]

  # Split the stripe by clock, biggest group first
  set groups [dict create]
  foreach unit $members {
    dict lappend groups [lindex $unit 3] $unit
  }
  set group_order {}
  dict for {key group_units} $groups {
    lappend group_order [list $key [llength $group_units]]
  }
  set group_order [lsort -integer -decreasing -index 1 $group_order]

  # Walk the main group down the west half and up the east half
  set ordered {}
  set first_group 1
  foreach entry $group_order {
    set group_units [dict get $groups [lindex $entry 0]]
    if {$first_group} {
      set xs [lsort -real [lmap unit $group_units {lindex $unit 1}]]
      set middle [lindex $xs [expr {[llength $xs] / 2}]]
      set west {}
      set east {}
      foreach unit $group_units {
        if {[lindex $unit 1] < $middle} {lappend west $unit} else {lappend east $unit}
      }
      set ordered [concat [serpentine $west $band_um 1] [serpentine $east $band_um 0]]
      set first_group 0
    } else {
      set ordered [concat $ordered [serpentine $group_units $band_um 0]]
    }
  }

  # Gate the chain input with scan_mode
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [new_net "scan_in\[$chain\]"]
    $in_bterm connect $in_net
  }
  set first [lindex $ordered 0 0 0]
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_in_gate_$chain"]
  place_at $gate {*}[$first getLocation]
  [$gate findITerm A] connect $in_net
  [$gate findITerm B] connect $scan_mode_net
  set previous_net [new_net "scan_in_gated_$chain"]
  [$gate findITerm Y] connect $previous_net

  # Link the flops, with a lockup latch between clock groups
  set previous_clock ""
  set previous_inst ""
  set position 0
  set lockups 0
  foreach unit $ordered {
    foreach inst [lindex $unit 0] {
      set clock_key [dict get $flop_clock $inst]
      if {$previous_inst ne "" && $clock_key ne $previous_clock} {
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_${chain}_$lockups"]
        place_at $latch {*}[$previous_inst getLocation]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set previous_net [new_net "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $previous_net
        set location [$latch getLocation]
        puts $report_file [join [list $chain $position lockup [string map {\\ ""} [$latch getName]] $previous_clock [micron [lindex $location 0]] [micron [lindex $location 1]]] "\t"]
        incr position
        incr lockups
      }
      [$inst findITerm SI] connect $previous_net
      set output_net [[$inst findITerm QN] getNet]
      if {$output_net eq "NULL"} {
        set output_net [new_net "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $output_net
      }
      set location [$inst getLocation]
      puts $report_file [join [list $chain $position flop [string map {\\ ""} [$inst getName]] $clock_key [micron [lindex $location 0]] [micron [lindex $location 1]]] "\t"]
      incr position
      set previous_net $output_net
      set previous_clock $clock_key
      set previous_inst $inst
    }
  }

  # Gate the chain output with scan_mode
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
  place_at $gate {*}[$previous_inst getLocation]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_mode_net
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_bterm getNet]
  if {$out_net eq "NULL"} {
    set out_net [new_net "scan_out\[$chain\]"]
    $out_bterm connect $out_net
  }
  set driver [net_driver $out_net]
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    set buffer_input [input_iterm [$driver getInst]]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    set gated_net [new_net "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $gated_net
    $buffer_input connect $gated_net

    # Remove the tie cell that held the port low
    if {$old_net ne "NULL" && [llength [signal_loads $old_net]] == 0} {
      set tie [net_driver $old_net]
      if {$tie ne ""} {
        odb::dbInst_destroy [$tie getInst]
      }
      odb::dbNet_destroy $old_net
    }
  } else {
    if {$driver ne ""} {
      set old_driver [$driver getInst]
      $driver disconnect
      if {[output_iterm $old_driver] eq "" || [[output_iterm $old_driver] getNet] eq "NULL"} {
        odb::dbInst_destroy $old_driver
      }
    }
    [$gate findITerm Y] connect $out_net
  }

  set flop_count [expr {$position - $lockups}]
  lappend lengths $flop_count
  incr lockup_total $lockups
  puts "scan_stitch: chain $chain has $flop_count flops and $lockups lockup latches"
}
close $report_file

# Check the balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 2} {
  error "scan_stitch: chains are unbalanced ($shortest to $longest flops)"
}
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan_stitch: [$inst getName] is on no chain"
  }
}

# Build a buffer tree on the shift enable
foreach inst $flops {
  [$inst findITerm SE] connect $scan_en_net
}

proc split_sinks {sinks fanout} {
  if {[llength $sinks] <= $fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [split_sinks [lrange $sorted $half end] $fanout]]
}

set sinks {}
foreach iterm [signal_loads $scan_en_net] {
  set location [[$iterm getInst] getLocation]
  lappend sinks [list $iterm {*}$location]
}
set level 0
set buffer_total 0
while {[llength $sinks] > $scan_en_fanout} {
  set next_sinks {}
  set index 0
  foreach cluster [split_sinks $sinks $scan_en_fanout] {
    set name "scan_en_buf_${level}_$index"
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $name]
    set net [new_net "${name}_y"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    place_at $buffer $x $y
    [$buffer findITerm A] connect $scan_en_net
    lappend next_sinks [list [$buffer findITerm A] $x $y]
    incr index
    incr buffer_total
  }
  set sinks $next_sinks
  incr level
}
puts "scan_stitch: scan_en tree of $buffer_total buffers in $level levels"
puts "scan_stitch: $chain_count chains of $shortest to $longest flops, $lockup_total lockup latches"
