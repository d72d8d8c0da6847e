# Placement

source flow/platform.tcl
source flow/settings.tcl
read_db $flow_dir/2_floorplan.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
file mkdir $flow_dir/reports

# Read the constraints, refusing any warning
tee -variable sdc_messages [list read_sdc $flow_sdc]
if {[regexp -line {^\[?(WARNING|ERROR).*$} $sdc_messages problem]} {
  error "place: the constraints do not read cleanly: $problem"
}

# Check the macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "place: macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "place: macro $name lies outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "place: macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "place: [llength $macros] macros are legal"

# Swap in scan flops
proc logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr count
    }
  }
  return $count
}
set cells_before [logic_cells]
source flow/scan_swap.tcl
global_connect

# Set the cell choices
set_dont_use $flow_dont_use
set_wire_rc -clock -layer M5

# Place globally
# The rows are about a sixth full on average. A high target density keeps
# the logic packed beside its macros and pins instead of spread over the band.
global_placement -timing_driven -routability_driven -density 0.68 -pad_left 1 -pad_right 1

# Stitch the chains by location
set report_dir $flow_dir/reports
source flow/scan_stitch.tcl
global_connect

# Buffer the ports
# Run after stitching, so that the scan ports and their gates are buffered too.
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Check the constraints
# The forwarded AXI4-Lite clock leaves on an output port that carries its own
# generated clock, which check_setup lists as an unconstrained endpoint. Only
# such clock ports are let through.
estimate_parasitics -placement
tee -variable setup_messages {check_setup -verbose -no_clock -generated_clocks -loops}
if {[regexp -line {^\[?(WARNING|Warning).*$} $setup_messages problem]} {
  error "place: check_setup is not clean: $problem"
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
tee -variable endpoint_messages {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $endpoint_messages "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint] && $endpoint ni $clock_ports} {
    lappend unconstrained $endpoint
  }
}
if {[llength $unconstrained] > 0} {
  error "place: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# Report placed timing at the slow corner
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $flow_dir/reports/3_place_setup.rpt
report_checks -corner ss -path_delay min -group_path_count 10 > $flow_dir/reports/3_place_hold.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
puts "place: $cells_before cells before placement, [logic_cells] after, taps and macros aside"

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
