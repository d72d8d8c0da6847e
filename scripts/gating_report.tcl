# Memory clock gate report

set platform_corners [list $::env(GATING_CORNER)]
set corner [lindex $platform_corners 0]
set database $::env(GATING_DATABASE)
set spef_file $::env(GATING_SPEF)
set sdc_prefix $::env(GATING_SDC_PREFIX)
set report_file $::env(GATING_REPORT)
set expected [expr {[info exists ::env(GATING_EXPECTED)] ? $::env(GATING_EXPECTED) : 12}]

source flow/platform.tcl
read_db $database
read_spef $spef_file
set block [ord::get_db_block]

# Find each macro's clock gate
# A gate counts when its gated clock reaches a macro clock pin over buffers alone.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  set driver [net_driver $net]
  while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "gating_report: macro [$inst getName] is clocked without a gate"
  }
  dict set gates [[$driver getInst] getName] [$inst getName]
}
puts "gating_report: [dict size $gates] macro clock gates, $corner corner, $database"
if {[dict size $gates] != $expected} {
  error "gating_report: [dict size $gates] macro clock gates, $expected expected"
}

# Time each gate's enable in both modes
set stream [open $report_file w]
puts $stream "mode\tcorner\tgate\tmacro\tsetup_ps\thold_ps"
set worst_setup ""
set worst_hold ""
foreach mode {func shift} {
  set ::clock_tree_built 1
  read_sdc ${sdc_prefix}_$mode.sdc
  set_propagated_clock [all_clocks]
  dict for {gate macro} $gates {
    set pin [sta::find_pin "$gate/ENA"]
    set setup_path [find_timing_paths -to $pin -path_delay max]
    set hold_path [find_timing_paths -to $pin -path_delay min]
    if {[llength $setup_path] == 0 || [llength $hold_path] == 0} {
      error "gating_report: the enable of $gate is not timed in $mode mode"
    }
    set setup [get_property [lindex $setup_path 0] slack]
    set hold [get_property [lindex $hold_path 0] slack]
    puts $stream [format "%s\t%s\t%s\t%s\t%.1f\t%.1f" $mode $corner $gate $macro $setup $hold]
    if {$worst_setup eq "" || $setup < $worst_setup} {set worst_setup $setup}
    if {$worst_hold eq "" || $hold < $worst_hold} {set worst_hold $hold}
  }
}
close $stream
puts [format "gating_report: worst enable setup %.1f ps, hold %.1f ps at %s, written to %s" $worst_setup $worst_hold $corner $report_file]
if {$worst_setup < 0 || $worst_hold < 0} {
  error "gating_report: a macro clock gate's enable misses timing at $corner"
}
