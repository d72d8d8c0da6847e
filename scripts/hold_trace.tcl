# Hold chain trace

set database $::env(TRACE_DATABASE)
set spef_file $::env(TRACE_SPEF)
set mode $::env(TRACE_MODE)
set platform_corners [list $::env(TRACE_CORNER)]
set corner [lindex $platform_corners 0]
set report_file $::env(TRACE_REPORT)
set sdc_file [expr {$mode eq "flow" ? "constraints/corbina_ht_flow.sdc" : "constraints/corbina_ht_$mode.sdc"}]

source flow/platform.tcl
read_db $database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "hold_trace: $database, $mode mode, $corner corner"

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# Time one endpoint and split its worst hold path
# The slack less the hold cells takes out each hold cell's arc and the wire
# into it, so the direct wire that would replace them counts as zero.
proc trace_pin {pin_name} {
  set pin [get_pins $pin_name]
  set ends [sta::find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1 -corner $::corner]
  set status timed
  if {[llength $ends] == 0} {
    set ends [sta::find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1 -corner $::corner]
    set status through
  }
  if {[llength $ends] == 0} {
    return [dict create status untimed]
  }
  set end [lindex $ends 0]
  set points [$end points]
  set first [lindex $points 0]
  set start_pin [get_full_name [$first pin]]
  set start_inst [lindex [split $start_pin /] 0]
  set launch NA
  set clock_to_output NA
  set launcher NA
  set inst [$::block findInst $start_inst]
  if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
    set launcher [[$inst getMaster] getName]
    set launch_ps [get_property [get_pins $start_inst/CLK] arrival_min_rise]
    set launch [format %.2f $launch_ps]
    set clock_to_output [format %.2f [expr {[$first arrival] * 1e12 - $launch_ps}]]
  }

  # Sum the hold cells on the path
  set removed 0.0
  set cells {}
  set previous ""
  foreach point $points {
    set name [get_full_name [$point pin]]
    set parts [split $name /]
    if {[llength $parts] == 2 && [string match hold* [lindex $parts 0]] && [lindex $parts 1] eq "Y" && $previous ne ""} {
      set delay [expr {[$point arrival] - [$previous arrival]}]
      set removed [expr {$removed + $delay}]
      set master [[[$::block findInst [lindex $parts 0]] getMaster] getName]
      lappend cells "[string map {_ASAP7_75t_ :} $master]=[ps $delay]"
    }
    if {![string match hold*/A $name]} {
      set previous $point
    }
  }

  set capture [[$end target_clk_path] arrival]
  set uncertainty [expr {[$end data_required_time] - $capture - [$end check_crpr] - [$end margin]}]
  dict create status $status start $start_pin launcher $launcher launch $launch clock_to_output $clock_to_output \
    capture [ps $capture] hold_time [ps [$end margin]] crpr [ps [$end check_crpr]] uncertainty [ps $uncertainty] \
    slack [ps [$end slack]] slack_less [ps [expr {[$end slack] - $removed}]] hold_cells [llength $cells] \
    cells [expr {[llength $cells] ? [join $cells ,] : "-"}]
}

set columns {status start launcher launch clock_to_output capture hold_time crpr uncertainty slack slack_less hold_cells cells}
set stream [open $report_file w]
puts $stream [join [concat {row kind leaf source load distance_um} $columns] "\t"]

proc write_row {row kind leaf source load distance fields} {
  set values [list $row $kind $leaf $source $load $distance]
  foreach column $::columns {
    lappend values [expr {[dict exists $fields $column] ? [dict get $fields $column] : "NA"}]
  }
  puts $::stream [join $values "\t"]
}

proc load_kind {iterm source_inst} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return [list memory -]
  }
  if {![string match SDF* $master]} {
    return [list [expr {[string match ICG* $master] ? "gate" : "logic"}] -]
  }
  if {$pin ne "SI"} {
    return [list [string tolower $pin] -]
  }
  if {$source_inst eq "" || ![string match SDF* [[$source_inst getMaster] getName]]} {
    return [list scan none]
  }
  set leaf [expr {[[[$source_inst findITerm CLK] getNet] getName] eq [[[$inst findITerm CLK] getNet] getName] ? "same" : "other"}]
  return [list scan $leaf]
}

# Trace each chain of hold cells to its loads
set chains 0
set loads 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver ne "" && [is_hold [$driver getInst]]} continue
  incr chains
  set source_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
  set source_name [expr {$driver eq "" ? "port" : "[$source_inst getName]/[[$driver getMTerm] getName]"}]
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend pending [[$load findITerm Y] getNet]
        continue
      }
      lassign [load_kind $iterm $source_inst] kind leaf
      set distance NA
      if {$source_inst ne ""} {
        lassign [$source_inst getLocation] x0 y0
        lassign [$load getLocation] x1 y1
        set distance [format %.2f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
      }
      set load_name "[$load getName]/[[$iterm getMTerm] getName]"
      write_row chain $kind $leaf $source_name $load_name $distance [trace_pin $load_name]
      if {[incr loads] % 500 == 0} {
        puts "hold_trace: $loads chain loads timed"
      }
    }
  }
}
puts "hold_trace: $chains chains, $loads loads timed"

# Time every scan hop, with or without a chain
set hops 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set driver [net_driver [$iterm getNet]]
  while {$driver ne "" && [is_hold [$driver getInst]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  set source_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
  set source_name [expr {$driver eq "" ? "port" : "[$source_inst getName]/[[$driver getMTerm] getName]"}]
  lassign [load_kind $iterm $source_inst] kind leaf
  set load_name "[$inst getName]/SI"
  write_row hop $kind $leaf $source_name $load_name NA [trace_pin $load_name]
  incr hops
}
puts "hold_trace: $hops scan hops timed"

# Time every memory input, with or without a chain
set pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getMTerm] getName] eq "clk"} {
      set clock_pin [get_pins $pin_name]
      write_row clock memory - - $pin_name NA [dict create status timed launch [format %.2f [get_property $clock_pin arrival_min_rise]] capture [format %.2f [get_property $clock_pin arrival_max_rise]]]
      continue
    }
    write_row macro memory - - $pin_name NA [trace_pin $pin_name]
    incr pins
  }
}
close $stream
puts "hold_trace: $pins memory inputs timed, table in $report_file"
