# Corbina-HT 900 MHz grade, functional mode

# Core clock
# The period is 1,111 ps exactly, because 1,111.1 would divide to 2,222.2 ps,
# longer than the grade's 2.222 ns AXI4-Lite clock.
create_clock -name clk -period 1111 [get_ports clk]

# Find the divider's clock gate
# The gate is the only integrated clock gate under u_clock_divider. Stop here if the
# netlist holds none or several, because every AXI4-Lite path depends on this clock.
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" u_clock_divider*]
if {[llength $divider_gate] != 1} {
    error "corbina_ht_900_func.sdc: expected one clock gate under u_clock_divider, found [llength $divider_gate]"
}
set divider_pin [get_pins [get_full_name $divider_gate]/GCLK]

# AXI4-Lite clock on the gate output
# The gate passes every second clk pulse, so the divided clock rises on clk edges 1 and 5
# and falls on edge 2.
create_generated_clock -name axil_clk -source [get_ports clk] -master_clock clk \
    -edges {1 2 5} $divider_pin

# Forwarded AXI4-Lite clock on its output port
# The master runs on s_axil_aclk, so the channel delays below count from this port.
create_generated_clock -name s_axil_aclk -source $divider_pin -master_clock axil_clk \
    -divide_by 1 [get_ports s_axil_aclk]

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

# Hold scan off
# Scan is off in functional mode. This also ties the scan data ports, which are gated
# by scan_mode at the boundary.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Asynchronous resets
# rst_n and s_axil_aresetn come from outside with no phase to any clock and enter
# two-stage synchronizers on clk. Bound the wire to the first stage to one core period
# and drop hold, which means nothing for an asynchronous input.
set reset_ports [get_ports {rst_n s_axil_aresetn}]
set_max_delay 1111 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
