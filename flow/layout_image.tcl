# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "build/flow/7_eco.def"}]
set image_file [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "doc/layout.png"}]

# Read the views and the final DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_2048x39 fakeram_256x128 fakeram7_128x64} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $def_file

# Hide the fill and the supply mesh
# The M8 and M9 straps cover the whole die and would hide the cells and signal wires below.
set hidden [gui::DisplayControlMap]
foreach control {{Instances/Physical/Fill cell} {Nets/Power} {Nets/Ground} {Layers/M8} {Layers/M9} {Layers/V8}} {
    $hidden set $control false
}

# Save the whole die
set die [[ord::get_db_block] getDieArea]
gui::save_image $image_file [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] 800 0 $hidden
puts "layout_image: wrote $image_file from $def_file"
