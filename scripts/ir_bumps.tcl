# Static IR drop from the bumps

set platform_corners {tt}
source flow/platform.tcl

set database build/flow/7_eco.odb
if {[info exists ::env(IR_DATABASE)]} {
    set database $::env(IR_DATABASE)
}
read_db $database
set block [ord::get_db_block]
puts "ir_bumps: read $database"

# Read the workload's power per instance
set power_table build/signoff/corbina_ht/power/instances.tsv
if {[info exists ::env(IR_POWER)]} {
    set power_table $::env(IR_POWER)
}
set stream [open $power_table]
gets $stream
set watts [dict create]
while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $stream
puts "ir_bumps: [dict size $watts] instances in $power_table"

# Add the memory power for IR
set limits_file signoff/corbina_ht.limits.toml
if {[info exists ::env(IR_LIMITS)]} {
    set limits_file $::env(IR_LIMITS)
}
set stream [open $limits_file]
set limits [read $stream]
close $stream
if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $limits -> entries]} {
    error "ir_bumps: no macro_mw in the limits"
}
set memory_mw [dict create]
foreach {-> master value} [regexp -all -inline {(\w+)\s*=\s*([\d.]+)} $entries] {
    dict set memory_mw $master $value
}

# Set every instance to 1.25 times its workload power
# Instances missing from the table are set to zero so that the solver does not estimate them.
set scale 1.25
set total 0.0
set missing 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    set power 0.0
    if {[dict exists $watts $name]} {
        set power [dict get $watts $name]
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
        incr missing
    }
    if {[dict exists $memory_mw $master]} {
        set power [expr {$power + [dict get $memory_mw $master] * 1e-3}]
    }
    set power [expr {$power * $scale}]
    set total [expr {$total + $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}
puts [format "ir_bumps: %.2f mW in all at %.2f times the workload, %d logic cells without a figure" [expr {$total * 1e3}] $scale $missing]
if {$missing > 0} {
    error "ir_bumps: the power table does not cover the layout"
}

# Set the rail voltages
# The typical corner's supply, at which the workload's power is measured
set supply 0.70
set limit_pct 3.0

# Take a level's own share of the drop
# A compact slice holds its own drop to 2.0% so that the chip keeps 1.0%.
if {[info exists ::env(IR_LIMIT_PCT)] && $::env(IR_LIMIT_PCT) ne ""} {
    set limit_pct $::env(IR_LIMIT_PCT)
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Read the feed points of one assignment
proc read_sources {path net} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
        error "ir_bumps: no sources.$net in $path"
    }
    return [regexp -all -inline {\[\s*"(\w+)",\s*([-\d.]+),\s*([-\d.]+)\s*\]} $body]
}

# Choose the output folder
set out build/ir
if {[info exists ::env(IR_OUT)]} {
    set out $::env(IR_OUT)
}
file mkdir $out

set nominal signoff/corbina_ht_bumps.toml
if {[info exists ::env(IR_NOMINAL)]} {
    set nominal $::env(IR_NOMINAL)
}
set swapped $out/corbina_ht_bumps_swapped.toml
if {[info exists ::env(IR_SWAPPED)]} {
    set swapped $::env(IR_SWAPPED)
}

# Solve each rail for both assignments
set failed 0
set results {}
foreach {assignment path} [list nominal $nominal swapped $swapped] {
    foreach net {VDD VSS} {
        set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
        set source_file $out/$assignment.$net.vsrc
        set stream [open $source_file w]
        set count 0
        foreach {-> layer x y} [read_sources $path $net] {
            puts $stream "$x, $y, 1.6, $voltage"
            incr count
        }
        close $stream
        puts "ir_bumps: $assignment $net, $count feed points"

        set voltage_file $out/$assignment.$net.voltage.csv
        analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file

        # Find the worst instance pin
        set stream [open $voltage_file]
        gets $stream
        set worst 0.0
        set where ""
        while {[gets $stream line] >= 0} {
            set fields [split $line ","]
            set drop [expr {abs([lindex $fields end] - $voltage)}]
            if {$drop > $worst} {
                set worst $drop
                set where [string trim [lindex $fields 0]]
            }
        }
        close $stream
        set percent [expr {100.0 * $worst / $supply}]
        set verdict [expr {$percent <= $limit_pct ? "pass" : "FAIL"}]
        if {$percent > $limit_pct} {
            incr failed
        }
        lappend results [format "%-8s %-4s %7.2f mV %6.2f%%  %s  at %s" $assignment $net [expr {$worst * 1e3}] $percent $verdict $where]
    }
}

# Report
puts "ir_bumps: static drop at $scale times the workload, limit $limit_pct% of $supply V per rail"
foreach line $results {
    puts "ir_bumps: $line"
}
if {$failed > 0} {
    puts "ir_bumps: FAIL"
    exit 1
}
puts "ir_bumps: PASS"
