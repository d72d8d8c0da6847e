# Corbina-HT AXI4-Lite reset gate, functional mode

# Find the divider's reset register
set axil_reset_cell [get_cells u_clock_divider.axil_reset*]
if {[llength $axil_reset_cell] != 1} {
    error "corbina_ht_axil_reset_gate.sdc: expected one axil_reset register under u_clock_divider, found [llength $axil_reset_cell]"
}
set axil_gated_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]

# Drop the paths from axil_reset to the AXI4-Lite handshake outputs
# axil_reset rises only while s_axil_aresetn already holds these outputs low. It falls
# on the second divided edge after the synchronized release, and the AXI4-Lite
# handshake registers are 0 in the clk cycles before and after that edge. No change of
# axil_reset reaches the ports, as make axil-reset-proof proves on the RTL.
set_false_path -from $axil_reset_cell -to $axil_gated_outputs
