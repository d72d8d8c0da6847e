# Floorplan of the 4,096-column derivative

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

# Hold the outline frozen at the derivative's RTL freeze
# The computed outline is still printed, so a later netlist that would need another size shows.
set width 279.180
set height 199.260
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
set tile [lindex [instances_of fakeram7_128x64] 0]
set line_width [ord::dbu_to_microns [[[lindex $error_line 0] getMaster] getWidth]]
set line_height [ord::dbu_to_microns [[[lindex $error_line 0] getMaster] getHeight]]
set table_width [ord::dbu_to_microns [[[lindex $tables 0] getMaster] getWidth]]
set table_height [ord::dbu_to_microns [[[lindex $tables 0] getMaster] getHeight]]
set tile_height [ord::dbu_to_microns [[$tile getMaster] getHeight]]

# Place the error line against the south and east edges
# Each pair of macros faces one shared channel: the west macro of a pair turns its pins east
# (R180) and the east one keeps them west (MX), both mirrored about x so that the read data lies
# at the top, nearest the band above the row. Pairs stand back to back, and the last macro's back
# is flush with the east edge of the core. Bank 0 is at the west end, so the name order is kept.
set channel [expr {floor(14.0 / $site_width) * $site_width}]
set pairs [expr {[llength $error_line] / 2}]
set row_width [expr {[llength $error_line] * $line_width + $pairs * $channel + ($pairs - 1) * $gap}]
set x [expr {$core_right - $row_width}]
set row_west $x
set index 0
foreach inst $error_line {
    if {$index % 2 == 0} {
        put_macro $inst $x $margin R180
        set x [expr {$x + $line_width + $channel}]
    } else {
        put_macro $inst $x $margin MX
        set x [expr {$x + $line_width + $gap}]
    }
    incr index
}
puts [format "Error-line row: %d macros from x %.3f to %.3f um, channels %.3f um" \
    [llength $error_line] $row_west $core_right $channel]

# Stand the table copies side by side in the west column
# Both face east (R180) with the read data at the top. The west copy's pins open into the
# channel between the two, and the east copy's into the logic region, so the column is as wide
# as the keep-out below it.
set table_y [expr {$keepout + $halo}]
set west_table [lindex $tables 0]
set east_table [lindex $tables 1]
set east_table_x [expr {floor(($keepout - $table_width) / $site_width) * $site_width}]
put_macro $west_table $margin $table_y R180
put_macro $east_table $east_table_x $table_y R180
puts [format "Table column: channel between the copies %.3f um" [expr {$east_table_x - $margin - $table_width}]]

# Put the tile above the east table copy
set tile_y [expr {$table_y + $table_height + $halo}]
put_macro $tile $east_table_x $tile_y R180
set column_top [expr {$tile_y + $tile_height}]

# Report the regions
set band_bottom [expr {$margin + $line_height + $halo}]
set logic_east [expr {$row_west - $halo}]
puts [format "Logic region: x %.3f to %.3f um (%.3f um wide), full height" $keepout $logic_east [expr {$logic_east - $keepout}]]
puts [format "Band above the row: y %.3f to %.3f um (%.3f um tall)" $band_bottom $core_top [expr {$core_top - $band_bottom}]]
puts [format "West column above the tile: y %.3f to %.3f um" $column_top $core_top]

# Make rows and taps
make_rows_and_taps $halo

# Report utilization
report_utilization $margin $keepout $core_right $core_top $macro_area

# Build the power grid
source flow/pdn.tcl

# Place the pins in release 1.1's order on each edge
# Pixel ports enter west above the tile, primary ports leave east in the band above the
# error-line row, AXI4-Lite and scan take the north edge, and clock and reset enter south just
# east of the keep-out. Each edge keeps release 1.1's spacing where it fits and is scaled down
# where it does not, with pins kept two tracks apart on the M4 and M5 grids.
set reference_pins [read_def_pins [flow_setting FLOW_PIN_ORDER build/eco/flow/eco.def]]
set reference_die [list 323.460 231.120]
lassign $reference_die reference_width reference_height
set placed 0
incr placed [place_edge [edge_pins $reference_pins west $reference_width $reference_height] \
    [expr {$column_top + $halo}] [expr {$core_top - $halo}] west $width $height centre]
incr placed [place_edge [edge_pins $reference_pins east $reference_width $reference_height] \
    [expr {$band_bottom + $halo}] [expr {$core_top - $halo}] east $width $height centre]
incr placed [place_edge [edge_pins $reference_pins north $reference_width $reference_height] \
    [expr {$margin + $halo}] [expr {$core_right - $halo}] north $width $height centre]
incr placed [place_edge [edge_pins $reference_pins south $reference_width $reference_height] \
    [expr {$keepout + $halo}] [expr {$logic_east - $halo}] south $width $height start]
check_pin_count $placed "release 1.1's pin order"

# Check the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
