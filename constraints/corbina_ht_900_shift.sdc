# Corbina-HT 900 MHz grade, scan shift mode

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports clk]

# Forwarded shift clock on s_axil_aclk
# scan_mode opens the divider's clock gate, so s_axil_aclk carries the shift clock. The
# AXI4-Lite channels count from this port, as they do in functional mode, because their
# registers sit behind the gate and see the shift clock later than the core registers.
create_generated_clock -name s_axil_aclk -source [get_ports clk] -master_clock scan_clk \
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

# Hold the shift mode
# scan_mode opens the divider's clock gate and the scan data ports, and scan_en selects
# the chain input of every scan flop and opens every other clock gate. Both stay high
# for the whole shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains
set shift_clock [at_mean_arrival scan_clk]
set_input_delay {*}$shift_clock -max 4000 [get_ports scan_in*]
set_input_delay {*}$shift_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$shift_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$shift_clock -min 0 [get_ports scan_out*]

# Functional ports under the tester
# The tester drives and strobes the functional pins at the shift rate too, so they get
# the scan budget and no port is left unconstrained.
set stream_names {s_px_* m_pr_*}
set stream_inputs [get_ports -filter "direction == input" $stream_names]
set stream_outputs [get_ports -filter "direction == output" $stream_names]
set_input_delay {*}$shift_clock -max 4000 $stream_inputs
set_input_delay {*}$shift_clock -min 0 $stream_inputs
set_output_delay {*}$shift_clock -max 4000 $stream_outputs
set_output_delay {*}$shift_clock -min 0 $stream_outputs

# AXI4-Lite channels under the tester
set axil_clock [at_mean_arrival s_axil_aclk]
set axil_names {s_axil_aw* s_axil_w* s_axil_b* s_axil_arvalid s_axil_arready s_axil_araddr* s_axil_r*}
set axil_inputs [get_ports -filter "direction == input" $axil_names]
set axil_outputs [get_ports -filter "direction == output" $axil_names]
set_input_delay {*}$axil_clock -max 4000 $axil_inputs
set_input_delay {*}$axil_clock -min 0 $axil_inputs
set_output_delay {*}$axil_clock -max 4000 $axil_outputs
set_output_delay {*}$axil_clock -min 0 $axil_outputs

# Asynchronous resets
# rst_n and s_axil_aresetn keep their functional bound into the synchronizers. Hold is
# dropped because they have no phase to any clock.
set reset_ports [get_ports {rst_n s_axil_aresetn}]
set_max_delay 1111 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
