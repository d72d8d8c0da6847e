# Floorplan

source flow/platform.tcl
source flow/settings.tcl

read_verilog $flow_dir/1_synth.v
link_design corbina_ht

set block [ord::get_db_block]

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
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the outline
# Utilization counts cells, taps and macros over the core less the PLL keep-out. Taps are about
# 0.7% of the free row area at a 25 um tap distance, which the outline allows for before they exist.
# The core is inset by four rows on every side so that the outermost rails lie inside the die.
set utilization 0.54
set aspect 1.4
set keepout 50.0
set tap_share 0.007
set row_height 0.27
set site_width 0.054
set margin [expr {4 * $row_height}]
set used [expr {$cell_area + $macro_area}]
set free [expr {($used - $tap_share * $macro_area) / ($utilization - $tap_share)}]
set linear [expr {2 * $margin * ($aspect + 1)}]
set constant [expr {4 * $margin * $margin - ($keepout - $margin) ** 2 - $free}]
set height [expr {($linear + sqrt($linear ** 2 - 4 * $aspect * $constant)) / (2 * $aspect)}]
set height [snap $height [expr {2 * $row_height}]]
set width [snap [expr {$aspect * $height}] [expr {10 * $site_width}]]
puts [format "Outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um (%.3f:1), core inset %.2f um" \
    $cell_area $macro_area $width $height [expr {$width / $height}] $margin]

# Hold the outline frozen at RTL freeze
# The computed outline is still printed, so a later netlist that would need another size shows.
set width 323.460
set height 231.120
puts [format "Outline: frozen at %.3f x %.3f um" $width $height]

set core_right [expr {$width - $margin}]
set core_top [expr {$height - $margin}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" -core_area "$margin $margin $core_right $core_top"
source $platform_dir/openRoad/make_tracks.tcl

# Keep the PLL corner clear
# A hard placement blockage keeps cells out, and obstructions on M1 to M7 keep out wires
# and the lower grid. M8 and M9 may cross it.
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

# Place one macro
proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient
    $inst setPlacementStatus FIRM
}

# Macros that stand back to back keep a gap, since abutting obstructions and supply pins break
# the M4 spacing rules.
set halo 2.0
set gap 1.0
set error_line [instances_of fakeram7_2048x39]
set tables [instances_of fakeram_256x128]
set tile [instances_of fakeram7_128x64]
set line_width [ord::dbu_to_microns [[[lindex $error_line 0] getMaster] getWidth]]
set table_width [ord::dbu_to_microns [[[lindex $tables 0] getMaster] getWidth]]
set table_height [ord::dbu_to_microns [[[lindex $tables 0] getMaster] getHeight]]
set tile_width [ord::dbu_to_microns [[[lindex $tile 0] getMaster] getWidth]]

# Place the error line along the south edge
# All pins of these macros lie on one long edge. Mirrored about x, the read data is at the top,
# nearest the logic band. MX keeps the pins west and R180 turns them east, so alternating the two
# puts the macros back to back in twos, and each channel between the twos takes the pins of both
# neighbours. The first macro faces the clock channel east of the keep-out alone. Five channels
# and the east margin share the spare width.
set spare [expr {$core_right - $keepout - [llength $error_line] * $line_width - 4 * $gap}]
set channel [expr {floor($spare / 6.0 / $site_width) * $site_width}]
puts [format "Error-line channels: %.3f um" $channel]
set x [expr {$keepout + $channel}]
set index 0
foreach inst $error_line {
    if {$index % 2 == 0} {
        put_macro $inst $x $margin MX
        set x [expr {$x + $line_width + $gap}]
    } else {
        put_macro $inst $x $margin R180
        set x [expr {$x + $line_width + $channel}]
    }
    incr index
}

# Stack the table copies in the west column
# They stand flush with the west and north edges of the core with their pins facing east (R180),
# so their read data leaves at the top of each macro toward the lanes. The first copy is the upper one.
# Placement moves a macro up by as much as one M4 track (0.048 um) to put its pins on tracks,
# so the upper copy starts one track low.
set table_bottom [expr {$core_top - 0.048}]
foreach inst $tables {
    put_macro $inst $margin [expr {$table_bottom - $table_height}] R180
    set table_bottom [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - $gap}]
}
set table_bottom [expr {$table_bottom + $gap}]

# Put the tile beside the table copies
# It stands just above the keep-out, flush with its east edge, with its pins facing the clock channel.
# The rows between it and the table copies are left for the tables' pin logic.
set tile_x [expr {floor(($keepout - $tile_width) / $site_width) * $site_width}]
put_macro [lindex $tile 0] $tile_x [expr {$keepout + $halo}] R180

# Make rows and taps
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Report utilization
set core_free [expr {($core_right - $margin) * ($core_top - $margin) - ($keepout - $margin) ** 2}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
puts [format "Utilization: %.2f%% (cells and taps %.1f um2, macros %.1f um2, core less keep-out %.1f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_free}] $cell_area $macro_area $core_free]

# Build the power grid
source flow/pdn.tcl

# Place the pins by edge
# Pixel ports enter west between the keep-out and the table column, primary ports leave east
# beside the logic band, AXI4-Lite and scan use the north edge away from the table column, and
# clock and reset enter south in the channel just east of the keep-out.
# A later grade copies every signal pin from a released layout (FLOW_PINS), so
# that the chip can place either grade without change.
set pin_def [flow_setting FLOW_PINS ""]
if {$pin_def eq ""} {
    set first_line_x [ord::dbu_to_microns [[[lindex $error_line 0] getBBox] xMin]]
    set band_bottom [expr {[ord::dbu_to_microns [[[lindex $error_line 0] getBBox] yMax]] + $halo}]
    set_io_pin_constraint -pin_names [get_ports {s_px_*}] \
        -region [format "left:%.3f-%.3f" [expr {$keepout + $halo}] [expr {$table_bottom - $halo}]]
    set_io_pin_constraint -pin_names [get_ports {m_pr_*}] \
        -region [format "right:%.3f-%.3f" $band_bottom $height]
    set_io_pin_constraint -pin_names [get_ports {s_axil_* scan_*}] \
        -region [format "top:%.3f-%.3f" [expr {$margin + $table_width + $halo}] $width]
    set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
        -region [format "bottom:%.3f-%.3f" [expr {$keepout + $halo}] [expr {$first_line_x - $halo}]]
    place_pins -hor_layers M4 -ver_layers M5
} else {
    set stream [open $pin_def]
    set def_text [read $stream]
    close $stream
    regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_units
    regexp {\nPINS \d+ ;(.*)\nEND PINS} $def_text -> pin_text
    set copied 0
    foreach entry [split $pin_text ";"] {
        if {![regexp {^\s*- (\S+) \+ NET} $entry -> pin_name] || [string match "* SPECIAL *" $entry]} continue
        if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]} {
            error "floorplan: no shape for pin $pin_name in $pin_def"
        }
        regexp {PLACED \( (-?\d+) (-?\d+) \)} $entry -> x y
        set size [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
        set center [list [expr {($x + ($x0 + $x1) / 2.0) / $def_units}] [expr {($y + ($y0 + $y1) / 2.0) / $def_units}]]
        place_pin -pin_name $pin_name -layer $layer -location $center -pin_size $size -placed_status
        incr copied
    }
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    puts "floorplan: copied $copied pins from $pin_def"
    if {$copied != $signal_pins} {
        error "floorplan: $copied pins copied for $signal_pins signal ports"
    }
}

# Check the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
