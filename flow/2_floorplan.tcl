# Floorplan

source flow/platform.tcl
source flow/settings.tcl

read_verilog $flow_dir/1_synth.v
link_design corbina_ht

set block [ord::get_db_block]
source flow/floorplan_procs.tcl
lassign [design_areas] cell_area macro_area

# Size the outline
# The core is inset by four rows on every side so that the outermost rails lie inside the die.
set utilization 0.54
set aspect 1.4
set keepout 50.0
set row_height 0.27
set site_width 0.054
set margin [expr {4 * $row_height}]
lassign [solve_outline $cell_area $macro_area $utilization $aspect $keepout $margin $row_height $site_width] width height

# Hold the outline frozen at RTL freeze
# The computed outline is still printed, so a later netlist that would need another size shows.
set width 323.460
set height 231.120
puts [format "Outline: frozen at %.3f x %.3f um" $width $height]

set core_right [expr {$width - $margin}]
set core_top [expr {$height - $margin}]
make_core $width $height $margin $keepout $platform_dir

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
make_rows_and_taps $halo

# Report utilization
report_utilization $margin $keepout $core_right $core_top $macro_area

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
    set copied 0
    foreach pin [read_def_pins $pin_def] {
        lassign $pin pin_name layer x y pin_width pin_height
        place_pin -pin_name $pin_name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height] -placed_status
        incr copied
    }
    check_pin_count $copied $pin_def
}

# Check the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
