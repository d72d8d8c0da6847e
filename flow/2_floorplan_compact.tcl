# Floorplan of the compact outline

source flow/platform.tcl
source flow/settings.tcl

read_verilog $flow_dir/1_synth.v
link_design corbina_ht

set block [ord::get_db_block]
source flow/floorplan_procs.tcl
lassign [design_areas] cell_area macro_area

# Outline
# The width is solved from the macro row and its channels and the height
# follows at 1.4:1. Both are whole multiples of two rows and ten sites.
set aspect 1.4
set keepout 50.0
set row_height 0.27
set site_width 0.054
set margin [expr {4 * $row_height}]
set width [flow_setting COMPACT_WIDTH 299.700]
set height [snap [expr {$width / $aspect}] [expr {2 * $row_height}]]
puts [format "Outline: %.3f x %.3f um (%.3f:1), %.1f um2" $width $height [expr {$width / $height}] [expr {$width * $height}]]

set core_right [expr {$width - $margin}]
set core_top [expr {$height - $margin}]
make_core $width $height $margin $keepout $platform_dir

set halo 2.0
set gap 1.0
set error_line [instances_of fakeram7_2048x39]
set tables [instances_of fakeram_256x128]
set tile [lindex [instances_of fakeram7_128x64] 0]
set line_width [ord::dbu_to_microns [[[lindex $error_line 0] getMaster] getWidth]]
set line_height [ord::dbu_to_microns [[[lindex $error_line 0] getMaster] getHeight]]
set table_width [ord::dbu_to_microns [[[lindex $tables 0] getMaster] getWidth]]
set table_height [ord::dbu_to_microns [[[lindex $tables 0] getMaster] getHeight]]
set tile_width [ord::dbu_to_microns [[$tile getMaster] getWidth]]
set tile_height [ord::dbu_to_microns [[$tile getMaster] getHeight]]

# Size the channels
# A channel's signals leave it north on M3, M5 and M7. Clear of the grid's
# straps and via pads (at most 4.7%, 9.3% and 9.7% of their tracks in a
# channel) and after the router's 25% derating, those layers give 44.6
# tracks per um. Rows stop 2 um short of each macro. The hold cells of the
# memory inputs that open into a channel stand in its rows: up to five delay
# cells an input, at half density, along the macro's height.
set tracks_per_um 44.6
set hold_cells_per_input 5
set hold_density 0.5
set hold_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set hold_cell_area [expr {[ord::dbu_to_microns [$hold_master getWidth]] * [ord::dbu_to_microns [$hold_master getHeight]]}]
proc channel_width {signals inputs} {
    global tracks_per_um hold_cells_per_input hold_density hold_cell_area halo line_height
    set wiring [expr {$signals / $tracks_per_um}]
    set cells [expr {$inputs * $hold_cells_per_input * $hold_cell_area / $hold_density / $line_height}]
    return [expr {2 * $halo + $wiring + $cells}]
}

# Count a macro's signal pins and its data and control inputs
proc macro_pins {inst} {
    set signals 0
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        incr signals
        if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
            incr inputs
        }
    }
    return [list $signals $inputs]
}

lassign [macro_pins [lindex $error_line 0]] line_signals line_inputs
lassign [macro_pins [lindex $tables 0]] table_signals table_inputs
lassign [macro_pins $tile] tile_signals tile_inputs
set clock_trunk 16

# Arrange the table column
# top: both copies face east at the top of the column, with their read data
# nearest the band, and the tile faces east on the keep-out below them. The
# east copy and the tile open into the first channel with the first
# error-line macro and the clock trunk.
# east: the same facing, as in the 4,096-column derivative, with the copies
# on the keep-out and the tile above them. Lane 1's error loop then spread
# down the first channel beside its table.
# facing: the copies face each other across a channel of their own and the
# tile faces the band, so the first channel takes only the first error-line
# macro and the trunk. Its first placement missed timing.
# compact-place-01 gives each arrangement's placement and global route.
set arrangement [flow_setting COMPACT_TABLES top]
if {$arrangement eq "facing"} {
    set first_signals [expr {$line_signals + $clock_trunk}]
    set first_inputs $line_inputs
} else {
    set first_signals [expr {$line_signals + $table_signals + $tile_signals + $clock_trunk}]
    set first_inputs [expr {$line_inputs + $table_inputs + $tile_inputs}]
}
set first_channel [channel_width $first_signals $first_inputs]
set pair_channel [channel_width [expr {2 * $line_signals}] [expr {2 * $line_inputs}]]
puts [format "Channels needed: first %.3f um for %d signals and %d inputs, between pairs %.3f um for %d signals and %d inputs" \
    $first_channel $first_signals $first_inputs $pair_channel [expr {2 * $line_signals}] [expr {2 * $line_inputs}]]

