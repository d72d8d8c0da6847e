# Corbina-HT AXI4-Lite reset gate, functional mode

# Find the divider's reset register
set axil_reset_cell [get_cells u_clock_divider.axil_reset*]
if {[llength $axil_reset_cell] != 1} {
    error "corbina_ht_axil_reset_gate.sdc: expected one axil_reset register under u_clock_divider, found [llength $axil_reset_cell]"
}
set axil_gated_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]

# Give axil_reset two clk cycles to the AXI4-Lite handshake outputs
# axil_reset holds these outputs low until a divided edge has cleared the AXI4-Lite
# registers. It falls only on a divided edge, and the next s_axil_aclk edge comes at
# least two clk cycles later. It rises only while s_axil_aresetn already holds the same
# outputs low. Both facts are proved on the RTL (make axil-reset-proof).
set_multicycle_path -setup 2 -start -from $axil_reset_cell -to $axil_gated_outputs
# Keep hold on the divided edge that launches the fall
set_multicycle_path -hold 1 -start -from $axil_reset_cell -to $axil_gated_outputs
