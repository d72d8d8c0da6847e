# Corbina-HT synthesis

set out_dir [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/flow"}]
set primaries [expr {[llength $argv] > 1 ? [lindex $argv 1] : ""}]
set sources [lrange $argv 2 end]
if {![llength $sources]} {
    set sources [lsort [glob rtl/*.sv]]
}
file mkdir $out_dir
set_thread_count 4

# Read the slow corner
# The first file sets the units (ps, fF), so the memories, which are in ns and pF, come last.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_2048x39} {
    read_liberty $lib_dir/$macro.lib
}

# Read the layout views for wire estimates
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_2048x39} {
    read_lef $platform/lef/$macro.lef
}

# Restrict the cell set
# Flops are limited to those with a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), because
# the layout swaps them in place after the floorplan. Scan flops, latches and the weak
# xp cells are left to the layout, as in the platform's own settings.
set_dont_use {
    *DFFHQx4_* *DFFLQx4_* *DFFASRHQNx1_* *SDF* *DHLx* *DLLx*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Read the RTL
# SYNTH_DEFINES holds a derivative's macros, such as CORBINA_HT_COLUMNS=4096.
set defines {}
if {[info exists env(SYNTH_DEFINES)]} {
    foreach define $env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
if {$primaries ne ""} {
    read_rtl -top corbina_ht {*}$defines -parameter PRIMARIES=$primaries {*}$sources
} else {
    read_rtl -top corbina_ht {*}$defines {*}$sources
}

# Keep every register as written
# The sign-off RTL check pairs registers by name and cannot follow registers that are
# merged for being equal or constant from reset, and the equivalence check names stored
# values, so no register may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constrain for the functional mode
# SYNTH_SDC names another grade's constraints.
set sdc_file constraints/corbina_ht_func.sdc
if {[info exists env(SYNTH_SDC)]} {
    set sdc_file $env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

# Leave margin for the layout
# Raise the late derate 5% over the constraints' for synthesis alone. Without it the
# error loop was built to the estimate and came out 140 ps short at placement.
set_timing_derate -late 1.10

# Build
# SYNTH_TRIES asks for several draws, of which the best by the estimate stands.
set build_options {}
if {[info exists env(SYNTH_TRIES)]} {
    lappend build_options -tries $env(SYNTH_TRIES)
}
synthesize -stages $out_dir/1_synth_stages {*}$build_options

# Write the netlist and reports
write_netlist $out_dir/1_synth.v
report_results > $out_dir/1_synth.stats
report_cell_usage >> $out_dir/1_synth.stats
report_design_area >> $out_dir/1_synth.stats
report_checks -path_count 20 > $out_dir/1_synth.timing
report_results
