# Error-line bank paths

set platform_corners {ss}
set database $::env(BANK_DATABASE)
set sdc_file $::env(BANK_SDC)
set report_file $::env(BANK_REPORT)

source flow/platform.tcl
read_db $database
set block [ord::get_db_block]
read_sdc $sdc_file
estimate_parasitics -placement

# Locate a path end
# Spans are the Manhattan distance between the start and end instances.
proc pin_location {pin_name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    return {}
  }
  set box [[$iterm getInst] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Report the worst path of one group of pins
proc worst_path {kind pins} {
  if {$kind eq "to"} {
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [expr {[get_property $path slack]}]
  set from [pin_location $start]
  set to [pin_location $end]
  set span ""
  if {[llength $from] && [llength $to]} {
    set span [format %.1f [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]]
  }
  return [list $slack $span $start $end]
}

# Walk every error-line macro, bank by bank
set stream [open $report_file w]
puts $stream "macro\tpath\tslack_ps\tspan_um\tstartpoint\tendpoint"
set rows 0
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram7_2048x39" ? [$inst getName] : [continue]}}]] {
  set groups [list \
    requests to [get_pins -quiet "$inst/addr_in* $inst/wd_in* $inst/we_in $inst/ce_in"] \
    read_data through [get_pins -quiet "$inst/rd_out*"]]
  set gate [string map {u_macro u_gate.u_icg} $inst]
  if {[llength [get_cells -quiet $gate]]} {
    lappend groups clock_enable to [get_pins -quiet "$gate/ENA"]
  }
  foreach {label kind pins} $groups {
    if {[llength $pins] == 0} {
      error "bank_paths: no $label pins on $inst"
    }
    set worst [worst_path $kind $pins]
    if {[llength $worst] == 0} {
      error "bank_paths: no timed $label path at $inst"
    }
    lassign $worst slack span start end
    puts $stream [format "%s\t%s\t%.1f\t%s\t%s\t%s" $inst $label $slack $span $start $end]
    puts [format "bank_paths: %-60s %-13s %7.1f ps %6s um" $inst $label $slack $span]
    incr rows
  }
}

# Walk each bank's own registers
# Requests are registered at the bank's channel, and its read data once more
# there before the long return into row 0's prefetch.
set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
for {set bank 0} {1} {incr bank} {
  set names [lsearch -all -inline -regexp $registers "^u_core\\.u_error_line\\.g_bank\\\\?\\\[$bank\\\\?\\\]\\."]
  if {[llength $names] == 0} {
    break
  }
  set names [lsearch -all -inline -not -regexp $names {\.u_sram\.}]
  set cells [get_cells $names]
  foreach {label kind} {bank_requests to bank_return from} {
    if {$kind eq "to"} {
      set paths [find_timing_paths -to $cells -path_delay max -group_path_count 1]
    } else {
      set paths [find_timing_paths -from $cells -path_delay max -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      error "bank_paths: no timed $label path at bank $bank"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set from [pin_location $start]
    set to [pin_location $end]
    set span [format %.1f [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]]
    set slack [expr {[get_property $path slack]}]
    puts $stream [format "bank %d\t%s\t%.1f\t%s\t%s\t%s" $bank $label $slack $span $start $end]
    puts [format "bank_paths: bank %d %-54s %-13s %7.1f ps %6s um" $bank "([llength $names] registers)" $label $slack $span]
    incr rows
  }
}
if {$bank == 0} {
  error "bank_paths: no error-line bank registers found"
}
close $stream
puts "bank_paths: $rows paths written to $report_file"
