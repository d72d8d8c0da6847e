# Block port timing for the view check

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner $::env(VIEW_CORNER)
set database [setting VIEW_DB build/flow/7_eco.odb]
set spef_file [setting VIEW_SPEF build/flow/7_eco.spef]
set sdc_file [setting VIEW_SDC build/flow/views/corbina_ht_func_nodrive.sdc]
set report_file [setting VIEW_TIMING build/flow/views/check/corbina_ht_${corner}_block.txt]

# Remove the last report, so that a failed run leaves none to be read
file delete -force $report_file

# Time the routed block as the views were written
set platform_corners [list $corner]
source flow/platform.tcl
read_db $database
read_spef $spef_file
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "views_timing: $corner corner, $database, $spef_file, $sdc_file"

# Stop on missing parasitics
# Only a driver whose net has no load may go without them.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
foreach line [split $annotation "\n"] {
    set word [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $word -> found partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
        if {$section eq "partial" && $found > 0} {
            error "views_timing: $found drivers are partly without parasitics in $spef_file"
        }
        continue
    }
    if {$word eq ""} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $word]]
    if {$net in {"" NULL} && $section eq "none"} {
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$section ne "none" || [llength $loads]} {
        error "views_timing: $word drives loads without parasitics from $spef_file"
    }
}

# Stop on other units
# The report is in ps and fF, the Liberty units of the timing model.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-9 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-9} {
    error "views_timing: session units are not ps and fF"
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "corner $corner"

# Arrivals at a pin for each clock edge
proc arrivals {pin} {
    sta::with_output_to_variable text [list report_arrival -digits 3 $pin]
    set found {}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        # An arrival with no clock comes from an unclocked input, such as a
        # reset through its port gate; it is returned with an empty clock.
        if {[regexp {^r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> rise_min rise_max fall_min fall_max]} {
            lappend found [list "" "" $rise_min $rise_max $fall_min $fall_max]
            continue
        }
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge rise_min rise_max fall_min fall_max]} {
            error "views_timing: unparsed arrival line at [get_full_name $pin]: $line"
        }
        lappend found [list $clock $edge $rise_min $rise_max $fall_min $fall_max]
    }
    return $found
}

proc edge_time {clock_name edge} {
    set clock [lindex [get_clocks $clock_name] 0]
    sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "^" ? 0 : 1}]]
}

proc by_name {ports} {
    lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports
}

# Name the clock ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set clock_ports [lsort -unique $clock_ports]
set clk_port [get_ports clk]
foreach name $clock_ports {
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
        puts $report "clock_input $name"
    }
}

