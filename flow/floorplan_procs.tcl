# Floorplan helpers

# Find instances by master, in name order
proc instances_of {master_name} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    set ordered {}
    foreach name [lsort -dictionary [dict keys $found]] {
        lappend ordered [dict get $found $name]
    }
    return $ordered
}

# Round to a step
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Sum the cell and macro areas
proc design_areas {} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    return [list $cell_area $macro_area]
}

# Solve the outline for a utilization and aspect ratio
# Utilization counts cells, taps and macros over the core less the PLL keep-out. Taps are about
# 0.7% of the free row area at a 25 um tap distance, which the outline allows for before they exist.
proc solve_outline {cell_area macro_area utilization aspect keepout margin row_height site_width} {
    set tap_share 0.007
    set used [expr {$cell_area + $macro_area}]
    set free [expr {($used - $tap_share * $macro_area) / ($utilization - $tap_share)}]
    set linear [expr {2 * $margin * ($aspect + 1)}]
    set constant [expr {4 * $margin * $margin - ($keepout - $margin) ** 2 - $free}]
    set height [expr {($linear + sqrt($linear ** 2 - 4 * $aspect * $constant)) / (2 * $aspect)}]
    set height [snap $height [expr {2 * $row_height}]]
    set width [snap [expr {$aspect * $height}] [expr {10 * $site_width}]]
    puts [format "Outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um (%.3f:1), core inset %.2f um" \
        $cell_area $macro_area $width $height [expr {$width / $height}] $margin]
    return [list $width $height]
}

# Make the core with the PLL corner clear
# A hard placement blockage keeps cells out, and obstructions on M1 to M7 keep out wires
# and the lower grid. M8 and M9 may cross it.
proc make_core {width height margin keepout platform_dir} {
    set block [ord::get_db_block]
    set core_right [expr {$width - $margin}]
    set core_top [expr {$height - $margin}]
    initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" -core_area "$margin $margin $core_right $core_top"
    source $platform_dir/openRoad/make_tracks.tcl

    create_blockage -region "0 0 $keepout $keepout"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            0 0 [ord::microns_to_dbu $keepout] [ord::microns_to_dbu $keepout]
    }

    # Start the rows beside the keep-out east of it
    # Neither the blockage nor cut_rows shortens these rows, and taps would land in the corner.
    set keepout_dbu [ord::microns_to_dbu $keepout]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $keepout_dbu} {
            continue
        }
        set site [$row getSite]
        set step [$site getWidth]
        set first [expr {($keepout_dbu + $step - 1) / $step}]
        set count [expr {[$row getSiteCount] - $first}]
        set name [$row getName]
        set y [$box yMin]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site [expr {$first * $step}] $y $orient HORIZONTAL $count $step
    }
}

# Place one macro
proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient
    $inst setPlacementStatus FIRM
}

# Make rows and taps around the macros
proc make_rows_and_taps {halo} {
    cut_rows -halo_width_x $halo -halo_width_y $halo
    tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
        -halo_width_x $halo -halo_width_y $halo
}

# Report utilization
proc report_utilization {margin keepout core_right core_top macro_area} {
    set core_free [expr {($core_right - $margin) * ($core_top - $margin) - ($keepout - $margin) ** 2}]
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    puts [format "Utilization: %.2f%% (cells and taps %.1f um2, macros %.1f um2, core less keep-out %.1f um2)" \
        [expr {100.0 * ($cell_area + $macro_area) / $core_free}] $cell_area $macro_area $core_free]
}

# Read the signal pins of a released layout's DEF
# Each entry is name, layer, centre x and y, and shape width and height, in microns.
proc read_def_pins {pin_def} {
    set stream [open $pin_def]
    set def_text [read $stream]
    close $stream
    regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_units
    regexp {\nPINS \d+ ;(.*)\nEND PINS} $def_text -> pin_text
    set pins {}
    foreach entry [split $pin_text ";"] {
        if {![regexp {^\s*- (\S+) \+ NET} $entry -> pin_name] || [string match "* SPECIAL *" $entry]} continue
        if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]} {
            error "floorplan: no shape for pin $pin_name in $pin_def"
        }
        regexp {PLACED \( (-?\d+) (-?\d+) \)} $entry -> x y
        lappend pins [list $pin_name $layer \
            [expr {($x + ($x0 + $x1) / 2.0) / $def_units}] [expr {($y + ($y0 + $y1) / 2.0) / $def_units}] \
            [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
    }
    return $pins
}

# Check that every signal port got a pin
proc check_pin_count {placed source} {
    set signal_pins 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    puts "floorplan: placed $placed pins from $source"
    if {$placed != $signal_pins} {
        error "floorplan: $placed pins placed for $signal_pins signal ports"
    }
}

# Sort one edge of the reference pins along the edge
proc edge_pins {pins edge width height} {
    set found {}
    foreach pin $pins {
        lassign $pin name layer x y
        set along [expr {$layer eq "M4" ? $y : $x}]
        if {$layer eq "M4"} {
            set side [expr {$x < $width / 2 ? "west" : "east"}]
        } else {
            set side [expr {$y < $height / 2 ? "south" : "north"}]
        }
        if {$side eq $edge} {
            lappend found [list $along {*}$pin]
        }
    }
    return [lsort -real -index 0 $found]
}

# Spread one edge's pins over a range, keeping their order
# Pins lie on the M4 and M5 tracks, two tracks apart at least.
proc place_edge {pins start end edge width height align} {
    set track_offset 0.012
    set track_pitch 0.048
    set first [lindex $pins 0 0]
    set span [expr {[lindex $pins end 0] - $first}]
    set room [expr {$end - $start}]
    set scale [expr {$span > $room ? ($room - 1.0) / $span : 1.0}]
    set anchor $start
    if {$align eq "centre"} {
        set anchor [expr {$start + ($room - $span * $scale) / 2.0}]
    }
    set last -1e9
    foreach pin $pins {
        lassign $pin along name layer x y pin_width pin_height
        set position [expr {$anchor + ($along - $first) * $scale}]
        set position [expr {round(($position - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
        if {$position < $last + 2 * $track_pitch - 1e-6} {
            set position [expr {$last + 2 * $track_pitch}]
        }
        set last $position
        switch $edge {
            west { set location [list [expr {$pin_width / 2}] $position] }
            east { set location [list [expr {$width - $pin_width / 2}] $position] }
            south { set location [list $position [expr {$pin_height / 2}]] }
            north { set location [list $position [expr {$height - $pin_height / 2}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $pin_width $pin_height] -placed_status
    }
    if {$last > $end + 1e-6} {
        error "floorplan: the $edge pins run past [format %.3f $end] um to [format %.3f $last] um"
    }
    puts [format "Pins: %d on the %s edge from %.3f to %.3f um (scale %.3f)" [llength $pins] $edge $anchor $last $scale]
    return [llength $pins]
}

# Read a committed pin table
# Each entry is name, layer, centre x and y, and shape width and height, in microns.
proc read_pin_table {table} {
    set stream [open $table]
    set pins {}
    foreach line [split [read $stream] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend pins [split $line "\t"]
    }
    close $stream
    return $pins
}
