# ASAP7 platform views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set memory_masters {fakeram7_2048x39 fakeram_256x128 fakeram7_128x64}

# Read technology, cell and memory LEF
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $memory_masters {
    read_lef $lef_dir/$master.lef
}

# Name the corners
# A stage that needs the typical corner (power, IR) sets platform_corners before sourcing this file.
if {![info exists platform_corners]} {
    set platform_corners {ss ff}
}
define_corners {*}$platform_corners

# Read Liberty for each corner
# The memories have typical views only, so each corner reads the same file and the constraints derate it.
foreach corner $platform_corners {
    set process [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
    foreach master $memory_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

# Set layer and via RC
source $platform_dir/setRC.tcl

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the IR solver, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