# Hold every other input at its slew limit for setup
# The model writes each input's setup table with the late slew of every other input at
# the top of that input's own slew axis, the headroom to the limit of its loads. Where
# two inputs meet at a gate, the slower one sets the slew beyond it, so the block is
# timed the same way. Early slews stay as the constraints give them, as in the model.
set own_slews {}
set limit_slews {}
foreach port [by_name [all_inputs]] {
    set name [get_full_name $port]
    set net [get_nets -quiet -of_objects $port]
    if {$name in $clock_ports || $net in {"" NULL}} {
        continue
    }
    sta::with_output_to_variable text [list report_check_types -max_slew -net $net \
        -max_count 1000000 -digits 6 -no_line_splits]
    set headroom ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*\S+\s+[-+0-9.eE]+\s+[-+0-9.eE]+\s+([-+0-9.eE]+)\s+\((MET|VIOLATED)\)$} [string trim $line] -> slack]} {
            if {$headroom eq "" || $slack < $headroom} {
                set headroom $slack
            }
        }
    }
    if {$headroom eq "" || $headroom < 0} {
        error "views_timing: no slew limit with headroom on the loads of $name"
    }
    dict set own_slews $name [list [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
    dict set limit_slews $name $headroom
    set_input_transition -max $headroom $port
}
dict for {name headroom} $limit_slews {
    set port [get_ports $name]
    foreach rf {rise fall} {
        if {abs([get_property $port slew_max_$rf] - $headroom) > 1e-3} {
            error "views_timing: the late $rf slew of $name stays at [get_property $port slew_max_$rf] ps, not $headroom ps"
        }
    }
}
set headrooms [lsort -real [dict values $limit_slews]]
puts [format "views_timing: %d inputs held at late slews of %.3f to %.3f ps" \
    [dict size $limit_slews] [lindex $headrooms 0] [lindex $headrooms end]]

# Input setup and hold against the clk edge
# Each endpoint gives data delay from the port, less the capture clock latency, plus the
# library check, and the worst endpoint sets the port's figure. Derates stay as the
# constraints give them, because the model's check tables carry them.
set input_count 0
foreach port [by_name [all_inputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    incr input_count
    set timed 0

    # Give the port its own late slew back while it is timed
    if {[dict exists $own_slews $name]} {
        lassign [dict get $own_slews $name] own_rise own_fall
        set_input_transition -max -rise $own_rise $port
        set_input_transition -max -fall $own_fall $port
    }
    foreach rf {rise fall} {
        foreach {check path_side clock_side} {setup max min hold min max} {
            set worst ""
            set worst_end ""
            set ends [find_timing_paths -${rf}_from $port -path_delay $path_side \
                -endpoint_path_count 1 -group_path_count 1000000]
            foreach end $ends {
                if {[$end is_output_delay]} {
                    puts $report "through $name [get_full_name [get_property $end endpoint]]"
                    continue
                }
                set points [get_property $end points]
                set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                set library [sta::time_sta_ui [$end margin]]

                # Take the latency of a max_delay end from its clock pin
                # Such an end ignores clock latency, but the model still counts it.
                if {[$end is_path_delay]} {
                    set clock_pin [get_property $end endpoint_clock_pin]
                    set latency ""
                    foreach entry [arrivals $clock_pin] {
                        lassign $entry clock edge rise_min rise_max
                        if {$clock eq [get_name [get_property $end endpoint_clock]] && $edge eq "^"} {
                            set latency [expr {($clock_side eq "min" ? $rise_min : $rise_max) - [edge_time $clock $edge]}]
                        }
                    }
                    if {$latency eq ""} {
                        error "views_timing: no clock arrival at [get_full_name $clock_pin]"
                    }
                } else {
                    set latency [sta::time_sta_ui [$end target_clk_delay]]
                }

                if {$check eq "setup"} {
                    set value [expr {$data - $latency + $library}]
                } else {
                    set value [expr {$latency - $data + $library}]
                }
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                    set worst_end [get_full_name [get_property $end endpoint]]
                }
            }
            if {$worst eq ""} {
                continue
            }
            set timed 1
            set data_slew [format %.3f [get_property $port slew_${path_side}_$rf]]
            set clock_slew [format %.3f [get_property $clk_port slew_${clock_side}_rise]]
            puts $report [format "input %s %s %s %.3f slew %s clock_slew %s end %s" \
                $name $check $rf $worst $data_slew $clock_slew $worst_end]
        }
    }
    if {!$timed} {
        puts $report "input $name untimed"
    }
    if {[dict exists $limit_slews $name]} {
        set_input_transition -max [dict get $limit_slews $name] $port
    }
}
puts "views_timing: $input_count inputs"

# Restore the constraints' input slews for the outputs
dict for {name slews} $own_slews {
    lassign $slews own_rise own_fall
    set_input_transition -max -rise $own_rise [get_ports $name]
    set_input_transition -max -fall $own_fall [get_ports $name]
}

# Output delays from the clk edge, without derates
# The model's delay arcs leave the derate to the level above, which applies its own
# to the block's arcs.
unset_timing_derate
set output_count 0
foreach port [by_name [all_outputs]] {
    set name [get_full_name $port]
    incr output_count
    set kind [expr {$name in $clock_ports ? "clock" : "output"}]
    set entries [arrivals $port]
    if {![llength $entries]} {
        puts $report "output $name untimed"
        continue
    }
    foreach entry $entries {
        lassign $entry clock edge rise_min rise_max fall_min fall_max
        if {$clock eq ""} {
            puts $report "unclocked $name"
            continue
        }
        set offset [edge_time $clock $edge]
        foreach {rf low high} [list rise $rise_min $rise_max fall $fall_min $fall_max] {
            foreach {side value} [list min $low max $high] {
                if {$value eq "---"} {
                    continue
                }
                set load [format %.3f [expr {[sta::port_ext_pin_cap $port $side] * 1e15}]]
                set clock_slew [format %.3f [get_property $clk_port slew_${side}_[expr {$edge eq "^" ? "rise" : "fall"}]]]
                puts $report [format "%s %s %s %s %.3f edge %s clock %s load %s clock_slew %s" \
                    $kind $name $side $rf [expr {$value - $offset}] $edge $clock $load $clock_slew]
            }
        }
    }
}
puts "views_timing: $output_count outputs"

puts $report "end"
close $report
puts "views_timing: wrote $report_file"