# Share the rest of the row evenly among the five channels
# The row ends flush with the east edge of the core.
set pairs [expr {[llength $error_line] / 2}]
set row_macros [expr {[llength $error_line] * $line_width + $pairs * $gap}]
set spare [expr {$core_right - $keepout - $row_macros - $first_channel - $pairs * $pair_channel}]
if {$spare < 0} {
    error [format "floorplan: the channels need %.3f um more than the outline gives" [expr {-$spare}]]
}
set share [expr {$spare / ($pairs + 1)}]
set first_channel [expr {floor(($first_channel + $share) / $site_width) * $site_width}]
set pair_channel [expr {floor(($pair_channel + $share) / $site_width) * $site_width}]
puts [format "Channels: first %.3f um, between pairs %.3f um, %.3f um of spare width shared" $first_channel $pair_channel $spare]

# Place the error line along the south edge
# The block's pairing and orientations stay: MX keeps the pins west and R180
# turns them east, so the macros stand back to back in twos with bank 0 at
# the west end and the read data at the top, nearest the band.
set x [expr {$keepout + $first_channel}]
set row_west $x
set index 0
foreach inst $error_line {
    if {$index % 2 == 0} {
        put_macro $inst $x $margin MX
        set x [expr {$x + $line_width + $gap}]
    } else {
        put_macro $inst $x $margin R180
        set x [expr {$x + $line_width + $pair_channel}]
    }
    incr index
}
set row_east [expr {$x - $gap}]
puts [format "Error-line row: %d macros from x %.3f to %.3f um" [llength $error_line] $row_west $row_east]

# Stand the table copies side by side in the west column
# top: as in the block, the copies stand at the top of the column with their
# read data nearest the band, and the tile stands on the keep-out below them.
# Placement moves a macro up by as much as one M4 track to put its pins on
# tracks, so the copies start one track low.
set west_table [lindex $tables 0]
set east_table [lindex $tables 1]
set east_table_x [expr {floor(($keepout - $table_width) / $site_width) * $site_width}]
if {$arrangement eq "top"} {
    set table_y [expr {$core_top - 0.048 - $table_height}]
    set tile_y [expr {$keepout + $halo}]
} else {
    set table_y [expr {$keepout + $halo}]
    set tile_y [expr {$table_y + $table_height + $halo}]
}
put_macro $west_table $margin $table_y R180
if {$arrangement eq "facing"} {
    put_macro $east_table $east_table_x $table_y MX
} else {
    put_macro $east_table $east_table_x $table_y R180
}
puts [format "Table column: %s, channel between the copies %.3f um" $arrangement \
    [expr {$east_table_x - $margin - $table_width}]]

# Put the tile in the column with its pins east
# Its pins open into the west end of the band in the facing arrangement and
# into the first channel in the others.
if {$arrangement eq "facing"} {
    put_macro $tile $margin $tile_y R180
} else {
    put_macro $tile $east_table_x $tile_y R180
}

# Find the west edge's free span for the pixel pins
# It lies between the tile and the tables in the top arrangement, and above
# the tile in the others.
if {$arrangement eq "top"} {
    set west_pins_bottom [expr {$keepout + $halo}]
    set west_pins_top [expr {$table_y - $halo}]
} else {
    set west_pins_bottom [expr {$tile_y + $tile_height + $halo}]
    set west_pins_top [expr {$core_top - $halo}]
}

# Report the regions
set band_bottom [expr {$margin + $line_height + $halo}]
puts [format "Band above the row: y %.3f to %.3f um (%.3f um tall)" $band_bottom $core_top [expr {$core_top - $band_bottom}]]
puts [format "Pixel pins: y %.3f to %.3f um" $west_pins_bottom $west_pins_top]

# Make rows and taps
make_rows_and_taps $halo
report_utilization $margin $keepout $core_right $core_top $macro_area

# Build the power grid
# The table copies, the hungriest macros for IR, stand in the corner farthest
# from the bumps, so M8 and M9 repeat every 5 um instead of the block's 10 um.
# Straps of 1.8 um would need 1.0 um between the nets, so they narrow to 1.5 um.
set grid_top_pitch 5.0
set grid_top_width 1.5
source flow/pdn.tcl

# Place the pins in release 1.1's order on each edge
# Pixel ports enter west beside the tile, primary ports leave east beside the
# band, AXI4-Lite and scan take the north edge, and clock and reset enter
# south in the first channel.
set reference_pins [read_pin_table [flow_setting FLOW_PIN_TABLE flow/pins_r11.tsv]]
set reference_width 323.460
set reference_height 231.120
set placed 0
incr placed [place_edge [edge_pins $reference_pins west $reference_width $reference_height] \
    $west_pins_bottom $west_pins_top west $width $height centre]
incr placed [place_edge [edge_pins $reference_pins east $reference_width $reference_height] \
    [expr {$band_bottom + $halo}] [expr {$core_top - $halo}] east $width $height centre]
incr placed [place_edge [edge_pins $reference_pins north $reference_width $reference_height] \
    [expr {$margin + $halo}] [expr {$core_right - $halo}] north $width $height centre]
incr placed [place_edge [edge_pins $reference_pins south $reference_width $reference_height] \
    [expr {$keepout + $halo}] [expr {$row_west - $halo}] south $width $height start]
check_pin_count $placed "release 1.1's pin order"

# Check the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
