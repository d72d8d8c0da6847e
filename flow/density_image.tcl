# Cell density picture of a placed design

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(IMAGE_DEF)
set image_stem $::env(IMAGE_STEM)

# Read the views and the placed DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_2048x39 fakeram_256x128 fakeram7_128x64} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $def_file
source $platform_dir/openRoad/make_tracks.tcl

# Hide the supply mesh and fill
set hidden [gui::DisplayControlMap]
foreach control {{Nets/Power} {Nets/Ground} {Layers/M8} {Layers/M9} {Layers/V8} {Instances/Physical/Fill cell}} {
    $hidden set $control false
}
set die [[ord::get_db_block] getDieArea]
set box [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Save the cell density
$hidden set {Heat Maps/Placement Density} true
gui::save_image ${image_stem}_density.png {*}$box 800 0 $hidden
puts "density_image: wrote ${image_stem}_density.png"
