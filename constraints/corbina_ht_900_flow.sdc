# Corbina-HT 900 MHz grade, layout constraints

# Core and shift clocks on one port
# The period is 1,111 ps exactly, because 1,111.1 would divide to 2,222.2 ps,
# longer than the grade's 2.222 ns AXI4-Lite clock.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name scan_clk -period 10000 -add [get_ports clk]

# Find the divider's clock gate
# The gate is the only integrated clock gate under u_clock_divider. Stop here if the
# netlist holds none or several, because every AXI4-Lite path depends on this clock.
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" u_clock_divider*]
if {[llength $divider_gate] != 1} {
    error "corbina_ht_900_flow.sdc: expected one clock gate under u_clock_divider, found [llength $divider_gate]"
}
set divider_pin [get_pins [get_full_name $divider_gate]/GCLK]

# AXI4-Lite clock and its forwarded copy
create_generated_clock -name axil_clk -source [get_ports clk] -master_clock clk \
    -edges {1 2 5} $divider_pin
create_generated_clock -name s_axil_aclk -source $divider_pin -master_clock axil_clk \
    -divide_by 1 [get_ports s_axil_aclk]

# Separate the two modes
# clk and scan_clk are the same pin in two modes and never run together. Scan enable and
# mode stay free below, so one database closes both the functional paths and the shift
# paths, hold included.
set_clock_groups -physically_exclusive -group {clk axil_clk s_axil_aclk} -group scan_clk

# Clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories further
# The fakeram views are typical-only, so their arcs carry 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Pixel input stream
set core_clock [at_mean_arrival clk]
set pixel_inputs [get_ports -filter "direction == input" s_px_*]
set pixel_outputs [get_ports -filter "direction == output" s_px_*]
set_input_delay {*}$core_clock -max 500 $pixel_inputs
set_input_delay {*}$core_clock -min 0 $pixel_inputs
set_output_delay {*}$core_clock -max 500 $pixel_outputs
set_output_delay {*}$core_clock -min 0 $pixel_outputs

# Primary output stream
set primary_inputs [get_ports -filter "direction == input" m_pr_*]
set primary_outputs [get_ports -filter "direction == output" m_pr_*]
set_input_delay {*}$core_clock -max 445 $primary_inputs
set_input_delay {*}$core_clock -min 0 $primary_inputs
set_output_delay {*}$core_clock -max 445 $primary_outputs
set_output_delay {*}$core_clock -min 0 $primary_outputs

# AXI4-Lite channels
set axil_clock [at_mean_arrival s_axil_aclk]
set axil_names {s_axil_aw* s_axil_w* s_axil_b* s_axil_arvalid s_axil_arready s_axil_araddr* s_axil_r*}
set axil_inputs [get_ports -filter "direction == input" $axil_names]
set axil_outputs [get_ports -filter "direction == output" $axil_names]
set_input_delay {*}$axil_clock -max 1111 $axil_inputs
set_input_delay {*}$axil_clock -min 0 $axil_inputs
set_output_delay {*}$axil_clock -max 1111 $axil_outputs
set_output_delay {*}$axil_clock -min 0 $axil_outputs

# Scan ports
set shift_clock [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$shift_clock -max 4000 $scan_inputs
set_input_delay {*}$shift_clock -min 0 $scan_inputs
set_output_delay {*}$shift_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$shift_clock -min 0 [get_ports scan_out*]

# Asynchronous resets
# rst_n and s_axil_aresetn come from outside with no phase to any clock and enter
# two-stage synchronizers on clk. Bound the wire to the first stage to one core period
# and drop hold, which means nothing for an asynchronous input. The zero input delay
# only lets the placer's setup check see the synchronizer inputs as constrained, since
# the maximum delay overrides it.
set reset_ports [get_ports {rst_n s_axil_aresetn}]
set_input_delay -clock clk 0 $reset_ports
set_max_delay 1111 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
