# Clock tree report

set mode $::env(CLOCK_MODE)
set platform_corners [list $::env(CLOCK_CORNER)]
set corner [lindex $platform_corners 0]
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "build/flow/7_eco.odb"}]
set sdc_prefix [expr {[info exists ::env(CLOCK_SDC_PREFIX)] ? $::env(CLOCK_SDC_PREFIX) : "constraints/corbina_ht"}]
set sdc_file ${sdc_prefix}_$mode.sdc
set report_dir [expr {[info exists ::env(CLOCK_REPORT_DIR)] ? $::env(CLOCK_REPORT_DIR) : "build/flow/reports"}]
set report_file $report_dir/clock_${mode}_$corner.rpt

source flow/platform.tcl
read_db $database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Extract a routed layout, estimate an earlier one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef_file $report_dir/clock_${mode}_$corner.spef
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} else {
  puts "clock_report: $database is not routed, so wires are estimated from placement"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "clock_report: $mode mode, $corner corner, $database"

# Find the clock-path slew limit
set limit ""
set sdc [open $sdc_file]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> words] && [string match *-clock_path* $words]} {
    foreach word $words {
      if {[string is double -strict $word]} {
        set limit $word
      }
    }
  }
}
close $sdc

# Walk every clock network from its source
# Cells are followed from input to output until a register, latch or macro
# clock pin is reached, so buffers, gates and muxes are all collected.
set block [ord::get_db_block]
set tree_pins {}
set sink_pins {}
set visited [dict create]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
      lappend pending [$bterm getNet]
    }
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $visited $net]} continue
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
      lappend sink_pins $pin_name
      continue
    }
    lappend tree_pins $pin_name
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
        lappend pending [$output getNet]
      }
    }
  }
}

# Measure insertion delay and skew for each clock
set report [open $report_file w]
puts $report "clock\tmode\tcorner\tsinks\tinsertion_min_ps\tinsertion_max_ps\tinsertion_mean_ps\tskew_ps"
set arrivals [dict create]
foreach name $sink_pins {
  set pin [sta::find_pin $name]
  set suffix [expr {[[[[ord::get_db_block] findInst [file dirname $name]] getMaster] isBlock] ? " (macros)" : ""}]
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals "[get_name $clock]$suffix" [get_property $pin arrival_max_rise]
  }
}
dict for {clock values} $arrivals {
  set values [lmap value $values {expr {double($value)}}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set line [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $clock $mode $corner [llength $values] $low $high $mean [expr {$high - $low}]]
  puts $report $line
  puts "clock_report: $line"
}

# Measure the forwarded clocks at their ports
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} continue
    set line [format "%s\t%s\t%s\t%.1f" [$bterm getName] $mode $corner [get_property [sta::find_pin [$bterm getName]] arrival_max_rise]]
    puts $report "forwarded clock port\t$line"
    puts "clock_report: forwarded clock port $line"
  }
}

# Measure the spread of the port registers
# These are the registers that a port path starts or ends on, so their clock
# arrival sets how much of each port budget is left.
set port_names {s_px_* m_pr_* s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}
set data_inputs [get_ports -quiet -filter "direction == input" $port_names]
set data_outputs [get_ports -quiet -filter "direction == output" $port_names]
set port_registers [dict create]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to $data_outputs -startpoints_only -flat]] {
  set inst [$block findInst [file dirname [get_full_name $pin]]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  dict set port_registers [$inst getName] 1
}
set spreads [dict create]
foreach name [dict keys $port_registers] {
  set pin [sta::find_pin "$name/CLK"]
  foreach clock [get_property $pin clocks] {
    dict lappend spreads [get_name $clock] [get_property $pin arrival_max_rise]
  }
}
puts $report ""
puts $report "port registers\tmode\tcorner\tcount\tmean_ps\tearliest_ps\tlatest_ps"
dict for {clock values} $spreads {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set line [format "%s\t%s\t%s\t%d\t%.1f\t%+.1f\t%+.1f" $clock $mode $corner [llength $values] $mean \
    [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
  puts $report $line
  puts "clock_report: port registers $line"
}

# Read the slew at every clock pin
set over {}
set worst 0.0
set worst_pin ""
foreach name [concat $tree_pins $sink_pins] {
  set slew [get_property [sta::find_pin $name] slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [format "%s %.1f" $name $slew]
  }
}
puts $report ""
puts $report [format "clock pins\t%d\nworst slew ps\t%.1f\nworst pin\t%s\nlimit ps\t%s\nover limit\t%d" \
  [llength [concat $tree_pins $sink_pins]] $worst $worst_pin [expr {$limit eq "" ? "none in the constraints" : $limit}] [llength $over]]
foreach entry $over {
  puts $report "over\t$entry"
}
close $report
puts [format "clock_report: %d clock pins, worst slew %.1f ps at %s" [llength [concat $tree_pins $sink_pins]] $worst $worst_pin]

if {[llength $sink_pins] == 0} {
  error "clock_report: no clock sinks found"
}
if {$limit eq ""} {
  puts "clock_report: the $mode constraints set no clock-path slew limit, so slews are reported only"
} elseif {[llength $over] > 0} {
  error "clock_report: [llength $over] clock pins over the $limit ps limit, such as [lindex $over 0]"
} else {
  puts "clock_report: every clock pin is within the $limit ps limit"
}
