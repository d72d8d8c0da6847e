# Finishing

source flow/platform.tcl
source flow/settings.tcl
read_db $flow_dir/5_route.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Fill the rows
# Plain fillers only, since decap cells placed after routing can break spacing
# to the wires above them. Each threshold flavour has its own fillers, so
# that every gap can take the implant of its neighbours.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Write the final views
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells [concat $fillers {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL}] $flow_dir/6_final.v
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
