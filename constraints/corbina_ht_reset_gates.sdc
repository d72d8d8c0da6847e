# Corbina-HT reset gates at the handshake outputs, every mode

# Drop the reset's paths through the output gates
# rst_n and s_axil_aresetn pull their ports' valid and ready outputs low at once
# through one gate each. Only the assertion passes these gates, and it may come at any
# time, as the stream and AXI4-Lite protocols allow, while the sink or master is held in
# reset too. At the release the registers behind the gates are still cleared, so the
# outputs stay low and no edge crosses to the port. The testbench asserts both. The
# synchronizer inputs keep their one-period bound from the mode's own constraints.
set gated_outputs [get_ports {s_px_tready m_pr_tvalid s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]
set_false_path -from [get_ports {rst_n s_axil_aresetn}] -to $gated_outputs
